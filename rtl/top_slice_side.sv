module top_slice_side
  import sf_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // requests from the root ports
  input  logic [4*SLICES-1:0]     all_offer,
  input  logic [4*SREQ_W-1:0]     all_sreq,
  output logic                    req_valid,
  output logic [SREQ_W-1:0]       req_data,
  input  logic                    slice_req_credit,
  output logic                    req_credit_q,

  // fabric snoops, snoop-dones and I/O cache dones
  input  logic                    fsnp_in_valid,
  input  logic [SSNP_W-1:0]       fsnp_in_data,
  output logic                    fsnp_valid,
  output logic [SSNP_W-1:0]       fsnp_data,
  input  logic                    slice_fsnp_credit,
  output logic                    fsnp_credit_q,
  input  logic                    sdone_in_valid,
  input  logic [ENTRY_W-1:0]      sdone_in_entry,
  output logic                    sdone_valid,
  output logic [ENTRY_W-1:0]      sdone_entry,
  input  logic                    idone_in_valid,
  input  logic [ENTRY_W-1:0]      idone_in_entry,
  output logic                    idone_valid,
  output logic [ENTRY_W-1:0]      idone_entry,

  // slice outputs
  input  logic                    slice_snp_valid,
  input  logic [SFSN_W-1:0]       slice_snp_data,
  output logic                    snp_credit,
  input  logic                    slice_ans_valid,
  input  logic [SSNP_W-1:0]       slice_ans_data,
  output logic                    ans_credit,
  input  logic                    slice_binv_valid,
  input  logic [SBINV_W-1:0]      slice_binv_data,
  output logic                    binv_credit,
  input  logic                    slice_cpl_valid,
  input  logic [SCPL_W-1:0]       slice_cpl_data,
  output logic                    cpl_credit,

  // heads towards the half arbiters
  output logic                    snp_out_valid,
  output logic [SFSN_W-1:0]       snp_out_data,
  input  logic                    snp_take,
  output logic                    ans_out_valid,
  output logic [SSNP_W-1:0]       ans_out_data,
  input  logic                    ans_take,
  output logic                    binv_out_valid,
  output logic [SBINV_W-1:0]      binv_out_data,
  input  logic                    binv_take,

  // heads towards the completion ports, one for each root port
  input  logic [4*SLICES-1:0]     port_take,
  output logic [3:0]              cpl_offer,
  output logic [3:0]              cpl_more,
  output logic [3:0][SCPL_W-1:0]  cpl_out_data
);

  logic [3:0] request;
  logic [3:0] pick;
  logic [3:0] grant;
  logic [SREQ_W-1:0] picked;
  logic [3:0] cpl_port;
  logic [3:0] cpl_take;
  logic binv_fenced;

  // request arbiter, copied in every root port
  for (genvar p = 0; p < 4; p++) begin : g_request
    assign request[p] = all_offer[p*SLICES + SLICE];
  end

  top_arb #(
    .N(4),
    .CREDITS(SLICE_REQ_DEPTH),
    .MAX_CREDITS(SLICE_REQ_DEPTH)
  ) u_req_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .more('0),
    .enable(1'b1),
    .credit_return(req_credit_q),
    .pick(pick),
    .grant(grant)
  );

  always_comb begin
    picked = '0;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        picked = picked | all_sreq[p*SREQ_W +: SREQ_W];
      end
    end
  end

  // registers beside the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      fsnp_valid <= 1'b0;
      sdone_valid <= 1'b0;
      idone_valid <= 1'b0;
      req_credit_q <= 1'b0;
      fsnp_credit_q <= 1'b0;
    end else begin
      req_valid <= |grant;
      fsnp_valid <= fsnp_in_valid;
      sdone_valid <= sdone_in_valid;
      idone_valid <= idone_in_valid;
      req_credit_q <= slice_req_credit;
      fsnp_credit_q <= slice_fsnp_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_data <= picked;
    fsnp_data <= fsnp_in_data;
    sdone_entry <= sdone_in_entry;
    idone_entry <= idone_in_entry;
  end

  // output fifos, written straight from the slice pins
  top_out_fifo #(
    .WIDTH(SFSN_W)
  ) u_snp_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_snp_valid),
    .in_key(1'b1),
    .in_data(slice_snp_data),
    .credit(snp_credit),
    .request(snp_out_valid),
    .out_data(snp_out_data),
    .take(snp_take),
    .hold(1'b0)
  );

  top_out_fifo #(
    .WIDTH(SSNP_W)
  ) u_ans_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_ans_valid),
    .in_key(1'b1),
    .in_data(slice_ans_data),
    .credit(ans_credit),
    .request(ans_out_valid),
    .out_data(ans_out_data),
    .take(ans_take),
    .hold(1'b0)
  );

  top_out_fifo #(
    .WIDTH(SBINV_W)
  ) u_binv_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_binv_valid),
    .in_key(1'b1),
    .in_data(slice_binv_data),
    .credit(binv_credit),
    .request(binv_out_valid),
    .out_data(binv_out_data),
    .take(binv_take),
    .hold(binv_fenced)
  );

  // completions keep one head for each root port
  for (genvar p = 0; p < 4; p++) begin : g_cpl
    assign cpl_port[p] = (slice_cpl_data[SCPL_PORT_LSB +: PORT_W] == PORT_W'(p));
    assign cpl_take[p] = port_take[p*SLICES + SLICE];
  end

  top_cpl_fifo #(
    .WIDTH(SCPL_W),
    .KEYS(4),
    .DEPTH(TOP_CPL_FIFO_DEPTH),
    .LINE_W(SET_W)
  ) u_cpl_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_cpl_valid),
    .in_key(cpl_port),
    .in_data(slice_cpl_data),
    .in_fill(slice_cpl_data[SCPL_RESULT_LSB +: 2] == RESULT_ALLOCATED),
    .in_held(slice_cpl_data[SCPL_RESULT_LSB +: 2] == RESULT_HELD),
    .in_line(slice_cpl_data[SCPL_SET_LSB +: SET_W]),
    .credit(cpl_credit),
    .request(cpl_offer),
    .more(cpl_more),
    .out_data(cpl_out_data),
    .take(cpl_take),
    .fence(slice_binv_valid),
    .fenced_next(binv_fenced)
  );

endmodule
