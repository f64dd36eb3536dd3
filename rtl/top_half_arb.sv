module top_half_arb
  import sf_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int HALF = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               in_valid,
  input  logic [4*WIDTH-1:0]       in_data,
  output logic [3:0]               in_take,
  input  logic                     accept,
  output logic                     out_valid,
  output logic [SLICE_W+WIDTH-1:0] out_data
);

  logic [3:0] pick;
  logic [WIDTH-1:0] picked;
  logic [1:0] index;

  // the pick is made on registered requests and taken only when the port accepts this half
  top_rr #(
    .N(4)
  ) u_rr (
    .clk(clk),
    .rst_n(rst_n),
    .request(in_valid),
    .more('0),
    .advance(accept),
    .pick(pick)
  );

  assign in_take = accept ? pick : 4'b0000;
  assign out_valid = |in_valid;

  always_comb begin
    picked = '0;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        picked = picked | in_data[i*WIDTH +: WIDTH];
        index = index | 2'(i);
      end
    end
  end

  assign out_data = {SLICE_W'(HALF * 4) | SLICE_W'(index), picked};

endmodule
