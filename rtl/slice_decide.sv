module slice_decide
  import sf_pkg::*;
#(
  parameter int INFO_W = SREQ_W - SLINE_W,
  parameter int SLOT_W = $clog2(SLICE_REQ_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // 1 in a write-slot cycle, the lookup's decision cycle
  input  logic                              phase_w,

  // lookup
  input  logic                              s6_valid,
  input  logic                              s6_snoop,
  input  logic [SLOT_W-1:0]                 s6_slot,
  input  logic [SLINE_W-1:0]                s6_line,
  input  logic [INFO_W-1:0]                 s6_info,

  // compare results
  input  logic [WAYS-1:0]                   r_sel_dec,
  input  logic [WAYS-1:0]                   r_sel_update,
  input  logic [WAY_BITS-1:0]               r_u_value,
  input  logic [LWORD_W-1:0]                r_lru,
  input  logic                              r_hit,
  input  logic [WAY_W-1:0]                  r_hit_way,
  input  logic                              r_hit_pending,
  input  logic                              r_bad,
  input  logic [WAY_W-1:0]                  r_bad_way,
  input  logic                              r_invalid_ok,
  input  logic [WAY_W-1:0]                  r_invalid_way,
  input  logic                              r_tree_ok,
  input  logic [WAY_W-1:0]                  r_tree_way,
  input  logic                              r_valid_ok,
  input  logic [WAY_W-1:0]                  r_valid_way,
  input  logic                              r_usable,
  input  logic [PT_DEPTH-1:0]               r_pt_match,
  input  logic [ENTRY_W-1:0]                r_free_low,
  input  logic [ENTRY_W-1:0]                r_free_high,
  input  logic                              r_free_forward,
  input  logic                              r_free_miss,
  input  logic                              r_free_victim,
  input  logic [WAYS-1:0][WAY_BITS-1:0]     s4_way,

  // live pending table, with this cycle's corrections already in it
  input  logic [PT_DEPTH-1:0]               pt_open,
  input  logic [PT_DEPTH-1:0]               pt_miss,
  input  logic [PT_DEPTH-1:0]               pt_done,

  input  logic                              alloc_enable,
  input  logic                              inject_armed,
  input  logic                              snp_room,

  // write record, also the bypass source of the next lookup
  output logic                              dec_pwe,
  output logic [1:0]                        dec_macro,
  output logic [WAYS-1:0]                   dec_mask,
  output logic [TAG_W+1:0]                  dec_value,
  output logic                              dec_good,
  output logic [SET_W-1:0]                  dec_set,
  output logic [PWORD_W-1:0]                dec_word,
  output logic                              dec_lwe,
  output logic [SET_W-3:0]                  dec_laddr,
  output logic [LWORD_W-1:0]                dec_lword,

  // outcome for the queue
  output logic                              ret_valid,
  output logic                              ret_snoop,
  output logic [SLOT_W-1:0]                 ret_slot,
  output logic [1:0]                        ret_action,
  output logic [ENTRY_W-1:0]                ret_entry,

  // pending entries
  output logic                              open_a_valid,
  output logic [ENTRY_W-1:0]                open_a_entry,
  output logic [1:0]                        open_a_kind,
  output logic [SLINE_W-1:0]                open_a_line,
  output logic                              open_a_has_way,
  output logic [WAY_W-1:0]                  open_a_way,
  output logic [INFO_W-1:0]                 open_a_info,
  output logic                              open_a_unsent,
  output logic                              open_b_valid,
  output logic [ENTRY_W-1:0]                open_b_entry,
  output logic [SLINE_W-1:0]                open_b_line,

  // miss entry of the line that a forward opens beside
  output logic                              taint_valid,
  output logic [ENTRY_W-1:0]                taint_entry,

  // messages
  output logic                              binv_push,
  output logic [ENTRY_W-1:0]                binv_entry,
  output logic                              snp_send,
  output logic [SFSN_W-1:0]                 snp_data,
  output logic                              ans_push,
  output logic [SSNP_W-1:0]                 ans_data,
  output logic                              cpl_push,
  output logic [SCPL_W-1:0]                 cpl_data,
  output logic                              perr_valid,
  output logic [SET_W-1:0]                  perr_set,
  output logic [WAY_W-1:0]                  perr_way,
  output logic                              inject_used
);

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd2;
  localparam logic [1:0] ACT_LEAVE = 2'd0;
  localparam logic [1:0] ACT_WAIT_ENTRY = 2'd1;
  localparam logic [1:0] ACT_WAIT_ANY = 2'd2;
  localparam int PT_IDX_W = $clog2(PT_DEPTH);
  localparam int INFO_PORT = SREQ_PORT_LSB - SLINE_W;
  localparam int INFO_STREAM = SREQ_STREAM_LSB - SLINE_W;
  localparam int INFO_WRITE = SREQ_WRITE_BIT - SLINE_W;

  logic step;
  logic [SET_W-1:0] set;
  logic [TAG_W-1:0] tag;
  logic [PT_DEPTH-1:0] live;
  logic [PT_DEPTH-1:0] live_done_miss;
  logic [PT_IDX_W-1:0] live_index;
  logic [PT_IDX_W-1:0] done_index;
  logic [PT_DEPTH-1:0] live_miss;
  logic [PT_IDX_W-1:0] miss_index;
  logic live_any;
  logic done_any;
  logic miss_any;
  logic other_any;

  // outcomes
  logic req_wait_entry;
  logic req_hit;
  logic req_wait_any;
  logic req_no_way;
  logic req_alloc;
  logic snp_needs_entry;
  logic snp_wait_entry;
  logic snp_answer;
  logic snp_forward;
  logic snp_invalidate;
  logic snp_wait_any;
  logic need_victim;
  logic [WAY_W-1:0] victim_way;
  logic can_alloc;
  logic miss_open;
  logic write_way;
  logic [WAY_W-1:0] target_way;
  logic [WAY_W-1:0] partner_way;
  logic [WAY_BITS-1:0] partner_value;
  logic [TAG_W-1:0] victim_tag;
  logic [WAY_BITS-1:0] new_value;
  logic new_good;
  logic touch;
  logic [WAY_W-1:0] touch_way;
  logic [LRU_BITS-1:0] tree;
  logic [LRU_BITS-1:0] new_tree;
  logic [LWORD_W-1:0] new_lword;
  logic [PWORD_W-1:0] new_word;
  logic [WAYS-1:0] new_mask;
  logic [WAY_BITS-1:0] dec_full;

  assign step = phase_w && s6_valid;
  assign set = s6_line[SET_W-1:0];
  assign tag = s6_line[SLINE_W-1:SET_W];

  // pending table match, corrected with the live state
  assign live = r_pt_match & pt_open;
  assign live_miss = live & pt_miss;
  assign live_done_miss = live_miss & pt_done;
  assign miss_any = |live_miss;
  assign other_any = |(live & ~pt_miss);

  slice_first_one #(.N(PT_DEPTH)) u_live (
    .request(live),
    .grant(),
    .index(live_index),
    .found(live_any)
  );

  slice_first_one #(.N(PT_DEPTH)) u_done (
    .request(live_done_miss),
    .grant(),
    .index(done_index),
    .found(done_any)
  );

  // a line has at most one miss entry, so its index is the or of the matches
  always_comb begin
    miss_index = '0;
    for (int e = 0; e < PT_DEPTH; e++) begin
      if (live_miss[e]) begin
        miss_index = miss_index | PT_IDX_W'(e);
      end
    end
  end

  // requests
  assign can_alloc = alloc_enable && r_usable && (r_invalid_ok || r_tree_ok || r_valid_ok);
  assign need_victim = !r_invalid_ok;
  assign victim_way = r_invalid_ok ? r_invalid_way : (r_tree_ok ? r_tree_way : r_valid_way);

  assign req_wait_entry = live_any;
  assign req_hit = !live_any && r_hit;
  assign req_no_way = !live_any && !r_hit && !r_hit_pending && !(alloc_enable && r_usable) && r_free_miss;
  assign req_alloc = !live_any && !r_hit && !r_hit_pending && can_alloc && (need_victim ? r_free_victim : r_free_miss);
  assign req_wait_any = !req_wait_entry && !req_hit && !req_no_way && !req_alloc;

  // fabric snoops: a hit, a victim or forward of the line, or a bad way forwards ahead of any miss entry
  assign snp_needs_entry = r_hit || other_any || r_bad;
  assign snp_forward = snp_needs_entry && r_free_forward;
  assign snp_invalidate = snp_forward && r_hit;
  assign snp_wait_entry = !snp_needs_entry && done_any;
  assign snp_answer = !snp_needs_entry && !done_any;
  assign snp_wait_any = snp_needs_entry && !r_free_forward;

  // presence write: new pending way, or an invalidated way
  assign write_way = s6_snoop ? snp_invalidate : req_alloc;
  assign target_way = s6_snoop ? r_hit_way : victim_way;
  assign partner_way = target_way ^ WAY_W'(1);
  assign partner_value = r_sel_dec[partner_way] ? dec_full : (r_sel_update[partner_way] ? r_u_value : s4_way[partner_way]);
  assign victim_tag = r_sel_dec[victim_way] ? dec_value[TAG_W-1:0] : (r_sel_update[victim_way] ? r_u_value[TAG_W-1:0] : s4_way[victim_way][TAG_W-1:0]);
  assign new_good = !(!s6_snoop && req_alloc && inject_armed);
  assign new_value = s6_snoop ? '0 : {^{tag, WAY_PENDING} ^ !new_good, WAY_PENDING, tag};
  assign new_word = target_way[0] ? {new_value, partner_value} : {partner_value, new_value};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_mask[w] = (target_way == WAY_W'(w));
    end
  end

  // tree pseudo-lru touch
  assign touch = !s6_snoop && (req_hit || req_alloc);
  assign touch_way = req_hit ? r_hit_way : victim_way;
  assign tree = r_lru[set[1:0]*LRU_BITS +: LRU_BITS];

  always_comb begin
    new_tree = tree;
    new_tree[0] = ~touch_way[2];
    new_tree[1 + touch_way[2]] = ~touch_way[1];
    new_tree[3 + touch_way[2:1]] = ~touch_way[0];
    // constant selects, because a variable part-select on the left comes back from synthesis as a
    // select of the 7-bit tree at a negative offset, which the simulator returns as all zeros
    new_lword = r_lru;
    for (int k = 0; k < LWORD_W / LRU_BITS; k++) begin
      if (set[1:0] == 2'(k)) begin
        new_lword[k*LRU_BITS +: LRU_BITS] = new_tree;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_pwe <= 1'b0;
      dec_lwe <= 1'b0;
    end else if (phase_w) begin
      dec_pwe <= step && write_way;
      dec_lwe <= step && touch;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      dec_macro <= target_way[WAY_W-1:1];
      dec_mask <= new_mask;
      dec_full <= new_value;
      dec_good <= new_good;
      dec_set <= set;
      dec_word <= new_word;
      dec_laddr <= set[SET_W-1:2];
      dec_lword <= new_lword;
    end
  end

  assign dec_value = dec_full[TAG_W+1:0];

  // queue outcome
  assign ret_valid = step;
  assign ret_snoop = s6_snoop;
  assign ret_slot = s6_slot;

  always_comb begin
    ret_action = ACT_LEAVE;
    ret_entry = '0;
    if (s6_snoop) begin
      if (snp_wait_entry) begin
        ret_action = ACT_WAIT_ENTRY;
        ret_entry = ENTRY_W'(done_index);
      end else if (snp_wait_any) begin
        ret_action = ACT_WAIT_ANY;
      end
    end else begin
      if (req_wait_entry) begin
        ret_action = ACT_WAIT_ENTRY;
        ret_entry = ENTRY_W'(live_index);
      end else if (req_wait_any) begin
        ret_action = ACT_WAIT_ANY;
      end
    end
  end

  // entries: a miss or forward in the low free entry, a victim in the high one
  assign miss_open = !s6_snoop && (req_alloc || req_no_way);
  assign open_a_valid = step && (miss_open || (s6_snoop && snp_forward));
  assign open_a_entry = r_free_low;
  assign open_a_kind = s6_snoop ? KIND_FORWARD : KIND_MISS;
  assign open_a_line = s6_line;
  assign open_a_has_way = !s6_snoop && req_alloc;
  assign open_a_way = victim_way;
  assign open_a_info = s6_snoop ? INFO_W'(s6_info[SNOOP_ID_W-1:0]) : s6_info;
  assign open_a_unsent = !snp_room;

  assign open_b_valid = step && !s6_snoop && req_alloc && need_victim;
  assign open_b_entry = r_free_high;
  assign open_b_line = {victim_tag, set};

  // the miss entry then completes with result 2 and leaves its way invalid, because the forward's
  // back-invalidate can reach the i/o cache before or after the fill
  assign taint_valid = step && s6_snoop && snp_forward && miss_any;
  assign taint_entry = ENTRY_W'(miss_index);

  // messages
  assign binv_push = open_b_valid || (step && s6_snoop && snp_forward);
  assign binv_entry = s6_snoop ? r_free_low : r_free_high;

  assign snp_send = step && miss_open && snp_room;
  assign snp_data = {s6_info[INFO_WRITE], r_free_low, s6_line};

  assign ans_push = step && s6_snoop && snp_answer;
  assign ans_data = {s6_info[SNOOP_ID_W-1:0], s6_line};

  assign cpl_push = step && !s6_snoop && req_hit;
  assign cpl_data = {set, s6_info[INFO_PORT +: PORT_W], s6_info[INFO_WRITE], s6_info[INFO_STREAM +: STREAM_W], RESULT_HELD, s6_info[RTAG_W-1:0]};

  assign perr_valid = step && r_bad;
  assign perr_set = set;
  assign perr_way = r_bad_way;
  assign inject_used = step && !s6_snoop && req_alloc && inject_armed;

endmodule
