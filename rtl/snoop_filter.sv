module snoop_filter
  import sf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,

  input  logic                 rc0_req_valid,
  output logic                 rc0_req_ready,
  input  logic [REQ_W-1:0]     rc0_req_data,
  output logic                 rc0_cpl_valid,
  output logic [31:0]          rc0_cpl_data,
  input  logic                 rc0_cpl_credit,
  input  logic                 rc1_req_valid,
  output logic                 rc1_req_ready,
  input  logic [REQ_W-1:0]     rc1_req_data,
  output logic                 rc1_cpl_valid,
  output logic [31:0]          rc1_cpl_data,
  input  logic                 rc1_cpl_credit,
  input  logic                 rc2_req_valid,
  output logic                 rc2_req_ready,
  input  logic [REQ_W-1:0]     rc2_req_data,
  output logic                 rc2_cpl_valid,
  output logic [31:0]          rc2_cpl_data,
  input  logic                 rc2_cpl_credit,
  input  logic                 rc3_req_valid,
  output logic                 rc3_req_ready,
  input  logic [REQ_W-1:0]     rc3_req_data,
  output logic                 rc3_cpl_valid,
  output logic [31:0]          rc3_cpl_data,
  input  logic                 rc3_cpl_credit,

  input  logic                 fab_in_valid,
  output logic                 fab_in_ready,
  input  logic [FAB_IN_W-1:0]  fab_in_data,
  output logic                 fab_snp_valid,
  output logic [FAB_OUT_W-1:0] fab_snp_data,
  input  logic                 fab_snp_credit,
  input  logic                 fab_snp_rsp_credit,
  output logic                 fab_mem_valid,
  output logic [FAB_OUT_W-1:0] fab_mem_data,
  input  logic                 fab_mem_credit,

  output logic                 ioc_binv_valid,
  input  logic                 ioc_binv_ready,
  output logic [BINV_W-1:0]    ioc_binv_data,
  input  logic                 ioc_done_valid,
  input  logic [DTAG_W-1:0]    ioc_done_data,

  input  logic                 reg_req,
  output logic                 reg_ack,
  input  logic                 reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);

  localparam int SNP_HALF_W = SLICE_W + SFSN_W;
  localparam int ANS_HALF_W = SLICE_W + SSNP_W;
  localparam int BINV_HALF_W = SLICE_W + SBINV_W;
  localparam int NS_CPL_W = RTAG_W + STREAM_W + 1;

  logic core_rst_sync_n;
  logic core_rst_stage_n;
  logic reg_rst_sync_n;
  logic bridge_rst_n;
  logic open;

  // root ports
  logic [3:0] rc_req_valid;
  logic [3:0] rc_req_ready;
  logic [REQ_W-1:0] rc_req_data [4];
  logic [3:0] rc_cpl_valid;
  logic [31:0] rc_cpl_data [4];
  logic [3:0] rc_cpl_credit;

  // crossbar
  logic [4*SLICES-1:0] all_offer;
  logic [4*SREQ_W-1:0] all_sreq;
  logic [SLICES-1:0] req_credit_q;
  logic [SLICES-1:0] fsnp_credit_q;

  // ordering
  logic [15:0] all_slot_valid;
  logic [15:0] all_slot_ordered_write;
  logic [15:0] all_slot_snooped_write;
  logic [16*STREAM_W-1:0] all_slot_stream;
  logic [15:0] all_slot_popped;
  logic [3:0] all_sent_write;
  logic [4*STREAM_W-1:0] all_sent_stream;
  logic [3:0] done_write;
  logic [4*STREAM_W-1:0] done_stream;
  logic [63:0] stream_busy;

  // no-snoop path
  logic [3:0] ns_offer;
  logic [4*FAB_OUT_W-1:0] ns_data;
  logic mem_credit_q;
  logic [3:0] ns_cpl_full;
  logic [3:0] ns_cpl_push;
  logic [NS_CPL_W-1:0] ns_cpl_data [4];

  // completions
  logic [3:0] cpl_offer [SLICES];
  logic [3:0] cpl_more [SLICES];
  logic [3:0][SCPL_W-1:0] cpl_slice_data [SLICES];
  logic [SLICES*SCPL_W-1:0] cpl_data [4];
  logic [SLICES-1:0] cpl_port_offer [4];
  logic [SLICES-1:0] cpl_port_more [4];
  logic [4*SLICES-1:0] cpl_take;

  // fabric inbound and I/O cache dones
  logic [SLICES-1:0] fsnp_valid;
  logic [SSNP_W-1:0] fsnp_data;
  logic [SLICES-1:0] sdone_valid;
  logic [ENTRY_W-1:0] sdone_entry;
  logic [SLICES-1:0] idone_valid;
  logic [ENTRY_W-1:0] idone_entry;

  // slice ports
  logic [SLICES-1:0] slice_req_valid;
  logic [SREQ_W-1:0] slice_req_data [SLICES];
  logic [SLICES-1:0] slice_req_credit;
  logic [SLICES-1:0] slice_fsnp_valid;
  logic [SSNP_W-1:0] slice_fsnp_data [SLICES];
  logic [SLICES-1:0] slice_fsnp_credit;
  logic [SLICES-1:0] slice_sdone_valid;
  logic [ENTRY_W-1:0] slice_sdone_entry [SLICES];
  logic [SLICES-1:0] slice_idone_valid;
  logic [ENTRY_W-1:0] slice_idone_entry [SLICES];
  logic [SLICES-1:0] slice_snp_valid;
  logic [SFSN_W-1:0] slice_snp_data [SLICES];
  logic [SLICES-1:0] slice_snp_credit;
  logic [SLICES-1:0] slice_ans_valid;
  logic [SSNP_W-1:0] slice_ans_data [SLICES];
  logic [SLICES-1:0] slice_ans_credit;
  logic [SLICES-1:0] slice_binv_valid;
  logic [SBINV_W-1:0] slice_binv_data [SLICES];
  logic [SLICES-1:0] slice_binv_credit;
  logic [SLICES-1:0] slice_cpl_valid;
  logic [SCPL_W-1:0] slice_cpl_data [SLICES];
  logic [SLICES-1:0] slice_cpl_credit;
  logic [SLICES-1:0] slice_err_inject_used;
  logic [SLICES-1:0] slice_init_done;
  logic [SLICES-1:0] slice_perr_valid;
  logic [SLICES*SET_W-1:0] slice_perr_set;
  logic [SLICES*WAY_W-1:0] slice_perr_way;

  // slice outputs towards the ports
  logic [SLICES-1:0] snp_out_valid;
  logic [SLICES*SFSN_W-1:0] snp_out_data;
  logic [SLICES-1:0] snp_take;
  logic [SLICES-1:0] ans_out_valid;
  logic [SLICES*SSNP_W-1:0] ans_out_data;
  logic [SLICES-1:0] ans_take;
  logic [SLICES-1:0] binv_out_valid;
  logic [SLICES*SBINV_W-1:0] binv_out_data;
  logic [SLICES-1:0] binv_take;
  logic [1:0] snp_half_valid;
  logic [2*SNP_HALF_W-1:0] snp_half_data;
  logic [1:0] snp_half_accept;
  logic [1:0] ans_half_valid;
  logic [2*ANS_HALF_W-1:0] ans_half_data;
  logic [1:0] ans_half_accept;
  logic [1:0] binv_half_valid;
  logic [2*BINV_HALF_W-1:0] binv_half_data;
  logic [1:0] binv_half_accept;

  // registers
  logic req_toggle;
  logic req_write;
  logic [REG_ADDR_W-1:0] req_addr;
  logic [31:0] req_wdata;
  logic done_toggle;
  logic [31:0] core_rdata;
  logic core_up;
  logic core_up_seen;
  logic reg_up;
  logic reg_up_seen;
  logic alloc_en;
  logic [WAYS-1:0] way_disable;
  logic [SLICES-1:0] err_inject;
  logic [SLICES*8-1:0] perr_gray;
  logic unused_scan_in;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_sync_n),
    .stage_rst_n(core_rst_stage_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_rst_sync_n),
    .stage_rst_n()
  );

  // Either pin clears the register half's bridge synchronizers at once, so that no reg_ack follows
  // the fall of core_rst_n. Built as a cell, like the reset bypass, so that synthesis keeps the
  // clear a function of the two pins alone and the tester drives it in test mode.
  AND2x2_ASAP7_75t_R u_bridge_reset (
    .A(core_rst_n),
    .B(reg_rst_n),
    .Y(bridge_rst_n)
  );

  // root port pins
  assign rc_req_valid = {rc3_req_valid, rc2_req_valid, rc1_req_valid, rc0_req_valid};
  assign rc_req_data[0] = rc0_req_data;
  assign rc_req_data[1] = rc1_req_data;
  assign rc_req_data[2] = rc2_req_data;
  assign rc_req_data[3] = rc3_req_data;
  assign rc_cpl_credit = {rc3_cpl_credit, rc2_cpl_credit, rc1_cpl_credit, rc0_cpl_credit};
  assign rc0_req_ready = rc_req_ready[0];
  assign rc1_req_ready = rc_req_ready[1];
  assign rc2_req_ready = rc_req_ready[2];
  assign rc3_req_ready = rc_req_ready[3];
  assign rc0_cpl_valid = rc_cpl_valid[0];
  assign rc1_cpl_valid = rc_cpl_valid[1];
  assign rc2_cpl_valid = rc_cpl_valid[2];
  assign rc3_cpl_valid = rc_cpl_valid[3];
  assign rc0_cpl_data = rc_cpl_data[0];
  assign rc1_cpl_data = rc_cpl_data[1];
  assign rc2_cpl_data = rc_cpl_data[2];
  assign rc3_cpl_data = rc_cpl_data[3];

  // root port fifos, ordering and copies of the request arbiters
  for (genvar p = 0; p < 4; p++) begin : g_root
    top_root_port #(
      .PORT(p)
    ) u_root_port (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .ready_rst_n(core_rst_stage_n),
      .scan_en(scan_en),
      .open(open),
      .req_valid(rc_req_valid[p]),
      .req_data(rc_req_data[p]),
      .req_ready(rc_req_ready[p]),
      .offer(all_offer[p*SLICES +: SLICES]),
      .head_sreq(all_sreq[p*SREQ_W +: SREQ_W]),
      .all_offer(all_offer),
      .req_credit(req_credit_q),
      .slot_valid(all_slot_valid[p*4 +: 4]),
      .slot_ordered_write(all_slot_ordered_write[p*4 +: 4]),
      .slot_snooped_write(all_slot_snooped_write[p*4 +: 4]),
      .slot_stream(all_slot_stream[p*4*STREAM_W +: 4*STREAM_W]),
      .slot_popped(all_slot_popped[p*4 +: 4]),
      .sent_write_q(all_sent_write[p]),
      .sent_stream_q(all_sent_stream[p*STREAM_W +: STREAM_W]),
      .all_slot_valid(all_slot_valid),
      .all_slot_ordered_write(all_slot_ordered_write),
      .all_slot_snooped_write(all_slot_snooped_write),
      .all_slot_stream(all_slot_stream),
      .all_slot_popped(all_slot_popped),
      .all_sent_write(all_sent_write),
      .all_sent_stream(all_sent_stream),
      .stream_busy(stream_busy),
      .ns_offer(ns_offer[p]),
      .ns_data(ns_data[p*FAB_OUT_W +: FAB_OUT_W]),
      .all_ns_offer(ns_offer),
      .mem_credit(mem_credit_q),
      .ns_cpl_full(ns_cpl_full[p]),
      .ns_cpl_push(ns_cpl_push[p]),
      .ns_cpl_data(ns_cpl_data[p])
    );
  end

  top_order u_order (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .sent_write(all_sent_write),
    .sent_stream(all_sent_stream),
    .done_write(done_write),
    .done_stream(done_stream),
    .stream_busy(stream_busy)
  );

  // memory requests
  top_mem_port u_mem_port (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .ns_offer(ns_offer),
    .ns_data(ns_data),
    .credit_q(mem_credit_q),
    .fab_mem_valid(fab_mem_valid),
    .fab_mem_data(fab_mem_data),
    .fab_mem_credit(fab_mem_credit)
  );

  // completions, 8 to 4 by root port
  for (genvar j = 0; j < SLICES; j++) begin : g_cpl_slice
    for (genvar p = 0; p < 4; p++) begin : g_cpl_port
      assign cpl_port_offer[p][j] = cpl_offer[j][p];
      assign cpl_port_more[p][j] = cpl_more[j][p];
      assign cpl_data[p][j*SCPL_W +: SCPL_W] = cpl_slice_data[j][p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_cpl
    top_cpl_port u_cpl_port (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .cpl_valid(rc_cpl_valid[p]),
      .cpl_data(rc_cpl_data[p]),
      .cpl_credit(rc_cpl_credit[p]),
      .slice_offer(cpl_port_offer[p]),
      .slice_more(cpl_port_more[p]),
      .take(cpl_take[p*SLICES +: SLICES]),
      .slice_data(cpl_data[p]),
      .ns_push(ns_cpl_push[p]),
      .ns_data(ns_cpl_data[p]),
      .ns_full(ns_cpl_full[p]),
      .done_write_q(done_write[p]),
      .done_stream_q(done_stream[p*STREAM_W +: STREAM_W])
    );
  end

  // fabric inbound
  top_fabric_in u_fabric_in (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .ready_rst_n(core_rst_stage_n),
    .scan_en(scan_en),
    .open(open),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fsnp_valid(fsnp_valid),
    .fsnp_data(fsnp_data),
    .fsnp_credit(fsnp_credit_q),
    .sdone_valid(sdone_valid),
    .sdone_entry(sdone_entry)
  );

  // top logic beside each slice
  for (genvar j = 0; j < SLICES; j++) begin : g_side
    top_slice_side #(
      .SLICE(j)
    ) u_side (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .all_offer(all_offer),
      .all_sreq(all_sreq),
      .req_valid(slice_req_valid[j]),
      .req_data(slice_req_data[j]),
      .slice_req_credit(slice_req_credit[j]),
      .req_credit_q(req_credit_q[j]),
      .fsnp_in_valid(fsnp_valid[j]),
      .fsnp_in_data(fsnp_data),
      .fsnp_valid(slice_fsnp_valid[j]),
      .fsnp_data(slice_fsnp_data[j]),
      .slice_fsnp_credit(slice_fsnp_credit[j]),
      .fsnp_credit_q(fsnp_credit_q[j]),
      .sdone_in_valid(sdone_valid[j]),
      .sdone_in_entry(sdone_entry),
      .sdone_valid(slice_sdone_valid[j]),
      .sdone_entry(slice_sdone_entry[j]),
      .idone_in_valid(idone_valid[j]),
      .idone_in_entry(idone_entry),
      .idone_valid(slice_idone_valid[j]),
      .idone_entry(slice_idone_entry[j]),
      .slice_snp_valid(slice_snp_valid[j]),
      .slice_snp_data(slice_snp_data[j]),
      .snp_credit(slice_snp_credit[j]),
      .slice_ans_valid(slice_ans_valid[j]),
      .slice_ans_data(slice_ans_data[j]),
      .ans_credit(slice_ans_credit[j]),
      .slice_binv_valid(slice_binv_valid[j]),
      .slice_binv_data(slice_binv_data[j]),
      .binv_credit(slice_binv_credit[j]),
      .slice_cpl_valid(slice_cpl_valid[j]),
      .slice_cpl_data(slice_cpl_data[j]),
      .cpl_credit(slice_cpl_credit[j]),
      .snp_out_valid(snp_out_valid[j]),
      .snp_out_data(snp_out_data[j*SFSN_W +: SFSN_W]),
      .snp_take(snp_take[j]),
      .ans_out_valid(ans_out_valid[j]),
      .ans_out_data(ans_out_data[j*SSNP_W +: SSNP_W]),
      .ans_take(ans_take[j]),
      .binv_out_valid(binv_out_valid[j]),
      .binv_out_data(binv_out_data[j*SBINV_W +: SBINV_W]),
      .binv_take(binv_take[j]),
      .port_take(cpl_take),
      .cpl_offer(cpl_offer[j]),
      .cpl_more(cpl_more[j]),
      .cpl_out_data(cpl_slice_data[j])
    );
  end

  // output arbiters, 4 to 1 in each half of the band and 2 to 1 at the port, in one cycle
  // from the registered heads beside the slices
  for (genvar h = 0; h < 2; h++) begin : g_half
    top_half_arb #(
      .WIDTH(SFSN_W),
      .HALF(h)
    ) u_snp_half (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .in_valid(snp_out_valid[h*4 +: 4]),
      .in_data(snp_out_data[h*4*SFSN_W +: 4*SFSN_W]),
      .in_take(snp_take[h*4 +: 4]),
      .accept(snp_half_accept[h]),
      .out_valid(snp_half_valid[h]),
      .out_data(snp_half_data[h*SNP_HALF_W +: SNP_HALF_W])
    );

    top_half_arb #(
      .WIDTH(SSNP_W),
      .HALF(h)
    ) u_ans_half (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .in_valid(ans_out_valid[h*4 +: 4]),
      .in_data(ans_out_data[h*4*SSNP_W +: 4*SSNP_W]),
      .in_take(ans_take[h*4 +: 4]),
      .accept(ans_half_accept[h]),
      .out_valid(ans_half_valid[h]),
      .out_data(ans_half_data[h*ANS_HALF_W +: ANS_HALF_W])
    );

    top_half_arb #(
      .WIDTH(SBINV_W),
      .HALF(h)
    ) u_binv_half (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .in_valid(binv_out_valid[h*4 +: 4]),
      .in_data(binv_out_data[h*4*SBINV_W +: 4*SBINV_W]),
      .in_take(binv_take[h*4 +: 4]),
      .accept(binv_half_accept[h]),
      .out_valid(binv_half_valid[h]),
      .out_data(binv_half_data[h*BINV_HALF_W +: BINV_HALF_W])
    );
  end

  // snoop channel
  top_snp_port u_snp_port (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .snp_valid(snp_half_valid),
    .snp_data(snp_half_data),
    .snp_accept(snp_half_accept),
    .ans_valid(ans_half_valid),
    .ans_data(ans_half_data),
    .ans_accept(ans_half_accept),
    .fab_snp_valid(fab_snp_valid),
    .fab_snp_data(fab_snp_data),
    .fab_snp_credit(fab_snp_credit),
    .fab_snp_rsp_credit(fab_snp_rsp_credit)
  );

  // I/O cache
  top_ioc_port u_ioc_port (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .binv_valid(binv_half_valid),
    .binv_data(binv_half_data),
    .binv_accept(binv_half_accept),
    .ioc_binv_valid(ioc_binv_valid),
    .ioc_binv_ready(ioc_binv_ready),
    .ioc_binv_data(ioc_binv_data),
    .ioc_done_valid(ioc_done_valid),
    .ioc_done_data(ioc_done_data),
    .idone_valid(idone_valid),
    .idone_entry(idone_entry)
  );

  // register bridge and registers
  top_reg_side u_reg_side (
    .clk(reg_clk),
    .rst_n(reg_rst_sync_n),
    .port_rst_n(reg_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .done_toggle(done_toggle),
    .core_rdata(core_rdata),
    .core_up(core_up),
    .reg_up_seen(reg_up_seen),
    .reg_up(reg_up),
    .core_up_seen(core_up_seen),
    .perr_gray(perr_gray)
  );

  top_reg_core u_reg_core (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .port_rst_n(core_rst_n),
    .reg_port_rst_n(reg_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .reg_up(reg_up),
    .core_up_seen(core_up_seen),
    .done_toggle(done_toggle),
    .rdata(core_rdata),
    .core_up(core_up),
    .reg_up_seen(reg_up_seen),
    .init_done(slice_init_done),
    .err_inject_used(slice_err_inject_used),
    .perr_valid(slice_perr_valid),
    .perr_set(slice_perr_set),
    .perr_way(slice_perr_way),
    .open(open),
    .alloc_en(alloc_en),
    .way_disable(way_disable),
    .err_inject(err_inject),
    .perr_gray(perr_gray)
  );

  // scan chains of the top are stitched in the layout
  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[CHAINS-1:SLICES*SLICE_CHAINS];

  // slices
  filter_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0]),
    .req_credit(slice_req_credit[0]),
    .fsnp_valid(slice_fsnp_valid[0]),
    .fsnp_data(slice_fsnp_data[0]),
    .fsnp_credit(slice_fsnp_credit[0]),
    .sdone_valid(slice_sdone_valid[0]),
    .sdone_entry(slice_sdone_entry[0]),
    .idone_valid(slice_idone_valid[0]),
    .idone_entry(slice_idone_entry[0]),
    .snp_valid(slice_snp_valid[0]),
    .snp_data(slice_snp_data[0]),
    .snp_credit(slice_snp_credit[0]),
    .ans_valid(slice_ans_valid[0]),
    .ans_data(slice_ans_data[0]),
    .ans_credit(slice_ans_credit[0]),
    .binv_valid(slice_binv_valid[0]),
    .binv_data(slice_binv_data[0]),
    .binv_credit(slice_binv_credit[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_data(slice_cpl_data[0]),
    .cpl_credit(slice_cpl_credit[0]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[0]),
    .err_inject_used(slice_err_inject_used[0]),
    .init_done(slice_init_done[0]),
    .perr_valid(slice_perr_valid[0]),
    .perr_set(slice_perr_set[0*SET_W +: SET_W]),
    .perr_way(slice_perr_way[0*WAY_W +: WAY_W])
  );

  filter_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1]),
    .req_credit(slice_req_credit[1]),
    .fsnp_valid(slice_fsnp_valid[1]),
    .fsnp_data(slice_fsnp_data[1]),
    .fsnp_credit(slice_fsnp_credit[1]),
    .sdone_valid(slice_sdone_valid[1]),
    .sdone_entry(slice_sdone_entry[1]),
    .idone_valid(slice_idone_valid[1]),
    .idone_entry(slice_idone_entry[1]),
    .snp_valid(slice_snp_valid[1]),
    .snp_data(slice_snp_data[1]),
    .snp_credit(slice_snp_credit[1]),
    .ans_valid(slice_ans_valid[1]),
    .ans_data(slice_ans_data[1]),
    .ans_credit(slice_ans_credit[1]),
    .binv_valid(slice_binv_valid[1]),
    .binv_data(slice_binv_data[1]),
    .binv_credit(slice_binv_credit[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_data(slice_cpl_data[1]),
    .cpl_credit(slice_cpl_credit[1]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[1]),
    .err_inject_used(slice_err_inject_used[1]),
    .init_done(slice_init_done[1]),
    .perr_valid(slice_perr_valid[1]),
    .perr_set(slice_perr_set[1*SET_W +: SET_W]),
    .perr_way(slice_perr_way[1*WAY_W +: WAY_W])
  );

  filter_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2]),
    .req_credit(slice_req_credit[2]),
    .fsnp_valid(slice_fsnp_valid[2]),
    .fsnp_data(slice_fsnp_data[2]),
    .fsnp_credit(slice_fsnp_credit[2]),
    .sdone_valid(slice_sdone_valid[2]),
    .sdone_entry(slice_sdone_entry[2]),
    .idone_valid(slice_idone_valid[2]),
    .idone_entry(slice_idone_entry[2]),
    .snp_valid(slice_snp_valid[2]),
    .snp_data(slice_snp_data[2]),
    .snp_credit(slice_snp_credit[2]),
    .ans_valid(slice_ans_valid[2]),
    .ans_data(slice_ans_data[2]),
    .ans_credit(slice_ans_credit[2]),
    .binv_valid(slice_binv_valid[2]),
    .binv_data(slice_binv_data[2]),
    .binv_credit(slice_binv_credit[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_data(slice_cpl_data[2]),
    .cpl_credit(slice_cpl_credit[2]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[2]),
    .err_inject_used(slice_err_inject_used[2]),
    .init_done(slice_init_done[2]),
    .perr_valid(slice_perr_valid[2]),
    .perr_set(slice_perr_set[2*SET_W +: SET_W]),
    .perr_way(slice_perr_way[2*WAY_W +: WAY_W])
  );

  filter_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3]),
    .req_credit(slice_req_credit[3]),
    .fsnp_valid(slice_fsnp_valid[3]),
    .fsnp_data(slice_fsnp_data[3]),
    .fsnp_credit(slice_fsnp_credit[3]),
    .sdone_valid(slice_sdone_valid[3]),
    .sdone_entry(slice_sdone_entry[3]),
    .idone_valid(slice_idone_valid[3]),
    .idone_entry(slice_idone_entry[3]),
    .snp_valid(slice_snp_valid[3]),
    .snp_data(slice_snp_data[3]),
    .snp_credit(slice_snp_credit[3]),
    .ans_valid(slice_ans_valid[3]),
    .ans_data(slice_ans_data[3]),
    .ans_credit(slice_ans_credit[3]),
    .binv_valid(slice_binv_valid[3]),
    .binv_data(slice_binv_data[3]),
    .binv_credit(slice_binv_credit[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_data(slice_cpl_data[3]),
    .cpl_credit(slice_cpl_credit[3]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[3]),
    .err_inject_used(slice_err_inject_used[3]),
    .init_done(slice_init_done[3]),
    .perr_valid(slice_perr_valid[3]),
    .perr_set(slice_perr_set[3*SET_W +: SET_W]),
    .perr_way(slice_perr_way[3*WAY_W +: WAY_W])
  );

  filter_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[4]),
    .req_data(slice_req_data[4]),
    .req_credit(slice_req_credit[4]),
    .fsnp_valid(slice_fsnp_valid[4]),
    .fsnp_data(slice_fsnp_data[4]),
    .fsnp_credit(slice_fsnp_credit[4]),
    .sdone_valid(slice_sdone_valid[4]),
    .sdone_entry(slice_sdone_entry[4]),
    .idone_valid(slice_idone_valid[4]),
    .idone_entry(slice_idone_entry[4]),
    .snp_valid(slice_snp_valid[4]),
    .snp_data(slice_snp_data[4]),
    .snp_credit(slice_snp_credit[4]),
    .ans_valid(slice_ans_valid[4]),
    .ans_data(slice_ans_data[4]),
    .ans_credit(slice_ans_credit[4]),
    .binv_valid(slice_binv_valid[4]),
    .binv_data(slice_binv_data[4]),
    .binv_credit(slice_binv_credit[4]),
    .cpl_valid(slice_cpl_valid[4]),
    .cpl_data(slice_cpl_data[4]),
    .cpl_credit(slice_cpl_credit[4]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[4]),
    .err_inject_used(slice_err_inject_used[4]),
    .init_done(slice_init_done[4]),
    .perr_valid(slice_perr_valid[4]),
    .perr_set(slice_perr_set[4*SET_W +: SET_W]),
    .perr_way(slice_perr_way[4*WAY_W +: WAY_W])
  );

  filter_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[5]),
    .req_data(slice_req_data[5]),
    .req_credit(slice_req_credit[5]),
    .fsnp_valid(slice_fsnp_valid[5]),
    .fsnp_data(slice_fsnp_data[5]),
    .fsnp_credit(slice_fsnp_credit[5]),
    .sdone_valid(slice_sdone_valid[5]),
    .sdone_entry(slice_sdone_entry[5]),
    .idone_valid(slice_idone_valid[5]),
    .idone_entry(slice_idone_entry[5]),
    .snp_valid(slice_snp_valid[5]),
    .snp_data(slice_snp_data[5]),
    .snp_credit(slice_snp_credit[5]),
    .ans_valid(slice_ans_valid[5]),
    .ans_data(slice_ans_data[5]),
    .ans_credit(slice_ans_credit[5]),
    .binv_valid(slice_binv_valid[5]),
    .binv_data(slice_binv_data[5]),
    .binv_credit(slice_binv_credit[5]),
    .cpl_valid(slice_cpl_valid[5]),
    .cpl_data(slice_cpl_data[5]),
    .cpl_credit(slice_cpl_credit[5]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[5]),
    .err_inject_used(slice_err_inject_used[5]),
    .init_done(slice_init_done[5]),
    .perr_valid(slice_perr_valid[5]),
    .perr_set(slice_perr_set[5*SET_W +: SET_W]),
    .perr_way(slice_perr_way[5*WAY_W +: WAY_W])
  );

  filter_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[6]),
    .req_data(slice_req_data[6]),
    .req_credit(slice_req_credit[6]),
    .fsnp_valid(slice_fsnp_valid[6]),
    .fsnp_data(slice_fsnp_data[6]),
    .fsnp_credit(slice_fsnp_credit[6]),
    .sdone_valid(slice_sdone_valid[6]),
    .sdone_entry(slice_sdone_entry[6]),
    .idone_valid(slice_idone_valid[6]),
    .idone_entry(slice_idone_entry[6]),
    .snp_valid(slice_snp_valid[6]),
    .snp_data(slice_snp_data[6]),
    .snp_credit(slice_snp_credit[6]),
    .ans_valid(slice_ans_valid[6]),
    .ans_data(slice_ans_data[6]),
    .ans_credit(slice_ans_credit[6]),
    .binv_valid(slice_binv_valid[6]),
    .binv_data(slice_binv_data[6]),
    .binv_credit(slice_binv_credit[6]),
    .cpl_valid(slice_cpl_valid[6]),
    .cpl_data(slice_cpl_data[6]),
    .cpl_credit(slice_cpl_credit[6]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[6]),
    .err_inject_used(slice_err_inject_used[6]),
    .init_done(slice_init_done[6]),
    .perr_valid(slice_perr_valid[6]),
    .perr_set(slice_perr_set[6*SET_W +: SET_W]),
    .perr_way(slice_perr_way[6*WAY_W +: WAY_W])
  );

  filter_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .req_valid(slice_req_valid[7]),
    .req_data(slice_req_data[7]),
    .req_credit(slice_req_credit[7]),
    .fsnp_valid(slice_fsnp_valid[7]),
    .fsnp_data(slice_fsnp_data[7]),
    .fsnp_credit(slice_fsnp_credit[7]),
    .sdone_valid(slice_sdone_valid[7]),
    .sdone_entry(slice_sdone_entry[7]),
    .idone_valid(slice_idone_valid[7]),
    .idone_entry(slice_idone_entry[7]),
    .snp_valid(slice_snp_valid[7]),
    .snp_data(slice_snp_data[7]),
    .snp_credit(slice_snp_credit[7]),
    .ans_valid(slice_ans_valid[7]),
    .ans_data(slice_ans_data[7]),
    .ans_credit(slice_ans_credit[7]),
    .binv_valid(slice_binv_valid[7]),
    .binv_data(slice_binv_data[7]),
    .binv_credit(slice_binv_credit[7]),
    .cpl_valid(slice_cpl_valid[7]),
    .cpl_data(slice_cpl_data[7]),
    .cpl_credit(slice_cpl_credit[7]),
    .cfg_alloc_en(alloc_en),
    .cfg_way_disable(way_disable),
    .cfg_err_inject(err_inject[7]),
    .err_inject_used(slice_err_inject_used[7]),
    .init_done(slice_init_done[7]),
    .perr_valid(slice_perr_valid[7]),
    .perr_set(slice_perr_set[7*SET_W +: SET_W]),
    .perr_way(slice_perr_way[7*WAY_W +: WAY_W])
  );

endmodule
