module top_arb
  import sf_pkg::*;
#(
  parameter int N = 4,
  parameter int CREDITS = 0,
  parameter bit USE_CREDIT = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  input  logic         credit_return,
  output logic [N-1:0] grant
);

  logic [N-1:0] first_q;
  logic [N-1:0] upper;
  logic [N-1:0] upper_pick;
  logic [N-1:0] any_pick;
  logic [N-1:0] pick;
  logic [CREDIT_W-1:0] credit_q;
  logic credit_ok;
  logic granted;

  // round robin: search from the input after the last winner
  assign upper = request & ~(first_q - N'(1));
  assign upper_pick = upper & (~upper + N'(1));
  assign any_pick = request & (~request + N'(1));
  assign pick = (|upper) ? upper_pick : any_pick;

  assign credit_ok = !USE_CREDIT || (credit_q != '0);
  assign grant = (enable && credit_ok) ? pick : '0;
  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= N'(1);
    end else if (granted) begin
      first_q <= {grant[N-2:0], grant[N-1]};
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(CREDITS);
    end else if (USE_CREDIT) begin
      credit_q <= credit_q + CREDIT_W'(credit_return) - CREDIT_W'(granted);
    end
  end

endmodule
