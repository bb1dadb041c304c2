// ----------------------------------------------------------------------------
// dm_payload_buffer.sv : one engine's link words, 64-word circular buffer
// ----------------------------------------------------------------------------

module dm_payload_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        link_valid,
  input  logic [20:0] link_data,

  output logic        word_valid,
  output logic [20:0] word_data,
  input  logic        word_ready
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Pointers carry a wrap bit, so that a full buffer differs from an empty one.
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  occupancy;
  logic        buffer_empty;
  logic        read_issue;
  logic        write_issue;

  assign occupancy    = write_pointer - read_pointer;
  assign buffer_empty = occupancy == 7'd0;

  // --------------------------------------------------------------------------
  // Write skid buffer
  // --------------------------------------------------------------------------

  // Every skid word leaves for the SRAM in order, so the oldest one sits in
  // the slot that write_pointer[0] selects and needs no pointer of its own.
  logic [20:0] skid_data [2];
  logic [1:0]  skid_count;
  logic        skid_read_slot;
  logic        skid_write_slot;
  logic        skid_pop;

  assign skid_read_slot  = write_pointer[0];
  assign skid_write_slot = write_pointer[0] ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (link_valid) begin
      skid_data[skid_write_slot] <= link_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(link_valid) - 2'(skid_pop);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // The macro's read data is defined only in the cycle after its read, so
  // the word is offered in that cycle alone, and one that the engine leaves
  // is read again. A read follows a cycle in which the engine was ready, so
  // that a held-off engine does not keep the port busy. Reads come at most
  // every other cycle, and a link word never waits more than one cycle.
  logic ready_before;

  assign read_issue  = ready_before && !word_valid && !buffer_empty;
  assign write_issue = !read_issue && skid_count != 2'd0;
  assign skid_pop    = write_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      word_valid    <= 1'b0;
      ready_before  <= 1'b0;
    end else begin
      if (write_issue) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (word_valid && word_ready) begin
        read_pointer <= read_pointer + 7'd1;
      end
      word_valid   <= read_issue;
      ready_before <= word_ready;
    end
  end

  dm_ram_64x21 u_ram (
    .clk        (clk),
    .enable     (read_issue || write_issue),
    .write      (write_issue),
    .address    (read_issue ? read_pointer[5:0] : write_pointer[5:0]),
    .write_data (skid_data[skid_read_slot]),
    .read_data  (word_data)
  );

  // --------------------------------------------------------------------------
  // Overflow checks
  // --------------------------------------------------------------------------

  // A word is free once the engine has taken it. Writing while all 64
  // addresses hold untaken words overwrites the word at the read pointer.
  payload_word_overwritten : assert property (
    @(posedge clk) disable iff (rst)
    !(write_issue && occupancy == 7'd64)
  );

  skid_buffer_overflow : assert property (
    @(posedge clk) disable iff (rst)
    !(link_valid && skid_count == 2'd2 && !skid_pop)
  );

endmodule
