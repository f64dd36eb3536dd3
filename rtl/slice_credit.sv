module slice_credit
  import sf_pkg::*;
#(
  parameter int INIT = TOP_SLICE_FIFO_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic give,
  input  logic take,
  output logic available
);

  logic [CREDIT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= CREDIT_W'(INIT);
    end else if (give && !take) begin
      count <= count + 1'b1;
    end else if (take && !give) begin
      count <= count - 1'b1;
    end
  end

  assign available = (count != '0);

endmodule
