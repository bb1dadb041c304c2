// ----------------------------------------------------------------------------
// dm_sequencer.sv : schedule walk and frame descriptors to the hub
// ----------------------------------------------------------------------------

module dm_sequencer (
  input  logic             clk,
  input  logic             rst,

  input  logic             enable,
  input  logic [3:0]       schedule_last,
  input  logic [15:0][2:0] schedule,
  input  logic [7:0][2:0]  step,
  output logic [5:0]       rate_lookup_entry,
  input  logic [7:0]       rate_lookup_k,

  output logic             seq_valid,
  input  logic             seq_ready,
  output logic [2:0]       seq_subcarrier,
  output logic [5:0]       seq_entry,
  output logic [7:0]       seq_k,
  input  logic             seq_done,
  input  logic [5:0]       seq_done_entry,

  output logic             issued,
  output logic [5:0]       issued_entry,
  output logic             delivered,
  output logic [5:0]       delivered_entry,
  output logic [31:0]      frames_issued,
  output logic [31:0]      frames_out
);

  logic       enable_q;
  logic       enable_rise;
  logic       issue_valid;
  logic [3:0] position;
  logic [3:0] current_position;

  assign enable_rise = enable && !enable_q;
  assign issue_valid = seq_valid && seq_ready;

  // The position wraps at issue, against the LAST that the issued descriptor
  // was formed with, because a raise of LAST before the next issue must not
  // move the schedule on. A position left above a shortened schedule starts
  // over at entry 0.
  assign current_position = position > schedule_last ? 4'd0 : position;

  // --------------------------------------------------------------------------
  // Schedule position
  // --------------------------------------------------------------------------

  logic [3:0] lookup_position;
  logic [3:0] lookup_last;
  logic [3:0] seq_position;
  logic [3:0] seq_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      position <= '0;
    end else begin
      enable_q <= enable;
      if (enable_rise) begin
        position <= '0;
      end else if (issue_valid) begin
        position <= seq_position == seq_last ? 4'd0 : seq_position + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor pipeline
  // --------------------------------------------------------------------------

  // The lookup and the descriptor are rebuilt every cycle from the current
  // settings, so a waiting descriptor takes up a write within two cycles. A
  // move of the position leaves both stages stale, so seq_valid stays low for
  // two cycles after each issue.
  logic       lookup_fresh;
  logic [2:0] lookup_subcarrier;
  logic [2:0] lookup_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_fresh <= 1'b0;
      seq_valid    <= 1'b0;
    end else begin
      lookup_fresh <= enable && !enable_rise && !issue_valid;
      seq_valid    <= enable && lookup_fresh && !issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_position   <= current_position;
    lookup_last       <= schedule_last;
    lookup_subcarrier <= schedule[current_position];
    lookup_step       <= step[schedule[current_position]];
  end

  assign rate_lookup_entry = {lookup_subcarrier, lookup_step};

  always_ff @(posedge clk) begin
    seq_position   <= lookup_position;
    seq_last       <= lookup_last;
    seq_subcarrier <= lookup_subcarrier;
    seq_entry      <= rate_lookup_entry;
    seq_k          <= rate_lookup_k;
  end

  // --------------------------------------------------------------------------
  // Frame counts
  // --------------------------------------------------------------------------

  // Issues and completions are registered before they are counted, because
  // seq_ready and seq_done come over long wires from the hub and the counts
  // fan out wide.
  always_ff @(posedge clk) begin
    if (rst) begin
      issued    <= 1'b0;
      delivered <= 1'b0;
    end else begin
      issued    <= issue_valid;
      delivered <= seq_done;
    end
  end

  always_ff @(posedge clk) begin
    issued_entry    <= seq_entry;
    delivered_entry <= seq_done_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_issued <= '0;
      frames_out    <= '0;
    end else begin
      if (issued) begin
        frames_issued <= frames_issued + 32'd1;
      end
      if (delivered) begin
        frames_out <= frames_out + 32'd1;
      end
    end
  end

endmodule
