// ----------------------------------------------------------------------------
// fakeram7_64x28.sv : simulation model of the 64x28 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is defined only in the cycle after a read. The macro loads
  // rd_out at writes too, so the model makes it unknown after any other cycle.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
