module slice_compare
  import sf_pkg::*;
#(
  parameter int RESERVE = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // read data stage: set matches against the newest writes
  input  logic                              s4_step,
  input  logic [SET_W-1:0]                  s4_set,
  input  logic                              s6_valid,
  input  logic [SET_W-1:0]                  s6_set,
  input  logic                              u_valid,
  input  logic                              u_has_way,
  input  logic [SET_W-1:0]                  u_set,

  // compare stage
  input  logic                              s5_step,
  input  logic [TAG_W-1:0]                  s5_tag,
  input  logic [WAYS-1:0][WAY_BITS-1:0]     s4_way,
  input  logic [WAYS-1:0]                   s4_good,
  input  logic [LWORD_W-1:0]                s4_lru,
  input  logic                              dec_pwe,
  input  logic [WAYS-1:0]                   dec_mask,
  input  logic [TAG_W+1:0]                  dec_value,
  input  logic                              dec_good,
  input  logic                              dec_lwe,
  input  logic [LWORD_W-1:0]                dec_lword,
  input  logic                              u_effective,
  input  logic [WAYS-1:0]                   u_mask,
  input  logic [WAY_BITS-1:0]               u_value,
  input  logic [WAYS-1:0]                   way_disable,
  input  logic [PT_DEPTH-1:0]               pt_match,
  input  logic [PT_DEPTH-1:0]               pt_open,

  // registered results for the decision stage
  output logic [WAYS-1:0]                   r_sel_dec,
  output logic [WAYS-1:0]                   r_sel_update,
  output logic [WAY_BITS-1:0]               r_u_value,
  output logic [LWORD_W-1:0]                r_lru,
  output logic                              r_hit,
  output logic [WAY_W-1:0]                  r_hit_way,
  output logic                              r_hit_pending,
  output logic                              r_bad,
  output logic [WAY_W-1:0]                  r_bad_way,
  output logic                              r_invalid_ok,
  output logic [WAY_W-1:0]                  r_invalid_way,
  output logic                              r_tree_ok,
  output logic [WAY_W-1:0]                  r_tree_way,
  output logic                              r_valid_ok,
  output logic [WAY_W-1:0]                  r_valid_way,
  output logic                              r_usable,
  output logic [PT_DEPTH-1:0]               r_pt_match,
  output logic [ENTRY_W-1:0]                r_free_low,
  output logic [ENTRY_W-1:0]                r_free_high,
  output logic                              r_free_forward,
  output logic                              r_free_miss,
  output logic                              r_free_victim
);

  localparam int PT_IDX_W = $clog2(PT_DEPTH);
  localparam int PT_COUNT_W = $clog2(PT_DEPTH + 1);

  logic match_dec;
  logic match_dec_lru;
  logic match_update;
  logic [1:0] set_low;
  logic [TAG_W-1:0] tag;
  logic [WAYS-1:0] sel_dec;
  logic [WAYS-1:0] sel_update;
  logic [WAYS-1:0] tag_pre;
  logic tag_dec;
  logic tag_update;
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0][1:0] state;
  logic [WAYS-1:0] good;
  logic [WAYS-1:0] enabled;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] pending;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] hit_pending;
  logic [WAYS-1:0] bad;
  logic [WAYS-1:0] invalid_ok;
  logic [WAYS-1:0] valid_ok;
  logic [LWORD_W-1:0] lru_word;
  logic [LRU_BITS-1:0] tree;
  logic [WAY_W-1:0] tree_way;
  logic [WAY_W-1:0] hit_way;
  logic [WAY_W-1:0] bad_way;
  logic [WAY_W-1:0] invalid_way;
  logic [WAY_W-1:0] valid_way;
  logic bad_any;
  logic invalid_any;
  logic valid_any;
  logic [PT_DEPTH-1:0] pt_free;
  logic [PT_DEPTH-1:0] pt_free_reversed;
  logic [PT_IDX_W-1:0] free_low;
  logic [PT_IDX_W-1:0] free_high_reversed;
  logic [PT_COUNT_W-1:0] free_count;

  // set matches, one cycle ahead of the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_dec <= 1'b0;
      match_dec_lru <= 1'b0;
      match_update <= 1'b0;
    end else if (s4_step) begin
      match_dec <= s6_valid && (s6_set == s4_set);
      match_dec_lru <= s6_valid && (s6_set[SET_W-1:2] == s4_set[SET_W-1:2]);
      match_update <= u_valid && u_has_way && (u_set == s4_set);
    end
  end

  // own copy of the set's low bits, away from the table compare's load on the lookup line
  always_ff @(posedge clk) begin
    if (s4_step) begin
      set_low <= s4_set[1:0];
    end
  end

  assign tag = s5_tag;

  // same-set bypass: the previous decision, then the update in flight
  assign sel_dec = {WAYS{match_dec && dec_pwe}} & dec_mask;
  assign sel_update = {WAYS{match_update && u_effective}} & u_mask;

  assign tag_dec = (dec_value[TAG_W-1:0] == tag);
  assign tag_update = (u_value[TAG_W-1:0] == tag);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign tag_pre[w] = (s4_way[w][TAG_W-1:0] == tag);
    assign tag_match[w] = sel_dec[w] ? tag_dec : (sel_update[w] ? tag_update : tag_pre[w]);
    assign state[w] = sel_dec[w] ? dec_value[TAG_W+1:TAG_W] : (sel_update[w] ? u_value[TAG_W+1:TAG_W] : s4_way[w][TAG_W+1:TAG_W]);
    assign good[w] = sel_dec[w] ? dec_good : (sel_update[w] | s4_good[w]);
    assign enabled[w] = ~way_disable[w];
    assign valid[w] = (state[w] == WAY_VALID);
    assign pending[w] = (state[w] == WAY_PENDING);
    assign hit[w] = tag_match[w] && valid[w] && good[w];
    assign hit_pending[w] = tag_match[w] && pending[w] && good[w];
    assign bad[w] = ~good[w];
    assign invalid_ok[w] = enabled[w] && good[w] && (state[w] == WAY_INVALID);
    assign valid_ok[w] = enabled[w] && good[w] && valid[w];
  end

  // hit and victim encoders
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        hit_way = hit_way | WAY_W'(w);
      end
    end
  end

  slice_first_one #(.N(WAYS)) u_bad_way (
    .request(bad),
    .grant(),
    .index(bad_way),
    .found(bad_any)
  );

  slice_first_one #(.N(WAYS)) u_invalid_way (
    .request(invalid_ok),
    .grant(),
    .index(invalid_way),
    .found(invalid_any)
  );

  slice_first_one #(.N(WAYS)) u_valid_way (
    .request(valid_ok),
    .grant(),
    .index(valid_way),
    .found(valid_any)
  );

  // tree pseudo-lru of this set
  assign lru_word = (match_dec_lru && dec_lwe) ? dec_lword : s4_lru;
  assign tree = lru_word[set_low*LRU_BITS +: LRU_BITS];
  assign tree_way[2] = tree[0];
  assign tree_way[1] = tree_way[2] ? tree[2] : tree[1];
  assign tree_way[0] = tree[{1'b0, tree_way[2:1]} + 3'd3];

  // free entries
  assign pt_free = ~pt_open;

  always_comb begin
    for (int e = 0; e < PT_DEPTH; e++) begin
      pt_free_reversed[e] = pt_free[PT_DEPTH-1-e];
    end
  end

  slice_first_one #(.N(PT_DEPTH)) u_free_low (
    .request(pt_free),
    .grant(),
    .index(free_low),
    .found()
  );

  slice_first_one #(.N(PT_DEPTH)) u_free_high (
    .request(pt_free_reversed),
    .grant(),
    .index(free_high_reversed),
    .found()
  );

  always_comb begin
    free_count = '0;
    for (int e = 0; e < PT_DEPTH; e++) begin
      free_count = free_count + PT_COUNT_W'(pt_free[e]);
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_hit <= 1'b0;
      r_hit_pending <= 1'b0;
      r_bad <= 1'b0;
      r_invalid_ok <= 1'b0;
      r_tree_ok <= 1'b0;
      r_valid_ok <= 1'b0;
      r_usable <= 1'b0;
      r_sel_dec <= '0;
      r_sel_update <= '0;
      r_free_forward <= 1'b0;
      r_free_miss <= 1'b0;
      r_free_victim <= 1'b0;
    end else if (s5_step) begin
      r_hit <= |hit;
      r_hit_pending <= |hit_pending;
      r_bad <= bad_any;
      r_invalid_ok <= invalid_any;
      r_tree_ok <= valid_ok[tree_way];
      r_valid_ok <= valid_any;
      r_usable <= |(enabled & good);
      r_sel_dec <= sel_dec;
      r_sel_update <= sel_update;
      r_free_forward <= (free_count >= PT_COUNT_W'(1));
      r_free_miss <= (free_count >= PT_COUNT_W'(1 + RESERVE));
      r_free_victim <= (free_count >= PT_COUNT_W'(2 + RESERVE));
    end
  end

  slice_gated_reg #(.W(WAY_BITS + LWORD_W + 5*WAY_W + PT_DEPTH + 2*ENTRY_W)) u_result (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s5_step),
    .d({u_value, lru_word, hit_way, bad_way, invalid_way, tree_way, valid_way, pt_match, ENTRY_W'(free_low), ENTRY_W'(PT_DEPTH - 1) - ENTRY_W'(free_high_reversed)}),
    .q({r_u_value, r_lru, r_hit_way, r_bad_way, r_invalid_way, r_tree_way, r_valid_way, r_pt_match, r_free_low, r_free_high})
  );


endmodule
