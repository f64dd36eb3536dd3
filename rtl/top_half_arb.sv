module top_half_arb
  import sf_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int HALF = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             in_valid,
  input  logic [4*WIDTH-1:0]     in_data,
  output logic [3:0]             in_take,
  input  logic                   credit_return,
  output logic                   out_valid,
  output logic [SLICE_W+WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] picked;
  logic [1:0] index;

  // credits cover the port-side fifo of this half
  top_arb #(
    .N(4),
    .CREDITS(TOP_SLICE_FIFO_DEPTH)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(in_valid),
    .enable(1'b1),
    .credit_return(credit_return),
    .grant(in_take)
  );

  always_comb begin
    picked = '0;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (in_take[i]) begin
        picked = picked | in_data[i*WIDTH +: WIDTH];
        index = index | 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_take;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {SLICE_W'(HALF * 4) | SLICE_W'(index), picked};
  end

endmodule
