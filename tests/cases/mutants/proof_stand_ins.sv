// stand-ins for the proofs: the clock gate's enable becomes a flop enable, the root port's FIFO
// entries load on every step (no proof reads them), and the macros' read data is free

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module slice_gated_reg #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      q <= d;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);
endmodule
