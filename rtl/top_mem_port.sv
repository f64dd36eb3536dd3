module top_mem_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // no-snoop requests at the root port fifo heads
  input  logic [3:0]             ns_offer,
  input  logic [4*FAB_OUT_W-1:0] ns_data,
  output logic                   credit_q,

  // port
  output logic                   fab_mem_valid,
  output logic [FAB_OUT_W-1:0]   fab_mem_data,
  input  logic                   fab_mem_credit
);

  logic [3:0] choice;
  logic [3:0] grant;
  logic [FAB_OUT_W-1:0] pick;

  // the root ports keep copies of this arbiter
  top_arb #(
    .N(4),
    .CREDITS(0)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(ns_offer),
    .more('0),
    .enable(1'b1),
    .credit_return(credit_q),
    .pick(choice),
    .grant(grant)
  );

  always_comb begin
    pick = '0;
    for (int p = 0; p < 4; p++) begin
      if (choice[p]) begin
        pick = pick | ns_data[p*FAB_OUT_W +: FAB_OUT_W];
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      fab_mem_valid <= 1'b0;
    end else begin
      credit_q <= fab_mem_credit;
      fab_mem_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    fab_mem_data <= pick;
  end

endmodule
