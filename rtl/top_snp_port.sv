module top_snp_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // picks of the two halves
  input  logic [1:0]             snp_valid,
  input  logic [2*(SLICE_W+SFSN_W)-1:0] snp_data,
  output logic [1:0]             snp_accept,
  input  logic [1:0]             ans_valid,
  input  logic [2*(SLICE_W+SSNP_W)-1:0] ans_data,
  output logic [1:0]             ans_accept,

  // port
  output logic                   fab_snp_valid,
  output logic [FAB_OUT_W-1:0]   fab_snp_data,
  input  logic                   fab_snp_credit,
  input  logic                   fab_snp_rsp_credit
);

  localparam int SNP_W = SLICE_W + SFSN_W;
  localparam int ANS_W = SLICE_W + SSNP_W;

  logic [1:0] ans_choice;
  logic [1:0] snp_choice;
  logic snp_credit_q;
  logic rsp_credit_q;
  logic [SNP_W-1:0] snp_pick;
  logic [ANS_W-1:0] ans_pick;
  logic [FAB_OUT_W-1:0] snoop_word;
  logic [FAB_OUT_W-1:0] answer_word;

  // answers first, each class on its own credits
  top_arb #(
    .N(2),
    .CREDITS(0)
  ) u_ans_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(ans_valid),
    .more('0),
    .enable(1'b1),
    .credit_return(rsp_credit_q),
    .pick(ans_choice),
    .grant(ans_accept)
  );

  top_arb #(
    .N(2),
    .CREDITS(0)
  ) u_snp_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(snp_valid),
    .more('0),
    .enable(!(|ans_accept)),
    .credit_return(snp_credit_q),
    .pick(snp_choice),
    .grant(snp_accept)
  );

  assign snp_pick = ({SNP_W{snp_choice[1]}} & snp_data[SNP_W +: SNP_W]) | ({SNP_W{snp_choice[0]}} & snp_data[0 +: SNP_W]);
  assign ans_pick = ({ANS_W{ans_choice[1]}} & ans_data[ANS_W +: ANS_W]) | ({ANS_W{ans_choice[0]}} & ans_data[0 +: ANS_W]);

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
      fab_snp_valid <= (|ans_accept) || (|snp_accept);
    end
  end

  always_ff @(posedge clk) begin
    fab_snp_data <= (|ans_accept) ? answer_word : snoop_word;
  end

endmodule
