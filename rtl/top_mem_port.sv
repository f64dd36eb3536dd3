module top_mem_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // no-snoop requests of the root ports
  input  logic [3:0]             ns_valid,
  input  logic [4*FAB_OUT_W-1:0] ns_data,
  output logic [3:0]             ns_credit,
  output logic [3:0]             ns_sent,

  // port
  output logic                   fab_mem_valid,
  output logic [FAB_OUT_W-1:0]   fab_mem_data,
  input  logic                   fab_mem_credit
);

  logic credit_q;
  logic [3:0] head_valid;
  logic [FAB_OUT_W-1:0] head [4];
  logic [3:0] grant;
  logic [FAB_OUT_W-1:0] pick;
  logic [3:0] unused_full;

  for (genvar p = 0; p < 4; p++) begin : g_port
    top_skid #(
      .WIDTH(FAB_OUT_W),
      .BYPASS(1'b0)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(ns_valid[p]),
      .in_data(ns_data[p*FAB_OUT_W +: FAB_OUT_W]),
      .out_valid(head_valid[p]),
      .out_data(head[p]),
      .out_take(grant[p]),
      .full(unused_full[p]),
      .credit(ns_credit[p])
    );
  end

  top_arb #(
    .N(4),
    .CREDITS(0)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .enable(1'b1),
    .credit_return(credit_q),
    .grant(grant)
  );

  always_comb begin
    pick = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        pick = pick | head[p];
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      fab_mem_valid <= 1'b0;
      fab_mem_data <= '0;
      ns_sent <= '0;
    end else begin
      credit_q <= fab_mem_credit;
      fab_mem_valid <= |grant;
      if (|grant) begin
        fab_mem_data <= pick;
      end
      ns_sent <= grant;
    end
  end

endmodule
