module top_snp_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // from the half arbiters
  input  logic [1:0]             snp_valid,
  input  logic [2*(SLICE_W+SFSN_W)-1:0] snp_data,
  output logic [1:0]             snp_credit,
  input  logic [1:0]             ans_valid,
  input  logic [2*(SLICE_W+SSNP_W)-1:0] ans_data,
  output logic [1:0]             ans_credit,

  // port
  output logic                   fab_snp_valid,
  output logic [FAB_OUT_W-1:0]   fab_snp_data,
  input  logic                   fab_snp_credit,
  input  logic                   fab_snp_rsp_credit
);

  localparam int SNP_W = SLICE_W + SFSN_W;
  localparam int ANS_W = SLICE_W + SSNP_W;

  logic snp_credit_q;
  logic rsp_credit_q;
  logic [1:0] snp_head_valid;
  logic [SNP_W-1:0] snp_head [2];
  logic [1:0] ans_head_valid;
  logic [ANS_W-1:0] ans_head [2];
  logic [1:0] snp_grant;
  logic [1:0] ans_grant;
  logic [SNP_W-1:0] snp_pick;
  logic [ANS_W-1:0] ans_pick;
  logic [FAB_OUT_W-1:0] snoop_word;
  logic [FAB_OUT_W-1:0] answer_word;
  logic [3:0] unused_full;

  for (genvar h = 0; h < 2; h++) begin : g_half
    top_skid #(
      .WIDTH(SNP_W)
    ) u_snp_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(snp_valid[h]),
      .in_data(snp_data[h*SNP_W +: SNP_W]),
      .out_valid(snp_head_valid[h]),
      .out_data(snp_head[h]),
      .out_take(snp_grant[h]),
      .full(unused_full[h]),
      .credit(snp_credit[h])
    );

    top_skid #(
      .WIDTH(ANS_W)
    ) u_ans_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(ans_valid[h]),
      .in_data(ans_data[h*ANS_W +: ANS_W]),
      .out_valid(ans_head_valid[h]),
      .out_data(ans_head[h]),
      .out_take(ans_grant[h]),
      .full(unused_full[2+h]),
      .credit(ans_credit[h])
    );
  end

  // answers first, each class on its own credits
  top_arb #(
    .N(2),
    .CREDITS(0)
  ) u_ans_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(ans_head_valid),
    .enable(1'b1),
    .credit_return(rsp_credit_q),
    .grant(ans_grant)
  );

  top_arb #(
    .N(2),
    .CREDITS(0)
  ) u_snp_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(snp_head_valid),
    .enable(!(|ans_grant)),
    .credit_return(snp_credit_q),
    .grant(snp_grant)
  );

  assign snp_pick = snp_grant[1] ? snp_head[1] : snp_head[0];
  assign ans_pick = ans_grant[1] ? ans_head[1] : ans_head[0];

  // message formats
  assign snoop_word = {46'd0, snp_pick[SFSN_WRITE_BIT], snp_pick[SFSN_W +: SLICE_W], snp_pick[SFSN_ENTRY_LSB +: ENTRY_W], snp_pick[SLINE_W-1:0], snp_pick[SFSN_W +: SLICE_W]};
  assign answer_word = {1'b1, 43'd0, ans_pick[SSNP_ID_LSB +: SNOOP_ID_W], ans_pick[SLINE_W-1:0], ans_pick[SSNP_W +: SLICE_W]};

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credit_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      fab_snp_valid <= 1'b0;
    end else begin
      snp_credit_q <= fab_snp_credit;
      rsp_credit_q <= fab_snp_rsp_credit;
      fab_snp_valid <= (|ans_grant) || (|snp_grant);
    end
  end

  always_ff @(posedge clk) begin
    fab_snp_data <= (|ans_grant) ? answer_word : snoop_word;
  end

endmodule
