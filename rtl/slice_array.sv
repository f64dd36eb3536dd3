module slice_array
  import sf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // initialization sweep
  input  logic                               init_active,
  input  logic [SET_W-1:0]                   init_set,

  // 1 in the cycle before a read slot
  input  logic                               phase_w,

  // lookup read
  input  logic                               rd_valid,
  input  logic [SET_W-1:0]                   rd_set,

  // writes and the update read for the next write slot
  input  logic                               pw_valid,
  input  logic [1:0]                         pw_macro,
  input  logic [SET_W-1:0]                   pw_set,
  input  logic [PWORD_W-1:0]                 pw_word,
  input  logic                               lw_valid,
  input  logic [SET_W-3:0]                   lw_addr,
  input  logic [LWORD_W-1:0]                 lw_word,
  input  logic                               uw_valid,
  input  logic [1:0]                         uw_macro,
  input  logic [SET_W-1:0]                   uw_set,
  input  logic [PWORD_W-1:0]                 uw_word,
  input  logic                               ur_valid,
  input  logic [1:0]                         ur_macro,
  input  logic [SET_W-1:0]                   ur_set,

  // read data register of the lookup
  input  logic                               s4_step,
  input  logic [SET_W-1:0]                   s4_set,
  output logic [WAYS-1:0][WAY_BITS-1:0]      s4_way,
  output logic [WAYS-1:0]                    s4_good,
  output logic [LWORD_W-1:0]                 s4_lru,

  // raw read data for the update
  output logic [PMACROS-1:0][PWORD_W-1:0]    rdata
);

  logic [PMACROS-1:0] pin_ce;
  logic [PMACROS-1:0] pin_we;
  logic [PMACROS-1:0][SET_W-1:0] pin_addr;
  logic [PMACROS-1:0][PWORD_W-1:0] pin_wdata;
  logic [PMACROS-1:0] pin_update;
  logic pin_zero;
  logic [PWORD_W-1:0] update_word;
  logic lru_ce;
  logic lru_we;
  logic [SET_W-3:0] lru_addr;
  logic [LWORD_W-1:0] lru_wdata;
  logic [LWORD_W-1:0] lru_rdata;
  logic [PMACROS-1:0][PWORD_W-1:0] merged;
  logic [LWORD_W-1:0] lru_merged;
  logic [WAYS-1:0][WAY_BITS-1:0] way_d;
  logic [WAYS-1:0] good_d;

  // macro pins, all from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= '0;
      pin_we <= '0;
      lru_ce <= 1'b0;
      lru_we <= 1'b0;
    end else if (init_active) begin
      pin_ce <= '1;
      pin_we <= '1;
      lru_ce <= 1'b1;
      lru_we <= 1'b1;
    end else if (phase_w) begin
      pin_ce <= {PMACROS{rd_valid}};
      pin_we <= '0;
      lru_ce <= rd_valid;
      lru_we <= 1'b0;
    end else begin
      for (int m = 0; m < PMACROS; m++) begin
        pin_ce[m] <= (pw_valid && (pw_macro == 2'(m))) || (uw_valid && (uw_macro == 2'(m))) || (ur_valid && (ur_macro == 2'(m)));
        pin_we[m] <= (pw_valid && (pw_macro == 2'(m))) || (uw_valid && (uw_macro == 2'(m)));
      end
      lru_ce <= lw_valid;
      lru_we <= lw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      pin_addr <= {PMACROS{init_set}};
      pin_update <= '0;
      pin_zero <= 1'b1;
      lru_addr <= init_set[SET_W-3:0];
    end else if (phase_w) begin
      pin_addr <= {PMACROS{rd_set}};
      lru_addr <= rd_set[SET_W-1:2];
      pin_zero <= 1'b0;
    end else begin
      for (int m = 0; m < PMACROS; m++) begin
        pin_update[m] <= !(pw_valid && (pw_macro == 2'(m)));
        if (pw_valid && (pw_macro == 2'(m))) begin
          pin_addr[m] <= pw_set;
        end else if (uw_valid && (uw_macro == 2'(m))) begin
          pin_addr[m] <= uw_set;
        end else begin
          pin_addr[m] <= ur_set;
        end
      end
      lru_addr <= lw_addr;
      pin_zero <= 1'b0;
    end
  end

  // write data: the decision's words are held through the write slot
  slice_gated_reg #(.W(PWORD_W)) u_update_word (
    .clk(clk),
    .scan_en(scan_en),
    .enable(uw_valid && !phase_w),
    .d(uw_word),
    .q(update_word)
  );

  for (genvar m = 0; m < PMACROS; m++) begin : g_wdata
    assign pin_wdata[m] = pin_zero ? '0 : (pin_update[m] ? update_word : pw_word);
  end

  assign lru_wdata = pin_zero ? '0 : lw_word;

  // macros
  for (genvar m = 0; m < PMACROS; m++) begin : g_presence
    presence_ram u_presence (
      .clk(clk),
      .enable(pin_ce[m]),
      .write(pin_we[m]),
      .addr(pin_addr[m]),
      .wdata(pin_wdata[m]),
      .rdata(rdata[m])
    );
  end

  lru_ram u_lru (
    .clk(clk),
    .enable(lru_ce),
    .write(lru_we),
    .addr(lru_addr),
    .wdata(lru_wdata),
    .rdata(lru_rdata)
  );

  // a word written in this write slot was not seen by the lookup's read
  for (genvar m = 0; m < PMACROS; m++) begin : g_merge
    assign merged[m] = (pin_we[m] && (pin_addr[m] == s4_set)) ? pin_wdata[m] : rdata[m];
    assign way_d[2*m] = merged[m][WAY_BITS-1:0];
    assign way_d[2*m+1] = merged[m][PWORD_W-1:WAY_BITS];
  end

  assign lru_merged = (lru_we && (lru_addr == s4_set[SET_W-1:2])) ? lru_wdata : lru_rdata;

  // even parity over tag and state
  for (genvar w = 0; w < WAYS; w++) begin : g_parity
    assign good_d[w] = ~^way_d[w];
  end

  slice_gated_reg #(.W(WAYS*WAY_BITS + WAYS + LWORD_W)) u_s4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s4_step),
    .d({way_d, good_d, lru_merged}),
    .q({s4_way, s4_good, s4_lru})
  );

endmodule
