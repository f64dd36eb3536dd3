module top_arb #(
  parameter int N = 4,
  parameter int CREDITS = 0,
  parameter int MAX_CREDITS = 15,
  parameter bit USE_CREDIT = 1'b1,
  parameter bit STAY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic [N-1:0] more,
  input  logic         enable,
  input  logic         credit_return,
  output logic [N-1:0] pick,
  output logic [N-1:0] grant
);

  logic credit_ok;
  logic granted;

  top_rr #(
    .N(N),
    .STAY(STAY)
  ) u_rr (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .more(more),
    .advance(granted),
    .pick(pick)
  );

  // data follows the pick, so only the valid bits wait for enable and credit
  assign grant = (enable && credit_ok) ? pick : '0;
  assign granted = |grant;

  // credits
  if (USE_CREDIT) begin : g_credit
    top_credit #(
      .INIT(CREDITS),
      .MAX(MAX_CREDITS)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .credit_return(credit_return),
      .spend(granted),
      .available(credit_ok)
    );
  end else begin : g_free
    logic unused_credit;

    assign credit_ok = 1'b1;
    assign unused_credit = credit_return;
  end

endmodule
