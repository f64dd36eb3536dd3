module slice_proof
  import sf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  input  logic                 req_valid,
  input  logic [SREQ_W-1:0]    req_data,
  input  logic                 fsnp_valid,
  input  logic [SSNP_W-1:0]    fsnp_data,
  input  logic                 sdone_valid,
  input  logic [ENTRY_W-1:0]   sdone_entry,
  input  logic                 idone_valid,
  input  logic [ENTRY_W-1:0]   idone_entry,
  input  logic                 snp_credit,
  input  logic                 ans_credit,
  input  logic                 binv_credit,
  input  logic                 cpl_credit,
  input  logic                 cfg_alloc_en,
  input  logic [WAYS-1:0]      cfg_way_disable,
  input  logic                 cfg_err_inject
);

  logic [SLICE_CHAINS-1:0] scan_out;
  logic req_credit;
  logic fsnp_credit;
  logic snp_valid;
  logic [SFSN_W-1:0] snp_data;
  logic ans_valid;
  logic [SSNP_W-1:0] ans_data;
  logic binv_valid;
  logic [SBINV_W-1:0] binv_data;
  logic cpl_valid;
  logic [SCPL_W-1:0] cpl_data;
  logic err_inject_used;
  logic init_done;
  logic perr_valid;
  logic [SET_W-1:0] perr_set;
  logic [WAY_W-1:0] perr_way;

  filter_slice dut (.*);

  // functional mode, judged from the first reset on
  logic reset_seen = 1'b0;
  logic [1:0] history = '0;
  logic [2:0] loaded_slot;

  always_ff @(posedge core_clk) begin
    if (!dut.rst_n) begin
      reset_seen <= 1'b1;
    end
    history <= {history[0], reset_seen};
    if (dut.phase_w) begin
      loaded_slot <= dut.a_slot;
    end
  end

`ifdef UNSENT_ENTRY
  // unsent flags as the unchanged pending table keeps them, from the copy's own opens, closes and picks
  logic [PT_DEPTH-1:0] unsent_kept;
  logic [PT_DEPTH-1:0] kept_request;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < PT_DEPTH; e++) begin
      if (!dut.rst_n) begin
        unsent_kept[e] <= 1'b0;
      end else if (dut.open_a_valid && dut.open_a_entry == ENTRY_W'(e)) begin
        unsent_kept[e] <= dut.open_a_unsent;
      end else if (dut.open_b_valid && dut.open_b_entry == ENTRY_W'(e)) begin
        unsent_kept[e] <= 1'b0;
      end else if ((dut.idone_valid_q && dut.idone_entry_q == ENTRY_W'(e) && dut.pt_open[e] && !dut.pt_miss[e]) ||
                   (dut.close_a_valid && dut.close_a_entry == ENTRY_W'(e))) begin
        unsent_kept[e] <= 1'b0;
      end else if (dut.sent_valid && dut.unsent_pick[e]) begin
        unsent_kept[e] <= 1'b0;
      end
    end
  end

  assign kept_request = dut.pt_open & dut.pt_miss & unsent_kept;
`endif

  always_comb begin
    assume (!scan_en);
    if (reset_seen && dut.rst_n) begin
`ifdef VICTIM_ENTRY
      // a victim needs four free entries, so the highest free one is 3 or above
      assert (!dut.r_free_victim || dut.r_free_high >= ENTRY_W'(3));
      assert (!(dut.open_b_valid && dut.open_b_entry == ENTRY_W'(1)));
`endif
`ifdef UNSENT_ENTRY
      // a miss needs three free entries and takes the lowest, so the last entry never holds one
      assert (!(dut.r_free_miss || dut.r_free_victim) || dut.r_free_low != ENTRY_W'(PT_DEPTH - 1));
      assert (!(dut.pt_open[PT_DEPTH-1] && dut.pt_miss[PT_DEPTH-1]));

      // the done update and the filter snoop pick see the unchanged flags
      assert ((dut.pt_open & dut.pt_miss & (dut.pt_unsent ^ unsent_kept)) == '0);
      assert (dut.unsent_pick == (kept_request & (~kept_request + 1'b1)));
`endif
`ifdef DECISION_SLOT
      // the decision returns the slot loaded two edges before, with one edge of hold between
      assert (!dut.init_active || (!dut.a_valid && !dut.b_valid));
      if (history[1]) assert (!(dut.phase_w && dut.b_valid) || dut.b_slot == loaded_slot);
`endif
    end
  end

endmodule
