module filter_slice
  import sf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // lookups from the crossbar
  input  logic                 req_valid,
  input  logic [SREQ_W-1:0]    req_data,
  output logic                 req_credit,
  input  logic                 fsnp_valid,
  input  logic [SSNP_W-1:0]    fsnp_data,
  output logic                 fsnp_credit,

  // updates, always accepted
  input  logic                 sdone_valid,
  input  logic [ENTRY_W-1:0]   sdone_entry,
  input  logic                 idone_valid,
  input  logic [ENTRY_W-1:0]   idone_entry,

  // outputs to the top's arbiters
  output logic                 snp_valid,
  output logic [SFSN_W-1:0]    snp_data,
  input  logic                 snp_credit,
  output logic                 ans_valid,
  output logic [SSNP_W-1:0]    ans_data,
  input  logic                 ans_credit,
  output logic                 binv_valid,
  output logic [SBINV_W-1:0]   binv_data,
  input  logic                 binv_credit,
  output logic                 cpl_valid,
  output logic [SCPL_W-1:0]    cpl_data,
  input  logic                 cpl_credit,

  // registers
  input  logic                 cfg_alloc_en,
  input  logic [WAYS-1:0]      cfg_way_disable,
  input  logic                 cfg_err_inject,
  output logic                 err_inject_used,
  output logic                 init_done,
  output logic                 perr_valid,
  output logic [SET_W-1:0]     perr_set,
  output logic [WAY_W-1:0]     perr_way
);

  localparam int INFO_W = SREQ_W - SLINE_W;
  localparam int SLOT_W = $clog2(SLICE_REQ_DEPTH);
  localparam int SNP_SLOT_W = $clog2(SLICE_SNP_DEPTH);
  localparam int PT_IDX_W = $clog2(PT_DEPTH);
  localparam int INFO_WRITE = SREQ_WRITE_BIT - SLINE_W;
  localparam int OUT_DEPTH = 4;
  localparam int OUT_COUNT_W = $clog2(OUT_DEPTH + 1);
  localparam int CPL_DEPTH = 6;
  localparam int CPL_COUNT_W = $clog2(CPL_DEPTH + 1);

  // entries kept free for forwards when a miss opens
  localparam int RESERVE = 2;

  // a miss with its victim must be able to open in an empty table, and entry numbers must fit their field
  if (PT_DEPTH < 2 + RESERVE || PT_DEPTH > 2 ** ENTRY_W) begin : g_depth_check
    $error("PT_DEPTH %0d is outside %0d to %0d", PT_DEPTH, 2 + RESERVE, 2 ** ENTRY_W);
  end

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // the top's synchronized reset, registered once more at the slice edge
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // input registers
  logic req_valid_q;
  logic [SREQ_W-1:0] req_data_q;
  logic fsnp_valid_q;
  logic [SSNP_W-1:0] fsnp_data_q;
  logic sdone_valid_q;
  logic [ENTRY_W-1:0] sdone_entry_q;
  logic idone_valid_q;
  logic [ENTRY_W-1:0] idone_entry_q;
  logic snp_credit_q;
  logic ans_credit_q;
  logic binv_credit_q;
  logic cpl_credit_q;
  logic alloc_en_q;
  logic [WAYS-1:0] way_disable_q;
  logic err_inject_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      fsnp_valid_q <= 1'b0;
      sdone_valid_q <= 1'b0;
      idone_valid_q <= 1'b0;
      snp_credit_q <= 1'b0;
      ans_credit_q <= 1'b0;
      binv_credit_q <= 1'b0;
      cpl_credit_q <= 1'b0;
      alloc_en_q <= 1'b0;
      way_disable_q <= '0;
      err_inject_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      fsnp_valid_q <= fsnp_valid;
      sdone_valid_q <= sdone_valid;
      idone_valid_q <= idone_valid;
      snp_credit_q <= snp_credit;
      ans_credit_q <= ans_credit;
      binv_credit_q <= binv_credit;
      cpl_credit_q <= cpl_credit;
      alloc_en_q <= cfg_alloc_en;
      way_disable_q <= cfg_way_disable;
      err_inject_q <= cfg_err_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_data_q <= req_data;
    end
    if (fsnp_valid) begin
      fsnp_data_q <= fsnp_data;
    end
    if (sdone_valid) begin
      sdone_entry_q <= sdone_entry;
    end
    if (idone_valid) begin
      idone_entry_q <= idone_entry;
    end
  end

  // initialization sweep, then read and write slots alternate
  logic [SET_W:0] init_count;
  logic init_active;
  logic phase;
  logic phase_w;
  logic phase_r;

  assign init_active = !init_count[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      phase <= 1'b1;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  assign phase_w = !init_active && phase;
  assign phase_r = !init_active && !phase;

  // declarations shared by the stages
  logic req_cand_valid;
  logic [SLOT_W-1:0] req_cand_slot;
  logic [SREQ_W-1:0] req_cand_data;
  logic snp_cand_valid;
  logic [SNP_SLOT_W-1:0] snp_cand_slot;
  logic [SSNP_W-1:0] snp_cand_data;
  logic req_grant;
  logic snp_grant;
  logic req_leave;
  logic snp_leave;
  logic prefer_snoop;
  logic cpl_room;
  logic cpl_room_two;
  logic update_waiting;
  logic ans_room;
  logic [CPL_COUNT_W-1:0] cpl_count;
  logic [OUT_COUNT_W-1:0] ans_count;
  logic [CPL_COUNT_W-1:0] cpl_reserved;
  logic [OUT_COUNT_W-1:0] ans_reserved;

  logic a_valid;
  logic a_snoop;
  logic [SLOT_W-1:0] a_slot;
  logic [SLINE_W-1:0] a_line;
  logic [INFO_W-1:0] a_info;
  logic b_valid;
  logic b_snoop;
  logic [SLOT_W-1:0] b_slot;
  logic [SLINE_W-1:0] b_line;
  logic [INFO_W-1:0] b_info;

  logic ret_valid;
  logic ret_snoop;
  logic [SLOT_W-1:0] ret_slot;
  logic [1:0] ret_action;
  logic [ENTRY_W-1:0] ret_entry;
  logic close_a_valid;
  logic [ENTRY_W-1:0] close_a_entry;

  // pending table signals
  logic [PT_DEPTH-1:0] pt_open;
  logic [PT_DEPTH-1:0] pt_miss;
  logic [PT_DEPTH-1:0] pt_forward;
  logic [PT_DEPTH-1:0] pt_done;
  logic [PT_DEPTH-1:0] pt_unsent;
  logic [PT_DEPTH-1:0] pt_has_way;
  logic [PT_DEPTH-1:0] pt_tainted;
  logic taint_valid;
  logic [ENTRY_W-1:0] taint_entry;
  logic [PT_DEPTH-1:0][WAY_W-1:0] pt_way;
  logic [PT_DEPTH-1:0][SLINE_W-1:0] pt_line;
  logic [PT_DEPTH-1:0][INFO_W-1:0] pt_info;
  logic [PT_DEPTH-1:0] pt_cam;
  logic open_a_valid;
  logic [ENTRY_W-1:0] open_a_entry;
  logic [1:0] open_a_kind;
  logic [SLINE_W-1:0] open_a_line;
  logic open_a_has_way;
  logic [WAY_W-1:0] open_a_way;
  logic [INFO_W-1:0] open_a_info;
  logic open_a_unsent;
  logic open_b_valid;
  logic [ENTRY_W-1:0] open_b_entry;
  logic [SLINE_W-1:0] open_b_line;
  logic sent_valid;
  logic [ENTRY_W-1:0] sent_entry;

  // lookup queues
  // an I/O cache done wakes the lookups that wait on its entry without checking that the entry is
  // open, because the table check is too late for the queue state; a needless wake only looks up again
  slice_lookup_queue #(.DEPTH(SLICE_REQ_DEPTH), .WIDTH(SREQ_W)) u_req_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid_q),
    .in_data(req_data_q),
    .cand_valid(req_cand_valid),
    .cand_slot(req_cand_slot),
    .cand_data(req_cand_data),
    .grant(req_grant),
    .ret_valid(ret_valid && !ret_snoop),
    .ret_slot(ret_slot),
    .ret_action(ret_action),
    .ret_entry(ret_entry),
    .close_a_valid(close_a_valid),
    .close_a_entry(close_a_entry),
    .close_b_valid(idone_valid_q),
    .close_b_entry(idone_entry_q),
    .leave(req_leave)
  );

  slice_lookup_queue #(.DEPTH(SLICE_SNP_DEPTH), .WIDTH(SSNP_W)) u_snp_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fsnp_valid_q),
    .in_data(fsnp_data_q),
    .cand_valid(snp_cand_valid),
    .cand_slot(snp_cand_slot),
    .cand_data(snp_cand_data),
    .grant(snp_grant),
    .ret_valid(ret_valid && ret_snoop),
    .ret_slot(SNP_SLOT_W'(ret_slot)),
    .ret_action(ret_action),
    .ret_entry(ret_entry),
    .close_a_valid(close_a_valid),
    .close_a_entry(close_a_entry),
    .close_b_valid(idone_valid_q),
    .close_b_entry(idone_entry_q),
    .leave(snp_leave)
  );

  // issue in the cycle before a read slot, only with room for the answer or completion
  logic req_ok;
  logic snp_ok;

  // a request leaves the last completion slot to a waiting update
  assign req_ok = req_cand_valid && (update_waiting ? cpl_room_two : cpl_room);
  assign snp_ok = snp_cand_valid && ans_room;
  assign snp_grant = phase_w && snp_ok && (!req_ok || prefer_snoop);
  assign req_grant = phase_w && req_ok && !snp_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_snoop <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (phase_w) begin
      if (req_grant || snp_grant) begin
        prefer_snoop <= req_grant;
      end
      a_valid <= req_grant || snp_grant;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_w) begin
      a_snoop <= snp_grant;
      a_slot <= snp_grant ? SLOT_W'(snp_cand_slot) : req_cand_slot;
      a_line <= snp_grant ? snp_cand_data[SLINE_W-1:0] : req_cand_data[SLINE_W-1:0];
      a_info <= snp_grant ? INFO_W'(snp_cand_data[SSNP_W-1:SLINE_W]) : req_cand_data[SREQ_W-1:SLINE_W];
      b_snoop <= a_snoop;
      b_slot <= a_slot;
      b_line <= a_line;
      b_info <= a_info;
    end
  end

  // arrays and read data stage
  logic dec_pwe;
  logic [1:0] dec_macro;
  logic [WAYS-1:0] dec_mask;
  logic [TAG_W+1:0] dec_value;
  logic dec_good;
  logic [SET_W-1:0] dec_set;
  logic [PWORD_W-1:0] dec_word;
  logic dec_lwe;
  logic [SET_W-3:0] dec_laddr;
  logic [LWORD_W-1:0] dec_lword;
  logic ur_valid;
  logic [1:0] ur_macro;
  logic [SET_W-1:0] ur_set;
  logic uw_valid;
  logic [1:0] uw_macro;
  logic [SET_W-1:0] uw_set;
  logic [PWORD_W-1:0] uw_word;
  logic [WAYS-1:0][WAY_BITS-1:0] s4_way;
  logic [WAYS-1:0] s4_good;
  logic [LWORD_W-1:0] s4_lru;
  logic [PMACROS-1:0][PWORD_W-1:0] rdata;

  slice_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_set(init_count[SET_W-1:0]),
    .phase_w(phase),
    .rd_valid(req_grant || snp_grant),
    .rd_set(snp_grant ? snp_cand_data[SET_W-1:0] : req_cand_data[SET_W-1:0]),
    .pw_valid(dec_pwe),
    .pw_macro(dec_macro),
    .pw_set(dec_set),
    .pw_word(dec_word),
    .lw_valid(dec_lwe),
    .lw_addr(dec_laddr),
    .lw_word(dec_lword),
    .uw_valid(uw_valid),
    .uw_macro(uw_macro),
    .uw_set(uw_set),
    .uw_word(uw_word),
    .ur_valid(ur_valid),
    .ur_macro(ur_macro),
    .ur_set(ur_set),
    .s4_step(phase_w && a_valid),
    .s4_set(a_line[SET_W-1:0]),
    .s4_way(s4_way),
    .s4_good(s4_good),
    .s4_lru(s4_lru),
    .rdata(rdata)
  );

  // presence updates of done miss entries
  logic u_valid;
  logic u_has_way;
  logic [SET_W-1:0] u_set;
  logic [WAYS-1:0] u_mask;
  logic [WAY_BITS-1:0] u_value;
  logic u_effective;
  logic u_start;
  logic u_release;
  logic u_cpl_push;
  logic [SCPL_W-1:0] u_cpl_data;

  slice_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_r(phase_r),
    .cpl_room(cpl_room),
    .pt_open(pt_open),
    .pt_miss(pt_miss),
    .pt_done(pt_done),
    .pt_has_way(pt_has_way),
    .pt_tainted(pt_tainted),
    .pt_way(pt_way),
    .pt_line(pt_line),
    .pt_info(pt_info),
    .dec_pwe(dec_pwe),
    .dec_macro(dec_macro),
    .taint_valid(taint_valid),
    .taint_entry(taint_entry),
    .rdata(rdata),
    .read_valid(ur_valid),
    .read_macro(ur_macro),
    .read_set(ur_set),
    .start(u_start),
    .u_valid(u_valid),
    .u_has_way(u_has_way),
    .u_set(u_set),
    .u_mask(u_mask),
    .u_value(u_value),
    .u_effective(u_effective),
    .write_valid(uw_valid),
    .write_macro(uw_macro),
    .write_set(uw_set),
    .write_word(uw_word),
    .close_valid(close_a_valid),
    .close_entry(close_a_entry),
    .cpl_push(u_cpl_push),
    .cpl_data(u_cpl_data),
    .release_room(u_release)
  );

  // a snapshot of done miss entries that has waited too long stops new miss and forward entries
  logic update_hold;

  slice_update_guard u_guard (
    .clk(clk),
    .rst_n(rst_n),
    .phase_r(phase_r),
    .pt_done(pt_done),
    .hold(update_hold)
  );

  // compare stage
  logic [WAYS-1:0] r_sel_dec;
  logic [WAYS-1:0] r_sel_update;
  logic [WAY_BITS-1:0] r_u_value;
  logic [LWORD_W-1:0] r_lru;
  logic r_hit;
  logic [WAY_W-1:0] r_hit_way;
  logic r_hit_pending;
  logic r_bad;
  logic [WAY_W-1:0] r_bad_way;
  logic r_invalid_ok;
  logic [WAY_W-1:0] r_invalid_way;
  logic r_tree_ok;
  logic [WAY_W-1:0] r_tree_way;
  logic r_valid_ok;
  logic [WAY_W-1:0] r_valid_way;
  logic r_usable;
  logic [PT_DEPTH-1:0] r_pt_match;
  logic [ENTRY_W-1:0] r_free_low;
  logic [ENTRY_W-1:0] r_free_high;
  logic r_free_forward;
  logic r_free_miss;
  logic r_free_victim;

  slice_compare #(.RESERVE(RESERVE)) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s4_step(phase_w && a_valid),
    .s4_set(a_line[SET_W-1:0]),
    .s6_valid(b_valid),
    .s6_set(b_line[SET_W-1:0]),
    .u_valid(u_valid),
    .u_has_way(u_has_way),
    .u_set(u_set),
    .s5_step(phase_r && b_valid),
    .s5_tag(b_line[SLINE_W-1:SET_W]),
    .s4_way(s4_way),
    .s4_good(s4_good),
    .s4_lru(s4_lru),
    .dec_pwe(dec_pwe),
    .dec_mask(dec_mask),
    .dec_value(dec_value),
    .dec_good(dec_good),
    .dec_lwe(dec_lwe),
    .dec_lword(dec_lword),
    .u_effective(u_effective),
    .u_mask(u_mask),
    .u_value(u_value),
    .way_disable(way_disable_q),
    .pt_match(pt_cam),
    .pt_open(pt_open),
    .r_sel_dec(r_sel_dec),
    .r_sel_update(r_sel_update),
    .r_u_value(r_u_value),
    .r_lru(r_lru),
    .r_hit(r_hit),
    .r_hit_way(r_hit_way),
    .r_hit_pending(r_hit_pending),
    .r_bad(r_bad),
    .r_bad_way(r_bad_way),
    .r_invalid_ok(r_invalid_ok),
    .r_invalid_way(r_invalid_way),
    .r_tree_ok(r_tree_ok),
    .r_tree_way(r_tree_way),
    .r_valid_ok(r_valid_ok),
    .r_valid_way(r_valid_way),
    .r_usable(r_usable),
    .r_pt_match(r_pt_match),
    .r_free_low(r_free_low),
    .r_free_high(r_free_high),
    .r_free_forward(r_free_forward),
    .r_free_miss(r_free_miss),
    .r_free_victim(r_free_victim)
  );

  // decision stage
  logic snp_room;
  logic inject_latched;
  logic inject_armed;
  logic binv_push;
  logic [ENTRY_W-1:0] binv_entry;
  logic dec_snp_send;
  logic [SFSN_W-1:0] dec_snp_data;
  logic ans_push;
  logic [SSNP_W-1:0] ans_push_data;
  logic dec_cpl_push;
  logic [SCPL_W-1:0] dec_cpl_data;
  logic dec_perr_valid;
  logic [SET_W-1:0] dec_perr_set;
  logic [WAY_W-1:0] dec_perr_way;
  logic inject_used;

  assign inject_armed = err_inject_q && !inject_latched;

  slice_decide u_decide (
    .clk(clk),
    .rst_n(rst_n),
    .phase_w(phase_w),
    .s6_valid(b_valid),
    .s6_snoop(b_snoop),
    .s6_slot(b_slot),
    .s6_line(b_line),
    .s6_info(b_info),
    .r_sel_dec(r_sel_dec),
    .r_sel_update(r_sel_update),
    .r_u_value(r_u_value),
    .r_lru(r_lru),
    .r_hit(r_hit),
    .r_hit_way(r_hit_way),
    .r_hit_pending(r_hit_pending),
    .r_bad(r_bad),
    .r_bad_way(r_bad_way),
    .r_invalid_ok(r_invalid_ok),
    .r_invalid_way(r_invalid_way),
    .r_tree_ok(r_tree_ok),
    .r_tree_way(r_tree_way),
    .r_valid_ok(r_valid_ok),
    .r_valid_way(r_valid_way),
    .r_usable(r_usable),
    .r_pt_match(r_pt_match),
    .r_free_low(r_free_low),
    .r_free_high(r_free_high),
    .r_free_forward(r_free_forward && !update_hold),
    .r_free_miss(r_free_miss && !update_hold),
    .r_free_victim(r_free_victim && !update_hold),
    .s4_way(s4_way),
    .pt_open(pt_open),
    .pt_miss(pt_miss),
    .pt_done(pt_done),
    .alloc_enable(alloc_en_q),
    .inject_armed(inject_armed),
    .snp_room(snp_room),
    .dec_pwe(dec_pwe),
    .dec_macro(dec_macro),
    .dec_mask(dec_mask),
    .dec_value(dec_value),
    .dec_good(dec_good),
    .dec_set(dec_set),
    .dec_word(dec_word),
    .dec_lwe(dec_lwe),
    .dec_laddr(dec_laddr),
    .dec_lword(dec_lword),
    .ret_valid(ret_valid),
    .ret_snoop(ret_snoop),
    .ret_slot(ret_slot),
    .ret_action(ret_action),
    .ret_entry(ret_entry),
    .open_a_valid(open_a_valid),
    .open_a_entry(open_a_entry),
    .open_a_kind(open_a_kind),
    .open_a_line(open_a_line),
    .open_a_has_way(open_a_has_way),
    .open_a_way(open_a_way),
    .open_a_info(open_a_info),
    .open_a_unsent(open_a_unsent),
    .open_b_valid(open_b_valid),
    .open_b_entry(open_b_entry),
    .open_b_line(open_b_line),
    .taint_valid(taint_valid),
    .taint_entry(taint_entry),
    .binv_push(binv_push),
    .binv_entry(binv_entry),
    .snp_send(dec_snp_send),
    .snp_data(dec_snp_data),
    .ans_push(ans_push),
    .ans_data(ans_push_data),
    .cpl_push(dec_cpl_push),
    .cpl_data(dec_cpl_data),
    .perr_valid(dec_perr_valid),
    .perr_set(dec_perr_set),
    .perr_way(dec_perr_way),
    .inject_used(inject_used)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_latched <= 1'b0;
    end else if (inject_used) begin
      inject_latched <= 1'b1;
    end else if (!err_inject_q) begin
      inject_latched <= 1'b0;
    end
  end

  // pending table
  slice_pending_table u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open_a_valid(open_a_valid),
    .open_a_entry(open_a_entry),
    .open_a_kind(open_a_kind),
    .open_a_line(open_a_line),
    .open_a_has_way(open_a_has_way),
    .open_a_way(open_a_way),
    .open_a_info(open_a_info),
    .open_a_unsent(open_a_unsent),
    .open_b_valid(open_b_valid),
    .open_b_entry(open_b_entry),
    .open_b_line(open_b_line),
    .taint_valid(taint_valid),
    .taint_entry(taint_entry),
    .sent_valid(sent_valid),
    .sent_select(unsent_pick),
    .sdone_valid(sdone_valid_q),
    .sdone_entry(sdone_entry_q),
    .idone_valid(idone_valid_q),
    .idone_entry(idone_entry_q),
    .update_close(close_a_valid),
    .update_entry(close_a_entry),
    .cam_line(b_line),
    .cam_match(pt_cam),
    .open(pt_open),
    .miss(pt_miss),
    .forward(pt_forward),
    .done(pt_done),
    .unsent(pt_unsent),
    .has_way(pt_has_way),
    .tainted(pt_tainted),
    .way(pt_way),
    .line(pt_line),
    .info(pt_info)
  );

  // filter snoops that wait in their entries, sent in read-slot cycles
  logic [PT_DEPTH-1:0] unsent_pick;
  logic [PT_IDX_W-1:0] unsent_index;
  logic unsent_found;
  logic [PT_DEPTH-1:0][SLINE_W:0] unsent_fields;
  logic [SLINE_W:0] unsent_message;
  logic snp_send;
  logic [SFSN_W-1:0] snp_message;

  slice_first_one #(.N(PT_DEPTH)) u_unsent (
    .request(pt_open & pt_miss & pt_unsent),
    .grant(unsent_pick),
    .index(unsent_index),
    .found(unsent_found)
  );

  always_comb begin
    for (int e = 0; e < PT_DEPTH; e++) begin
      unsent_fields[e] = {pt_info[e][INFO_WRITE], pt_line[e]};
    end
  end

  slice_onehot_mux #(.N(PT_DEPTH), .W(SLINE_W + 1)) u_unsent_mux (
    .select(unsent_pick),
    .data(unsent_fields),
    .out(unsent_message)
  );

  assign sent_valid = phase_r && unsent_found && snp_room;
  assign sent_entry = ENTRY_W'(unsent_index);
  assign snp_send = dec_snp_send || sent_valid;
  assign snp_message = dec_snp_send ? dec_snp_data : {unsent_message[SLINE_W], sent_entry, unsent_message[SLINE_W-1:0]};

  slice_credit u_snp_credit (
    .clk(clk),
    .rst_n(rst_n),
    .give(snp_credit_q),
    .take(snp_send),
    .available(snp_room)
  );

  // answers
  logic ans_head_valid;
  logic [SSNP_W-1:0] ans_head;
  logic ans_send;
  logic ans_available;

  slice_out_fifo #(.DEPTH(OUT_DEPTH), .WIDTH(SSNP_W)) u_ans_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(ans_push),
    .push_data(ans_push_data),
    .pop(ans_send),
    .head(ans_head),
    .not_empty(ans_head_valid),
    .count(ans_count)
  );

  slice_credit u_ans_credit (
    .clk(clk),
    .rst_n(rst_n),
    .give(ans_credit_q),
    .take(ans_send),
    .available(ans_available)
  );

  assign ans_send = ans_head_valid && ans_available;

  // completions from hits and from presence updates
  logic cpl_head_valid;
  logic [SCPL_W-1:0] cpl_head;
  logic cpl_send;
  logic cpl_available;

  slice_out_fifo #(.DEPTH(CPL_DEPTH), .WIDTH(SCPL_W)) u_cpl_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dec_cpl_push || u_cpl_push),
    .push_data(dec_cpl_push ? dec_cpl_data : u_cpl_data),
    .pop(cpl_send),
    .head(cpl_head),
    .not_empty(cpl_head_valid),
    .count(cpl_count)
  );

  slice_credit #(
    .INIT(TOP_CPL_FIFO_DEPTH)
  ) u_cpl_credit (
    .clk(clk),
    .rst_n(rst_n),
    .give(cpl_credit_q),
    .take(cpl_send),
    .available(cpl_available)
  );

  assign cpl_send = cpl_head_valid && cpl_available;

  // room reserved at issue for the lookup's answer or completion
  logic req_decided;
  logic snp_decided;

  assign req_decided = ret_valid && !ret_snoop;
  assign snp_decided = ret_valid && ret_snoop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_reserved <= '0;
      ans_reserved <= '0;
    end else begin
      cpl_reserved <= cpl_reserved + CPL_COUNT_W'(req_grant) + CPL_COUNT_W'(u_start) - CPL_COUNT_W'(req_decided) - CPL_COUNT_W'(u_release);
      ans_reserved <= ans_reserved + OUT_COUNT_W'(snp_grant) - OUT_COUNT_W'(snp_decided);
    end
  end

  assign cpl_room = ({1'b0, cpl_count} + {1'b0, cpl_reserved}) < (CPL_COUNT_W + 1)'(CPL_DEPTH);
  assign cpl_room_two = ({1'b0, cpl_count} + {1'b0, cpl_reserved}) < (CPL_COUNT_W + 1)'(CPL_DEPTH - 1);
  assign update_waiting = |(pt_open & pt_miss & pt_done);
  assign ans_room = ({1'b0, ans_count} + {1'b0, ans_reserved}) < (OUT_COUNT_W + 1)'(OUT_DEPTH);

  // back-invalidates in decision order
  logic binv_head_valid;
  logic [ENTRY_W-1:0] binv_head;
  logic binv_send;
  logic binv_available;
  logic [PT_DEPTH-1:0] binv_select;
  logic [PT_DEPTH-1:0][SLINE_W+SNOOP_ID_W:0] binv_fields;
  logic [SLINE_W+SNOOP_ID_W:0] binv_message;

  slice_out_fifo #(.DEPTH(PT_DEPTH), .WIDTH(ENTRY_W), .GATED(1'b0)) u_binv_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(binv_push),
    .push_data(binv_entry),
    .pop(binv_send),
    .head(binv_head),
    .not_empty(binv_head_valid),
    .count()
  );

  slice_credit u_binv_credit (
    .clk(clk),
    .rst_n(rst_n),
    .give(binv_credit_q),
    .take(binv_send),
    .available(binv_available)
  );

  // a back-invalidate leaves only once every completion pushed before it reached the head has been
  // taken by its root port, so the I/O cache sees a fill's completion ahead of a later back-invalidate
  localparam int CPL_OUT_W = $clog2(CPL_DEPTH + TOP_CPL_FIFO_DEPTH + 1);

  logic [CPL_OUT_W-1:0] cpl_out;
  logic [CPL_OUT_W-1:0] cpl_out_next;
  logic [CPL_OUT_W-1:0] binv_wait;

  assign cpl_out_next = cpl_out + CPL_OUT_W'(dec_cpl_push || u_cpl_push) - CPL_OUT_W'(cpl_credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_out <= '0;
      binv_wait <= '0;
    end else begin
      cpl_out <= cpl_out_next;
      if (binv_send || (binv_push && !binv_head_valid)) begin
        binv_wait <= cpl_out_next;
      end else if (cpl_credit_q && binv_wait != '0) begin
        binv_wait <= binv_wait - 1'b1;
      end
    end
  end

  assign binv_send = binv_head_valid && binv_available && (binv_wait == '0);

  always_comb begin
    for (int e = 0; e < PT_DEPTH; e++) begin
      binv_select[e] = (binv_head == ENTRY_W'(e));
      binv_fields[e] = {pt_forward[e] ? pt_info[e][SNOOP_ID_W-1:0] : {SNOOP_ID_W{1'b0}}, pt_forward[e], pt_line[e]};
    end
  end

  slice_onehot_mux #(.N(PT_DEPTH), .W(SLINE_W + SNOOP_ID_W + 1)) u_binv_mux (
    .select(binv_select),
    .data(binv_fields),
    .out(binv_message)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      ans_valid <= 1'b0;
      binv_valid <= 1'b0;
      cpl_valid <= 1'b0;
      req_credit <= 1'b0;
      fsnp_credit <= 1'b0;
      err_inject_used <= 1'b0;
      init_done <= 1'b0;
      perr_valid <= 1'b0;
    end else begin
      snp_valid <= snp_send;
      ans_valid <= ans_send;
      binv_valid <= binv_send;
      cpl_valid <= cpl_send;
      req_credit <= req_leave;
      fsnp_credit <= snp_leave;
      err_inject_used <= inject_used;
      init_done <= !init_active;
      perr_valid <= dec_perr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_send) begin
      snp_data <= snp_message;
    end
    if (ans_send) begin
      ans_data <= ans_head;
    end
    if (binv_send) begin
      binv_data <= {binv_message[SLINE_W+SNOOP_ID_W:SLINE_W+1], binv_message[SLINE_W], binv_head, binv_message[SLINE_W-1:0]};
    end
    if (cpl_send) begin
      cpl_data <= cpl_head;
    end
    if (dec_perr_valid) begin
      perr_set <= dec_perr_set;
      perr_way <= dec_perr_way;
    end
  end

endmodule
