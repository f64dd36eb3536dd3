module sf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sf_pkg::*;
  import sf_random_pkg::*;
  import sf_ref_pkg::*;

  // run selection
  string  test_name;
  int     grant_delay;
  int     seed;
  real    period_ns;
  real    reg_period_ns = 10.0;
  longint max_cycles;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // root ports
  logic              rc_req_valid[4];
  logic              rc_req_ready[4];
  logic [REQ_W-1:0]  rc_req_data[4];
  logic              rc_cpl_valid[4];
  logic [31:0]       rc_cpl_data[4];
  logic              rc_cpl_credit[4];

  // fabric
  logic                 fab_in_valid;
  logic                 fab_in_ready;
  logic [FAB_IN_W-1:0]  fab_in_data;
  logic                 fab_snp_valid;
  logic [FAB_OUT_W-1:0] fab_snp_data;
  logic                 fab_snp_credit;
  logic                 fab_snp_rsp_credit;
  logic                 fab_mem_valid;
  logic [FAB_OUT_W-1:0] fab_mem_data;
  logic                 fab_mem_credit;

  // I/O cache
  logic              ioc_binv_valid;
  logic              ioc_binv_ready;
  logic [BINV_W-1:0] ioc_binv_data;
  logic              ioc_done_valid;
  logic [DTAG_W-1:0] ioc_done_data;

  // register port
  logic                  reg_req;
  logic                  reg_ack;
  logic                  reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;

  // test
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  snoop_filter dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .rc0_req_valid      (rc_req_valid[0]),
    .rc0_req_ready      (rc_req_ready[0]),
    .rc0_req_data       (rc_req_data[0]),
    .rc0_cpl_valid      (rc_cpl_valid[0]),
    .rc0_cpl_data       (rc_cpl_data[0]),
    .rc0_cpl_credit     (rc_cpl_credit[0]),
    .rc1_req_valid      (rc_req_valid[1]),
    .rc1_req_ready      (rc_req_ready[1]),
    .rc1_req_data       (rc_req_data[1]),
    .rc1_cpl_valid      (rc_cpl_valid[1]),
    .rc1_cpl_data       (rc_cpl_data[1]),
    .rc1_cpl_credit     (rc_cpl_credit[1]),
    .rc2_req_valid      (rc_req_valid[2]),
    .rc2_req_ready      (rc_req_ready[2]),
    .rc2_req_data       (rc_req_data[2]),
    .rc2_cpl_valid      (rc_cpl_valid[2]),
    .rc2_cpl_data       (rc_cpl_data[2]),
    .rc2_cpl_credit     (rc_cpl_credit[2]),
    .rc3_req_valid      (rc_req_valid[3]),
    .rc3_req_ready      (rc_req_ready[3]),
    .rc3_req_data       (rc_req_data[3]),
    .rc3_cpl_valid      (rc_cpl_valid[3]),
    .rc3_cpl_data       (rc_cpl_data[3]),
    .rc3_cpl_credit     (rc_cpl_credit[3]),
    .fab_in_valid       (fab_in_valid),
    .fab_in_ready       (fab_in_ready),
    .fab_in_data        (fab_in_data),
    .fab_snp_valid      (fab_snp_valid),
    .fab_snp_data       (fab_snp_data),
    .fab_snp_credit     (fab_snp_credit),
    .fab_snp_rsp_credit (fab_snp_rsp_credit),
    .fab_mem_valid      (fab_mem_valid),
    .fab_mem_data       (fab_mem_data),
    .fab_mem_credit     (fab_mem_credit),
    .ioc_binv_valid     (ioc_binv_valid),
    .ioc_binv_ready     (ioc_binv_ready),
    .ioc_binv_data      (ioc_binv_data),
    .ioc_done_valid     (ioc_done_valid),
    .ioc_done_data      (ioc_done_data),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // neighbours
  rc_agent #(.PORT(0)) u_rc0 (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid(rc_req_valid[0]), .req_ready(rc_req_ready[0]), .req_data(rc_req_data[0]),
    .cpl_valid(rc_cpl_valid[0]), .cpl_data(rc_cpl_data[0]), .cpl_credit(rc_cpl_credit[0])
  );

  rc_agent #(.PORT(1)) u_rc1 (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid(rc_req_valid[1]), .req_ready(rc_req_ready[1]), .req_data(rc_req_data[1]),
    .cpl_valid(rc_cpl_valid[1]), .cpl_data(rc_cpl_data[1]), .cpl_credit(rc_cpl_credit[1])
  );

  rc_agent #(.PORT(2)) u_rc2 (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid(rc_req_valid[2]), .req_ready(rc_req_ready[2]), .req_data(rc_req_data[2]),
    .cpl_valid(rc_cpl_valid[2]), .cpl_data(rc_cpl_data[2]), .cpl_credit(rc_cpl_credit[2])
  );

  rc_agent #(.PORT(3)) u_rc3 (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid(rc_req_valid[3]), .req_ready(rc_req_ready[3]), .req_data(rc_req_data[3]),
    .cpl_valid(rc_cpl_valid[3]), .cpl_data(rc_cpl_data[3]), .cpl_credit(rc_cpl_credit[3])
  );

  fab_agent u_fab (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(fab_in_valid), .in_ready(fab_in_ready), .in_data(fab_in_data),
    .snp_valid(fab_snp_valid), .snp_data(fab_snp_data),
    .snp_credit(fab_snp_credit), .snp_rsp_credit(fab_snp_rsp_credit),
    .mem_valid(fab_mem_valid), .mem_data(fab_mem_data), .mem_credit(fab_mem_credit)
  );

  ioc_agent u_ioc (
    .clk(core_clk), .rst_n(core_rst_n),
    .binv_valid(ioc_binv_valid), .binv_ready(ioc_binv_ready), .binv_data(ioc_binv_data),
    .done_valid(ioc_done_valid), .done_data(ioc_done_data)
  );

  reg_driver u_reg (
    .clk(reg_clk), .req(reg_req), .ack(reg_ack), .write(reg_write),
    .addr(reg_addr), .wdata(reg_wdata), .rdata(reg_rdata)
  );

  sf_ref_model model;
  sf_random rng;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(0.37 + (phase_seed % 17) * 0.41);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // scoreboard state
  longint cycle;
  bit     core_reset_event;
  int     core_reset_edges;
  longint since_core_release;
  bit     core_open;
  realtime core_open_at;
  int     snp_credits;
  int     rsp_credits;
  int     mem_credits;
  int     cpl_credits[4];
  logic              binv_valid_last;
  logic              binv_ready_last;
  logic [BINV_W-1:0] binv_data_last;
  bit     completed[int];
  int     results[int];
  longint completed_at[int];
  longint ioc_done_at[int];

  typedef struct {
    longint            cycle;
    int                tag;
    logic [LINE_W-1:0] line;
    bit                forward;
    int                id;
  } binv_record_t;

  binv_record_t binv_log[$];

  // workload window
  longint window_start = -1;
  longint window_end = -1;
  longint window_lookups;
  longint window_misses;
  int window_accepted[5];
  int window_stalled[5];

  always @(negedge core_rst_n) core_reset_event = 1'b1;

  function automatic bit is_high(logic value);
    return value === 1'b1;
  endfunction

  function automatic void check_quiet(string phase);
    for (int p = 0; p < 4; p++) begin
      if (is_high(rc_req_ready[p])) model.error($sformatf("rc%0d_req_ready is 1 %s", p, phase));
      if (is_high(rc_cpl_valid[p])) model.error($sformatf("rc%0d_cpl_valid is 1 %s", p, phase));
    end
    if (is_high(fab_in_ready)) model.error($sformatf("fab_in_ready is 1 %s", phase));
    if (is_high(fab_snp_valid)) model.error($sformatf("fab_snp_valid is 1 %s", phase));
    if (is_high(fab_mem_valid)) model.error($sformatf("fab_mem_valid is 1 %s", phase));
    if (is_high(ioc_binv_valid)) model.error($sformatf("ioc_binv_valid is 1 %s", phase));
  endfunction

  // the ready outputs are 0 from the third edge, at which the logic behind them is held
  function automatic void check_closed();
    for (int p = 0; p < 4; p++)
      if (is_high(rc_req_ready[p]))
        model.error($sformatf("rc%0d_req_ready is 1 at the third edge after core_rst_n fell%s", p,
                              is_high(rc_req_valid[p]) ? ", and the request offered is taken" : ""));
    if (is_high(fab_in_ready))
      model.error($sformatf("fab_in_ready is 1 at the third edge after core_rst_n fell%s",
                            is_high(fab_in_valid) ? ", and the message offered is taken" : ""));
  endfunction

  function automatic void check_known();
    for (int p = 0; p < 4; p++)
      if ($isunknown({rc_req_ready[p], rc_cpl_valid[p]})) model.error($sformatf("rc%0d control output unknown", p));
    if ($isunknown({fab_in_ready, fab_snp_valid, fab_mem_valid, ioc_binv_valid}))
      model.error("fabric or I/O cache control output unknown");
  endfunction

  // credits taken by the filter; a pulse sampled at this edge can be used only later
  function automatic int take_credit(int counter, string channel);
    if (counter <= 0) begin
      model.error($sformatf("%s message sent without a credit", channel));
      return counter;
    end
    return counter - 1;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    model.now = cycle;

    if (core_reset_event) begin
      model.reset();
      snp_credits = 0;
      rsp_credits = 0;
      mem_credits = 0;
      for (int p = 0; p < 4; p++) cpl_credits[p] = 0;
      core_reset_event = 1'b0;
      core_reset_edges = 0;
      since_core_release = 0;
      binv_valid_last = 1'b0;
    end

    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      since_core_release = 0;
      core_open = 1'b0;
      if (core_reset_edges == 3) check_closed();
      if (core_reset_edges > 3) check_quiet("while core_rst_n is asserted");
    end else begin
      since_core_release++;
      core_reset_edges = 0;
      if (since_core_release <= longint'(INIT_CYCLES)) begin
        check_quiet($sformatf("%0d cycles after core_rst_n ended, during initialization", since_core_release));
      end else begin
        if (!core_open) core_open_at = $realtime;
        core_open = 1'b1;
        check_known();
        if (cpl_credits[0] > 0 && cpl_credits[1] > 0 && cpl_credits[2] > 0 && cpl_credits[3] > 0)
          model.open_cycles++;

        if (cycle >= window_start && cycle < window_end) begin
          for (int p = 0; p < 4; p++) begin
            if (is_high(rc_req_valid[p]) && is_high(rc_req_ready[p])) window_accepted[p]++;
            if (is_high(rc_req_valid[p]) && !is_high(rc_req_ready[p])) window_stalled[p]++;
          end
          if (is_high(fab_in_valid) && is_high(fab_in_ready)) window_accepted[4]++;
          if (is_high(fab_in_valid) && !is_high(fab_in_ready)) window_stalled[4]++;
        end

        // outputs, decided before this edge
        for (int p = 0; p < 4; p++)
          if (is_high(rc_cpl_valid[p])) begin
            cpl_credits[p] = take_credit(cpl_credits[p], $sformatf("rc%0d completion", p));
            model.completion_seen(p, rc_cpl_data[p]);
            completed[p * 16384 + int'(rc_cpl_data[p][13:0])] = 1'b1;
            results[p * 16384 + int'(rc_cpl_data[p][13:0])] = int'(rc_cpl_data[p][15:14]);
            completed_at[p * 16384 + int'(rc_cpl_data[p][13:0])] = cycle;
            if (cycle >= window_start && cycle < window_end && rc_cpl_data[p][15:14] == 2'd0) window_lookups++;
          end
        if (is_high(fab_mem_valid)) begin
          mem_credits = take_credit(mem_credits, "memory request");
          model.memory_seen(fab_mem_data);
        end
        if (is_high(ioc_binv_valid) && is_high(ioc_binv_ready)) begin
          model.binv_seen(ioc_binv_data);
          binv_log.push_back('{cycle: cycle, tag: int'(ioc_binv_data[48:40]), line: ioc_binv_data[LINE_W-1:0],
                               forward: ioc_binv_data[49], id: int'(ioc_binv_data[61:50])});
          if (binv_log.size() > 512) void'(binv_log.pop_front());
          if (cycle >= window_start && cycle < window_end && ioc_binv_data[49]) window_lookups++;
        end
        if (is_high(binv_valid_last) && !is_high(binv_ready_last) &&
            (!is_high(ioc_binv_valid) || ioc_binv_data !== binv_data_last))
          model.error("back-invalidate withdrawn or changed while ioc_binv_ready was 0");
        if (is_high(fab_snp_valid)) begin
          if (fab_snp_data[95]) begin
            rsp_credits = take_credit(rsp_credits, "answer");
            model.answer_seen(fab_snp_data);
          end else begin
            snp_credits = take_credit(snp_credits, "filter snoop");
            model.filter_snoop_seen(fab_snp_data);
            if (cycle >= window_start && cycle < window_end) window_misses++;
          end
          if (cycle >= window_start && cycle < window_end) window_lookups++;
        end

        // messages delivered to the filter at this edge
        if (is_high(fab_in_valid) && is_high(fab_in_ready)) begin
          if (fab_in_data[63]) model.snoop_done_delivered(int'(fab_in_data[DTAG_W-1:0]));
          else model.snoop_accepted(fab_in_data);
        end
        if (is_high(ioc_done_valid)) begin
          model.ioc_done_delivered(int'(ioc_done_data));
          ioc_done_at[int'(ioc_done_data)] = cycle;
        end
        for (int p = 0; p < 4; p++)
          if (is_high(rc_req_valid[p]) && is_high(rc_req_ready[p])) model.request_accepted(p, rc_req_data[p]);
      end

      // credit pulses, counted from the end of reset on
      if (is_high(fab_snp_credit)) snp_credits++;
      if (is_high(fab_snp_rsp_credit)) rsp_credits++;
      if (is_high(fab_mem_credit)) mem_credits++;
      for (int p = 0; p < 4; p++) if (is_high(rc_cpl_credit[p])) cpl_credits[p]++;
      if (snp_credits > 15 || rsp_credits > 15 || mem_credits > 15)
        model.error("bench granted more than 15 fabric credits");
    end

    binv_valid_last = ioc_binv_valid;
    binv_ready_last = ioc_binv_ready;
    binv_data_last = ioc_binv_data;

    if (cycle > max_cycles) begin
      model.error($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // register port monitor
  logic        reg_ack_last;
  logic        reg_req_last;
  logic [31:0] reg_rdata_last;
  int          reg_reset_edges;

  // from a random start reg_ack is judged only once the register reset has acted
  bit          reg_reset_acted;
  realtime     reg_ack_rose_at;
  bit          reg_ack_rose_open;

  // judged at the edge at which it rose, since an acknowledge just before core_rst_n falls is allowed
  always @(posedge reg_ack) begin
    reg_ack_rose_at = $realtime;
    reg_ack_rose_open = core_open;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (reg_reset_edges > 3) reg_reset_acted = 1'b1;
    if (reg_reset_acted && reg_ack === 1'b1 && reg_ack_last !== 1'b1) begin
      if (!reg_ack_rose_open) model.error("reg_ack raised while the core is in reset or initializing");
      if (reg_rst_n !== 1'b1) model.error("reg_ack raised while reg_rst_n is asserted");
      if (reg_req_last !== 1'b1) model.error("reg_ack raised without reg_req");
    end
    if (reg_reset_edges > 3 && reg_ack === 1'b1) model.error("reg_ack is 1 while reg_rst_n is asserted");
    if (reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_rdata !== reg_rdata_last && reg_req === 1'b1)
      model.error("reg_rdata changed while reg_ack was 1");
    reg_ack_last = reg_ack;
    reg_rdata_last = reg_rdata;
    reg_req_last = reg_req;
  end

  // helpers
  int next_tag[4];
  int next_snoop_id;

  function automatic logic [LINE_W-1:0] make_line(int slice, int set, int tag);
    return {29'(tag), 8'(set), 3'(slice)};
  endfunction

  function automatic int issue(int port, logic [LINE_W-1:0] line, bit write, bit nosnoop = 1'b0,
                               bit relaxed = 1'b0, int stream = 0);
    logic [REQ_W-1:0] data;
    int tag;
    tag = next_tag[port];
    next_tag[port] = (next_tag[port] + 1) % (1 << RTAG_W);
    data = '0;
    data[ADDR_W-1:0] = {line, 6'(rng.next())};
    data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] = 6'(stream);
    data[REQ_WRITE_BIT] = write;
    data[REQ_NOSNOOP_BIT] = nosnoop;
    data[REQ_RELAXED_BIT] = relaxed;
    data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB] = 14'(tag);
    data[REQ_ATTR_LSB+REQ_ATTR_W-1:REQ_ATTR_LSB] = 25'(rng.next());
    completed.delete(port * 16384 + tag);
    case (port)
      0: u_rc0.push(data);
      1: u_rc1.push(data);
      2: u_rc2.push(data);
      default: u_rc3.push(data);
    endcase
    return tag;
  endfunction

  function automatic int snoop(logic [LINE_W-1:0] line);
    int id;
    id = next_snoop_id;
    while (model.snoop_outstanding(id)) id = (id + 1) % 4096;
    next_snoop_id = (id + 1) % 4096;
    u_fab.push({1'b0, 11'(rng.next()), 12'(id), line});
    return id;
  endfunction

  function automatic bit agents_idle();
    return u_rc0.pending() == 0 && u_rc1.pending() == 0 && u_rc2.pending() == 0 && u_rc3.pending() == 0 &&
           u_fab.pending() == 0 && u_ioc.pending() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int timeout = 4000, string what = "traffic");
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(model.idle() && agents_idle()) && waited < timeout);
    if (!(model.idle() && agents_idle()))
      model.error($sformatf("%s did not drain within %0d cycles: %s; bench queues %0d %0d %0d %0d fabric %0d I/O cache %0d",
                            what, timeout, model.describe(), u_rc0.pending(), u_rc1.pending(), u_rc2.pending(),
                            u_rc3.pending(), u_fab.pending(), u_ioc.pending()));
    wait_cycles(4);
  endtask

  task automatic wait_done(int port, int tag, int timeout = 2000);
    int waited;
    waited = 0;
    while (!completed.exists(port * 16384 + tag) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (!completed.exists(port * 16384 + tag))
      model.error($sformatf("rc%0d tag %0d did not complete within %0d cycles", port, tag, timeout));
  endtask

  task automatic expect_result(int port, int tag, int result);
    wait_done(port, tag);
    if (completed.exists(port * 16384 + tag) && results[port * 16384 + tag] != result)
      model.error($sformatf("rc%0d tag %0d completed with result %0d, expected %0d", port, tag,
                            results[port * 16384 + tag], result));
  endtask

  // one request at a time, waiting for its completion
  task automatic single(int port, logic [LINE_W-1:0] line, bit write = 1'b0, int result = -1);
    int tag;
    tag = issue(port, line, write);
    if (result >= 0) expect_result(port, tag, result);
    else wait_done(port, tag);
    wait_idle(2000, "single request");
  endtask

  // filter snoops of earlier requests for a line are dropped before a new request is followed
  function automatic void forget_filter_snoops(logic [LINE_W-1:0] line);
    for (int i = u_fab.seen.size() - 1; i >= 0; i--) if (u_fab.seen[i].line == line) u_fab.seen.delete(i);
  endfunction

  task automatic wait_filter_snoop(logic [LINE_W-1:0] line, output int tag, input int timeout = 500);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    tag = -1;
    while (!found && waited < timeout) begin
      int index;
      index = -1;
      foreach (u_fab.seen[i]) if (index < 0 && u_fab.seen[i].line == line) index = i;
      if (index >= 0) begin
        found = 1'b1;
        tag = int'(u_fab.seen[index].tag);
        u_fab.seen.delete(index);
      end else begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (!found) model.error($sformatf("no filter snoop for line 0x%0h within %0d cycles", line, timeout));
  endtask

  task automatic wait_snoop_resolved(int id, int timeout = 500);
    int waited;
    waited = 0;
    wait_cycles(2);
    while (model.snoop_outstanding(id) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.snoop_outstanding(id))
      model.error($sformatf("fabric snoop id %0d not answered or forwarded within %0d cycles", id, timeout));
  endtask

  // newest back-invalidate that forwarded a fabric snoop, -1 if none
  function automatic int forward_index(int id, logic [LINE_W-1:0] line);
    int index;
    index = -1;
    foreach (binv_log[i]) if (binv_log[i].forward && binv_log[i].id == id && binv_log[i].line == line) index = i;
    return index;
  endfunction

  function automatic void expect_forwarded(int id, logic [LINE_W-1:0] line, string label);
    if (forward_index(id, line) < 0)
      model.error($sformatf("%s: fabric snoop id %0d for line 0x%0h was not forwarded", label, id, line));
  endfunction

  task automatic wait_forward(int id, logic [LINE_W-1:0] line, input int timeout = 300);
    int waited;
    waited = 0;
    while (forward_index(id, line) < 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    expect_forwarded(id, line, "forward wait");
  endtask

  // back-invalidates of one line since a cycle, in the order the I/O cache took them
  function automatic string binv_order(logic [LINE_W-1:0] line, longint since, output binv_record_t found[$]);
    string text;
    found.delete();
    text = "";
    foreach (binv_log[i])
      if (binv_log[i].line == line && binv_log[i].cycle >= since) begin
        found.push_back(binv_log[i]);
        text = {text, binv_log[i].forward ? $sformatf(" forward id %0d", binv_log[i].id) : " victim"};
      end
    return text;
  endfunction

  // a completion that must follow the I/O cache's done of a given back-invalidate
  function automatic void expect_after_done(int port, int request_tag, binv_record_t binv, string label);
    int key;
    key = port * 16384 + request_tag;
    if (!completed_at.exists(key) || !ioc_done_at.exists(binv.tag) || ioc_done_at[binv.tag] <= binv.cycle)
      model.error($sformatf("%s: completion of rc%0d tag %0d or the done of back-invalidate tag 0x%0h not seen", label,
                            port, request_tag, binv.tag));
    else if (completed_at[key] <= ioc_done_at[binv.tag])
      model.error($sformatf("%s: rc%0d tag %0d completed at cycle %0d, not after the I/O cache's done of back-invalidate tag 0x%0h at cycle %0d",
                            label, port, request_tag, completed_at[key], binv.tag, ioc_done_at[binv.tag]));
  endfunction

  // register access through the driver, mirrored into the model
  task automatic reg_set(int address, logic [31:0] data);
    u_reg.reg_write(5'(address), data);
    model.register_written(address, data);
  endtask

  task automatic reg_check(int address);
    logic [31:0] expected;
    logic [31:0] data;
    if (model.register_expected(address, expected)) begin
      u_reg.reg_comp(5'(address), expected, data);
    end else begin
      u_reg.reg_quiet(5'(address), data);
    end
  endtask

  task automatic wait_reg_settle();
    // error counts cross to reg_clk as Gray code: give them a few register cycles
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_reg.reg_init();
    repeat (3) @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    wait_cycles(INIT_CYCLES + 40);
    reg_check(0);
  endtask

  // every transfer seen at the ports is accounted for once
  function automatic void check_totals();
    int accepted;
    int sent[4];
    sent = '{u_rc0.sent, u_rc1.sent, u_rc2.sent, u_rc3.sent};
    accepted = 0;
    for (int p = 0; p < 4; p++) begin
      accepted += model.count_accepted[p];
      if (sent[p] != model.count_accepted[p])
        model.error($sformatf("rc%0d sent %0d requests, the monitor saw %0d", p, sent[p], model.count_accepted[p]));
    end
    if (accepted != model.count_completions + model.dropped_requests)
      model.error($sformatf("%0d requests accepted, %0d completions and %0d dropped by core resets", accepted,
                            model.count_completions, model.dropped_requests));
    if (model.dropped_requests == 0 && model.count_memory != model.count_results[3])
      model.error($sformatf("%0d memory requests for %0d no-snoop completions", model.count_memory,
                            model.count_results[3]));
    if (u_fab.sent_snoops != model.count_snoops_accepted || u_fab.sent_dones != model.count_dones)
      model.error($sformatf("fabric sent %0d snoops and %0d snoop-dones, the monitor saw %0d and %0d",
                            u_fab.sent_snoops, u_fab.sent_dones, model.count_snoops_accepted, model.count_dones));
    if (model.count_snoops_accepted != model.count_answers + model.count_forwards + model.dropped_snoops)
      model.error($sformatf("%0d fabric snoops accepted, %0d answered, %0d forwarded, %0d dropped",
                            model.count_snoops_accepted, model.count_answers, model.count_forwards,
                            model.dropped_snoops));
    if (model.count_filter_snoops != model.count_dones - model.ignored_dones + model.dropped_filter_snoops)
      model.error($sformatf("%0d filter snoops, %0d snoop-dones (%0d ignored), %0d dropped", model.count_filter_snoops,
                            model.count_dones, model.ignored_dones, model.dropped_filter_snoops));
    if (u_ioc.accepted != model.count_victims + model.count_forwards ||
        u_ioc.accepted != model.count_ioc_dones - model.ignored_ioc_dones + model.dropped_binvs)
      model.error($sformatf("I/O cache took %0d back-invalidates, %0d victims and %0d forwards seen, %0d dones (%0d ignored), %0d dropped",
                            u_ioc.accepted, model.count_victims, model.count_forwards, model.count_ioc_dones,
                            model.ignored_ioc_dones, model.dropped_binvs));
    if (model.spurious_snoop_dones != 0 || model.spurious_ioc_dones != 0)
      model.error($sformatf("%0d snoop-dones and %0d I/O cache dones sent without a tag were not delivered",
                            model.spurious_snoop_dones, model.spurious_ioc_dones));
  endfunction

  task automatic finish_run();
    model.final_check();
    check_totals();
    if (!u_reg.tp) model.error("register port checks failed");
    $display("summary: %0d completions (results %0d/%0d/%0d/%0d), %0d memory requests, %0d filter snoops, %0d answers, %0d victims, %0d forwards, %0d register transfers",
             model.count_completions, model.count_results[0], model.count_results[1], model.count_results[2],
             model.count_results[3], model.count_memory, model.count_filter_snoops, model.count_answers,
             model.count_victims, model.count_forwards, u_reg.transfers);
    $display("summary: %0d dones without an entry ignored, %0d held-request checks", model.ignored_dones + model.ignored_ioc_dones,
             model.count_held_checks);
    $display("summary: a done miss entry completed at most %0d cycles with credits after its snoop-done (bound %0d)",
             model.update_wait_max, UPDATE_WAIT_BOUND);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // random traffic on every port

  bit traffic_on;
  logic [LINE_W-1:0] pool[$];
  int nosnoop_percent = 25;
  int write_percent = 40;
  int streams = 4;
  int request_percent = 60;
  int snoop_percent = 25;

  task automatic build_pool(int slices, int sets_per_slice, int tags_per_set, int set_base = 0);
    pool.delete();
    for (int s = 0; s < slices; s++)
      for (int set = 0; set < sets_per_slice; set++)
        for (int t = 0; t < tags_per_set; t++)
          pool.push_back(make_line((s * 3) % 8, set_base + set * 37, 1000 + t));
  endtask

  task automatic port_traffic(int port);
    int tag;
    bit nosnoop;
    while (traffic_on) begin
      @(posedge core_clk);
      if (rng.chance(32'(request_percent)) && agents_queue(port) < 3) begin
        nosnoop = rng.chance(32'(nosnoop_percent));
        tag = issue(port, pool[rng.range(0, pool.size() - 1)], rng.chance(32'(write_percent)), nosnoop,
                    rng.chance(50), int'(rng.range(0, streams - 1)));
      end
    end
  endtask

  task automatic snoop_traffic();
    int id;
    while (traffic_on) begin
      @(posedge core_clk);
      if (rng.chance(32'(snoop_percent)) && u_fab.inbound.size() < 3) id = snoop(pool[rng.range(0, pool.size() - 1)]);
    end
  endtask

  function automatic int agents_queue(int port);
    case (port)
      0: return u_rc0.queue.size();
      1: return u_rc1.queue.size();
      2: return u_rc2.queue.size();
      default: return u_rc3.queue.size();
    endcase
  endfunction

  task automatic run_traffic(int cycles);
    traffic_on = 1'b1;
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      snoop_traffic();
      begin
        wait_cycles(cycles);
        traffic_on = 1'b0;
      end
    join
  endtask

  function automatic void set_credit_percent(int port, int percent);
    case (port)
      0: u_rc0.credit_percent = percent;
      1: u_rc1.credit_percent = percent;
      2: u_rc2.credit_percent = percent;
      default: u_rc3.credit_percent = percent;
    endcase
  endfunction

  function automatic void set_cpl_hold(logic [3:0] hold);
    u_rc0.credit_hold = hold[0];
    u_rc1.credit_hold = hold[1];
    u_rc2.credit_hold = hold[2];
    u_rc3.credit_hold = hold[3];
  endfunction

  task automatic set_random_delays();
    u_fab.done_delay_min = 1;
    u_fab.done_delay_max = 30;
    u_ioc.done_delay_min = 1;
    u_ioc.done_delay_max = 25;
    u_ioc.ready_percent = 70;
    u_fab.snp_credit_percent = 70;
    u_fab.rsp_credit_percent = 70;
    u_fab.mem_credit_percent = 70;
    u_rc0.credit_percent = 70;
    u_rc1.credit_percent = 70;
    u_rc2.credit_percent = 70;
    u_rc3.credit_percent = 70;
    u_rc0.idle_percent = 20;
    u_rc1.idle_percent = 20;
    u_rc2.idle_percent = 20;
    u_rc3.idle_percent = 20;
    u_fab.snoop_idle_percent = 20;
  endtask

  // directed collisions: snoop-done races, same-set bypass, LRU word, held victims, forward entries

  task automatic fill_set(int slice, int set, int first_tag, int count = WAYS);
    for (int w = 0; w < count; w++) single(w % 4, make_line(slice, set, first_tag + w), 1'b0, 1);
  endtask

  // message model case M2 and pipeline model case P1: a snoop-done reaches the slice in each cycle around the
  // compare stage of a fabric snoop or request for its line, which must see the grant
  task automatic done_race(logic [LINE_W-1:0] line, int offset, bit use_snoop, int port);
    int tag;
    int req_tag;
    int id;
    u_fab.auto_done = 1'b0;
    req_tag = issue(port, line, 1'b1);
    wait_filter_snoop(line, tag);
    wait_cycles(3);
    u_fab.push({1'b1, 54'd0, 9'(tag)});
    if (use_snoop) begin
      // the snoop follows the done on the same channel, offset cycles later
      if (offset > 1) wait_cycles(offset - 1);
      id = snoop(line);
    end else begin
      wait_cycles(offset);
      req_tag = issue((port + 1) % 4, line, 1'b0);
    end
    u_fab.auto_done = 1'b1;
    wait_idle(1000, "snoop-done race");
    if (use_snoop) expect_forwarded(id, line, "snoop-done race");
    else expect_result((port + 1) % 4, req_tag, 0);
  endtask

  function automatic void expect_before_forward(int port, int request_tag, int id, logic [LINE_W-1:0] line,
                                               string label);
    int key;
    int index;
    key = port * 16384 + request_tag;
    index = forward_index(id, line);
    if (!completed_at.exists(key) || index < 0)
      model.error($sformatf("%s: completion of rc%0d tag %0d or the forward of id %0d not seen", label, port,
                            request_tag, id));
    else if (completed_at[key] >= binv_log[index].cycle)
      model.error($sformatf("%s: rc%0d tag %0d completed at cycle %0d, not before the back-invalidate at cycle %0d",
                            label, port, request_tag, completed_at[key], binv_log[index].cycle));
  endfunction

  // only way 0 allocates: A is filled on rc1 while its credits are withheld, and a request for B evicts it. The
  // victim's back-invalidate must wait for A's completion, so the I/O cache drops the fill it has seen
  task automatic victim_behind_completion_case(int slice);
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    binv_record_t found[$];
    longint start;
    int credits;
    int ra;
    int rb;
    a = make_line(slice, 93, 1720);
    b = make_line(slice, 93, 1721);
    u_rc1.credit_hold = 1'b1;
    wait_cycles(4);
    credits = cpl_credits[1];
    for (int i = 0; i < credits; i++) void'(issue(1, make_line(0, 0, 3200 + i), 1'b0, 1'b1));
    wait_cycles(100);
    reg_set(2, 32'hfe);
    start = cycle;
    ra = issue(1, a, 1'b0);
    wait_cycles(60);
    rb = issue(0, b, 1'b0);
    wait_cycles(200);
    if (binv_order(a, start, found) != "") model.error("victim back-invalidate sent ahead of the victim's completion");
    set_cpl_hold(4'h0);
    expect_result(1, ra, 1);
    expect_result(0, rb, 1);
    wait_idle(1000, "victim behind its completion");
    if (binv_order(a, start, found) != " victim") model.error($sformatf("back-invalidates of A:%s", binv_order(a, start, found)));
    else if (completed_at[16384 + ra] >= found[0].cycle)
      model.error($sformatf("completion of A at cycle %0d, not before its victim back-invalidate at cycle %0d",
                            completed_at[16384 + ra], found[0].cycle));
    reg_set(2, 32'h0);
    single(2, b, 1'b0, 0);
    single(3, a, 1'b0, 1);
  endtask

  task automatic test_collide();
    logic [LINE_W-1:0] victim;
    logic [LINE_W-1:0] line;
    int tags[3];
    int id;
    int id2;
    int tag;
    int credits[4];
    int forwards_before;
    int done_before[4];
    int credit_percent;

    $display("collide: snoop-done followed by a fabric snoop or a request to the line");
    for (int offset = 1; offset <= 4; offset++) done_race(make_line(1, 10 + offset, 100), offset, 1'b1, offset % 4);
    for (int offset = 0; offset <= 4; offset++) done_race(make_line(2, 10 + offset, 100), offset, 1'b0, offset % 4);

    // pipeline model case P3
    $display("collide: back-to-back lookups to two sets of one LRU word");
    fill_set(3, 8, 200);
    fill_set(3, 9, 300);
    tags[0] = issue(0, make_line(3, 8, 200), 1'b0);
    tags[1] = issue(1, make_line(3, 9, 300), 1'b0);
    wait_idle(1000, "LRU word hits");
    tags[0] = issue(0, make_line(3, 8, 205), 1'b0);
    tags[1] = issue(0, make_line(3, 9, 306), 1'b0);
    tags[2] = issue(0, make_line(3, 8, 203), 1'b0);
    wait_idle(1000, "LRU word hits");
    single(2, make_line(3, 8, 250));
    single(2, make_line(3, 9, 350));
    single(3, make_line(3, 8, 251));
    single(3, make_line(3, 9, 351));

    // pipeline model case P2
    $display("collide: three lookups to one set in a row");
    fill_set(3, 12, 400);
    for (int i = 0; i < 3; i++) tags[i] = issue(1, make_line(3, 12, 404 + i), 1'b0);
    wait_idle(1000, "three hits");
    single(1, make_line(3, 12, 450));
    single(1, make_line(3, 12, 451));
    for (int i = 0; i < 3; i++) tags[i] = issue(2, make_line(4, 20, 500 + i), i == 1);
    wait_idle(1000, "three misses");
    for (int i = 0; i < 3; i++) tags[i] = issue(3, make_line(4, 20, 500 + i), 1'b0);
    wait_idle(1000, "three hits after misses");
    for (int i = 0; i < 3; i++) expect_result(3, tags[i], 0);
    id = snoop(make_line(4, 20, 501));
    tags[0] = issue(0, make_line(4, 20, 503), 1'b0);
    tags[1] = issue(0, make_line(4, 20, 500), 1'b0);
    tags[2] = issue(0, make_line(4, 20, 501), 1'b0);
    wait_idle(1000, "snoop and two requests in one set");

    $display("collide: victim snooped and read while its back-invalidate is held");
    fill_set(5, 30, 600);
    u_ioc.ready_hold = 1'b1;
    wait_cycles(4);
    line = make_line(5, 30, 650);
    tags[0] = issue(0, line, 1'b0);
    wait_filter_snoop(line, tag);
    if (model.expected_victims.size() != 1) begin
      model.error("no victim predicted for the allocation into a full set");
      u_ioc.ready_hold = 1'b0;
    end else begin
      victim = model.expected_victims[0].line;
      id = snoop(victim);
      tags[1] = issue(1, victim, 1'b0);
      tags[2] = issue(2, victim, 1'b1);
      wait_cycles(80);
      if (!model.snoop_outstanding(id)) $display("note: victim snoop resolved while the back-invalidate was held");
      if (completed.exists(16384 + tags[1]))
        model.error("read of the victim line completed while its back-invalidate was held");
      u_ioc.ready_hold = 1'b0;
      wait_idle(2000, "held victim");
    end

    $display("collide: fabric snoop hit opens a forward entry; requests wait and snoops go behind it");
    u_ioc.done_delay_min = 40;
    u_ioc.done_delay_max = 40;
    line = make_line(6, 40, 700);
    single(0, line, 1'b0, 1);
    id = snoop(line);
    while (model.snoop_outstanding(id)) @(posedge core_clk);
    // a snoop-done that names the forward entry must leave it open
    foreach (model.binvs[t]) if (model.binvs[t].line == line) tag = t;
    model.spurious_snoop_dones++;
    u_fab.push({1'b1, 54'd0, 9'(tag)});
    wait_cycles(4);
    tags[0] = issue(1, line, 1'b0);
    id2 = snoop(line);
    wait_snoop_resolved(id2, 60);
    wait_cycles(10);
    if (completed.exists(16384 + tags[0])) model.error("request to a line with an open forward entry did not wait");
    wait_idle(2000, "forward entry");
    expect_result(1, tags[0], 1);
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 10;

    $display("collide: dones that name no open entry of their kind are ignored");
    u_fab.auto_done = 1'b0;
    line = make_line(5, 90, 1700);
    tags[0] = issue(2, line, 1'b0);
    wait_filter_snoop(line, tag);
    model.spurious_ioc_dones += 3;
    u_ioc.push_done(9'(tag));
    u_ioc.push_done({3'd5, 6'(PT_DEPTH < 64 ? PT_DEPTH : 0)});
    u_ioc.push_done({3'd1, 6'd0});
    model.spurious_snoop_dones += 2;
    u_fab.push({1'b1, 54'd0, 3'd5, 6'd63});
    u_fab.push({1'b1, 54'd0, 3'd2, 6'd0});
    wait_cycles(30);
    if (completed.exists(2 * 16384 + tags[0])) model.error("request completed before its snoop-done");
    id = snoop(line);
    wait_snoop_resolved(id);
    u_fab.push({1'b1, 54'd0, 9'(tag)});
    u_fab.auto_done = 1'b1;
    expect_result(2, tags[0], 1);
    wait_idle(1000, "dones without an entry");
    single(3, line, 1'b0, 0);

    $display("collide: no-snoop completions on few credits, returned while others are spent");
    // one port at a time, so that its completions outrun the credits it returns
    credit_percent = u_rc0.credit_percent;
    for (int p = 0; p < 4; p++) begin
      set_credit_percent(p, 30);
      for (int i = 0; i < 40; i++) void'(issue(p, make_line(p, 1, 3050 + i), 1'b0, 1'b1, 1'b0, p));
      wait_idle(2000, "completions on few credits");
      set_credit_percent(p, credit_percent);
    end

    $display("collide: back-invalidates overtake completions that wait for credits");
    // every credit that the bench granted is used, and no more; the rest fill the no-snoop completion queues
    set_cpl_hold(4'hf);
    wait_cycles(4);
    for (int p = 0; p < 4; p++) begin
      credits[p] = cpl_credits[p];
      done_before[p] = model.count_accepted[p] - model.outstanding_on(p);
      for (int i = 0; i < credits[p] + 6; i++) void'(issue(p, make_line(0, 0, 3000 + i), 1'b0, 1'b1, 1'b0, p));
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      if (model.count_accepted[p] - model.outstanding_on(p) - done_before[p] != credits[p])
        model.error($sformatf("rc%0d sent %0d completions while it held %0d credits", p,
                              model.count_accepted[p] - model.outstanding_on(p) - done_before[p], credits[p]));
    set_cpl_hold(4'h0);
    wait_idle(1000, "completions after the credit check");
    u_rc1.credit_hold = 1'b1;
    wait_cycles(4);
    credits[1] = cpl_credits[1];
    for (int i = 0; i < credits[1]; i++) void'(issue(1, make_line(0, 0, 3100 + i), 1'b0, 1'b1));
    wait_cycles(100);
    line = make_line(6, 91, 1710);
    victim = make_line(7, 91, 1711);
    tag = issue(0, victim, 1'b0);
    expect_result(0, tag, 1);
    tags[0] = issue(1, line, 1'b1);
    tags[1] = issue(1, victim, 1'b0);
    wait_cycles(60);
    forwards_before = model.count_forwards;
    id = snoop(line);
    id2 = snoop(victim);
    wait_cycles(200);
    if (model.count_forwards != forwards_before)
      model.error($sformatf("%0d back-invalidates sent ahead of earlier completions of their lines",
                            model.count_forwards - forwards_before));
    if (completed.exists(16384 + tags[0]) || completed.exists(16384 + tags[1]))
      model.error("completion sent on rc1 while its credits were withheld");
    set_cpl_hold(4'h0);
    wait_snoop_resolved(id, 200);
    wait_snoop_resolved(id2, 200);
    wait_idle(1000, "back-invalidates behind their lines' completions");
    expect_result(1, tags[0], 1);
    expect_result(1, tags[1], 0);
    expect_before_forward(1, tags[0], id, line, "forward behind a held completion");
    expect_before_forward(1, tags[1], id2, victim, "forward behind a held hit");
    victim_behind_completion_case(5);

    $display("collide: snoop-done and hits in flight in one set");
    fill_set(7, 60, 800, 6);
    u_fab.done_delay_min = 1;
    u_fab.done_delay_max = 1;
    tags[0] = issue(0, make_line(7, 60, 820), 1'b0);
    tags[1] = issue(0, make_line(7, 60, 801), 1'b0);
    tags[2] = issue(0, make_line(7, 60, 821), 1'b1);
    wait_idle(1000, "misses and hit in one set");
    for (int i = 0; i < 3; i++) tags[i] = issue(1, make_line(7, 60, i == 1 ? 801 : 820 + i / 2), 1'b0);
    wait_idle(1000, "hits after misses");
    for (int i = 0; i < 3; i++) expect_result(1, tags[i], 0);
    u_fab.done_delay_min = 2;
    u_fab.done_delay_max = 12;

    $display("collide: victims of every set of an LRU word in every slice");
    lru_walk();
    $display("collide: snoop-done updates against allocations in one set, in both phases");
    update_sweep();
    $display("collide: requests woken by the close of a forward entry around their decision");
    wake_sweep();
    $display("collide: misses woken from a full table around their decision");
    table_wake_sweep();
    $display("collide: victim held at the I/O cache port, only way 0 allocatable");
    victim_held_case();
    $display("collide: victims in sets whose LRU words differ in one address bit");
    lru_address_case();
    $display("collide: victims held at the I/O cache, down to the middle of the table");
    held_victims_case();
  endtask

  // a full set, a hit on one way and four misses, so that the victims follow the tree through both values of its
  // nodes; the four sets share one LRU word
  task automatic lru_walk();
    for (int slice = 0; slice < SLICES; slice++)
      for (int q = 0; q < 4; q++) begin
        fill_set(slice, 252 + q, 3500);
        single(slice % 4, make_line(slice, 252 + q, 3500 + (slice + q) % WAYS), 1'b0, 0);
        for (int k = 0; k < 4; k++) single((q + k) % 4, make_line(slice, 252 + q, 3520 + k), 1'(k % 2), 1);
      end
  endtask

  // pipeline model cases P4 and P5: a snoop-done update meets an allocation in the same set, decided before,
  // with or after the update, in both slot phases; the updated line must then hit
  task automatic update_sweep();
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] c;
    int tag;
    int tag_c;
    int ra;
    int rc;
    for (int offset = -4; offset <= 9; offset++) begin
      a = make_line(1, 104 + offset, 3000);
      c = make_line(1, 104 + offset, 3001);
      u_fab.auto_done = 1'b0;
      ra = issue(0, a, 1'b0);
      wait_filter_snoop(a, tag);
      wait_cycles(3);
      if (offset < 0) begin
        rc = issue(1, c, 1'b0);
        wait_cycles(-offset);
        u_fab.push({1'b1, 54'd0, 9'(tag)});
      end else begin
        u_fab.push({1'b1, 54'd0, 9'(tag)});
        wait_cycles(offset);
        rc = issue(1, c, 1'b0);
      end
      wait_filter_snoop(c, tag_c);
      u_fab.push({1'b1, 54'd0, 9'(tag_c)});
      u_fab.auto_done = 1'b1;
      wait_idle(1000, "snoop-done update against an allocation");
      expect_result(0, ra, 1);
      expect_result(1, rc, 1);
      single(2, a, 1'b0, 0);
      single(3, c, 1'b0, 0);
    end
  endtask

  // pipeline model case P6, matching entry: a request that waits for the forward entry of its line is woken by
  // the I/O cache's done, also when the close falls in the cycle of its decision
  task automatic wake_sweep();
    logic [LINE_W-1:0] line;
    int id;
    int r;
    // two I/O cache delays, so that the close meets the decision in both slot phases
    for (int n = 0; n < 24; n++) begin
      int k;
      k = 2 + n % 12;
      u_ioc.done_delay_min = 12 + n / 12;
      u_ioc.done_delay_max = 12 + n / 12;
      line = make_line(2, 150 + n, 3100);
      single(k % 4, line, 1'b0, 1);
      id = snoop(line);
      wait_forward(id, line);
      wait_cycles(k);
      r = issue((k + 1) % 4, line, 1'b0);
      wait_done((k + 1) % 4, r, 300);
      expect_result((k + 1) % 4, r, 1);
      wait_idle(1000, "request behind a forward entry");
    end
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 10;
  endtask

  // pipeline model case P6, full table: a miss that waits for a free entry is woken by the I/O cache's done that
  // closes a forward entry, also when the close falls in the cycle of its decision
  task automatic table_wake_sweep();
    int held[$];
    int tag;
    int id;
    int r;
    logic [LINE_W-1:0] line;
    for (int n = 0; n < 24; n++) single(n % 4, make_line(0, 200 + n, 3200), 1'b0, 1);
    u_fab.auto_done = 1'b0;
    for (int i = 0; i < PT_DEPTH - 3; i++) void'(issue(i % 4, make_line(0, 150 + i, 3200), 1'b0));
    for (int i = 0; i < PT_DEPTH - 3; i++) begin
      wait_filter_snoop(make_line(0, 150 + i, 3200), tag);
      held.push_back(tag);
    end
    wait_cycles(10);
    // three entries free: a forward leaves two, too few for a miss
    if (model.slice_entries(0) != PT_DEPTH - 3)
      model.error($sformatf("slice 0 holds %0d open entries, expected %0d", model.slice_entries(0), PT_DEPTH - 3));
    for (int n = 0; n < 24; n++) begin
      int k;
      k = 2 + n % 12;
      u_ioc.done_delay_min = 12 + n / 12;
      u_ioc.done_delay_max = 12 + n / 12;
      line = make_line(0, 200 + n, 3200);
      id = snoop(line);
      wait_forward(id, line);
      wait_cycles(k);
      r = issue(n % 4, make_line(0, 226 + n, 3200), 1'b0);
      wait_filter_snoop(make_line(0, 226 + n, 3200), tag, 300);
      if (tag >= 0) u_fab.push({1'b1, 54'd0, 9'(tag)});
      expect_result(n % 4, r, 1);
      wait_cycles(4);
    end
    foreach (held[i]) u_fab.push({1'b1, 54'd0, 9'(held[i])});
    u_fab.auto_done = 1'b1;
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 10;
    wait_idle(3000, "misses after the full table");
  endtask

  // message model cases M4 and M3 (victim, then forward): with only way 0 allocatable a request for B evicts A,
  // a fabric snoop for A goes behind the victim's back-invalidate and a request for A waits for the victim's done
  task automatic victim_held_case();
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    binv_record_t order[$];
    string text;
    longint start;
    int tag;
    int id;
    int ra;
    int rb;
    a = make_line(2, 240, 3300);
    b = make_line(2, 240, 3301);
    reg_set(2, 32'hfe);
    single(0, a, 1'b0, 1);
    u_ioc.ready_hold = 1'b1;
    wait_cycles(4);
    start = cycle;
    rb = issue(1, b, 1'b0);
    wait_filter_snoop(b, tag);
    id = snoop(a);
    ra = issue(2, a, 1'b0);
    wait_cycles(60);
    if (!model.snoop_outstanding(id))
      model.error("fabric snoop for an evicted line resolved while the I/O cache port was held");
    if (completed.exists(2 * 16384 + ra))
      model.error("request for an evicted line completed while its back-invalidate was held");
    u_ioc.ready_hold = 1'b0;
    wait_idle(2000, "victim held at the I/O cache port");
    expect_result(1, rb, 1);
    expect_result(2, ra, 1);
    text = binv_order(a, start, order);
    if (order.size() < 2 || order[0].forward || !order[1].forward || order[1].id != id)
      model.error($sformatf("back-invalidates for the evicted line:%s; expected victim, forward id %0d", text, id));
    else
      expect_after_done(2, ra, order[0], "request behind a victim entry");
    reg_set(2, 32'h0);
    reg_check(2);
  endtask

  // set A and six sets whose LRU words differ from A's in one address bit each, filled way by way; A's tree then
  // points at way 0 and a partner's last hit of way 0 would point a shared word at way 6
  task automatic lru_address_case();
    int sets[7];
    int predicted;
    sets[0] = 65;
    for (int b = 0; b < 6; b++) sets[b + 1] = 65 ^ (4 << b);
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 7; s++) void'(issue(s % 4, make_line(0, sets[s], 3600 + w), 1'b0));
      wait_idle(1000, "fill of the LRU address sets");
    end
    single(0, make_line(0, sets[0], 3605), 1'b0, 0);
    for (int s = 1; s < 7; s++) void'(issue(s % 4, make_line(0, sets[s], 3600), 1'b0));
    wait_idle(1000, "hits in the LRU address sets");
    predicted = model.count_victims_predicted;
    for (int s = 0; s < 7; s++) single(s % 4, make_line(0, sets[s], 3620), 1'b0, 1);
    if (model.count_victims_predicted != predicted + 7)
      model.error($sformatf("LRU address sets: %0d of 7 victims followed the predicted tree",
                            model.count_victims_predicted - predicted));
  endtask

  // the I/O cache holds its dones while a full set evicts twenty times, so that the victims' entries fill the
  // table from its top down past the middle and every victim back-invalidate is checked there
  task automatic held_victims_case();
    int count;
    int tag;
    int victims;
    int predicted;
    int lowest;
    int highest;
    count = 20;
    fill_set(4, 160, 3700);
    u_ioc.done_hold = 1'b1;
    victims = model.count_victims;
    predicted = model.count_victims_predicted;
    for (int i = 0; i < count; i++) begin
      tag = issue(i % 4, make_line(4, 160, 3710 + i), 1'b0);
      expect_result(i % 4, tag, 1);
    end
    wait_cycles(40);
    if (model.count_victims != victims + count)
      model.error($sformatf("held victims: %0d of %0d victim back-invalidates seen", model.count_victims - victims,
                            count));
    lowest = PT_DEPTH;
    highest = -1;
    foreach (model.binvs[t])
      if (t >> ENTRY_W == 4) begin
        if (t % (1 << ENTRY_W) < lowest) lowest = t % (1 << ENTRY_W);
        if (t % (1 << ENTRY_W) > highest) highest = t % (1 << ENTRY_W);
      end
    $display("collide: %0d back-invalidates held open, slice 4 entries %0d to %0d", model.binvs.size(), lowest, highest);
    u_ioc.done_hold = 1'b0;
    wait_idle(2000, "victims held at the I/O cache");
    if (model.count_victims_predicted != predicted + count)
      model.error($sformatf("held victims: %0d of %0d victims followed the predicted tree",
                            model.count_victims_predicted - predicted, count));
  endtask

  // table and credits: one slice's table filled, a full set, withheld snoop credits

  // message model case M1: the filter's last snoop credit is held by the filter snoop for A, and the fabric
  // withholds its snoop-done until its own fabric snoop for A is answered on the answer class
  task automatic answer_credit_case();
    logic [LINE_W-1:0] a;
    int k;
    int tag;
    int id;
    int r;
    int answers;
    u_fab.snp_credit_hold = 1'b1;
    wait_cycles(8);
    k = 0;
    while (snp_credits > 1 && k < 20) begin
      single(k % 4, make_line(4, 200 + k, 3400), 1'b0, 1);
      k++;
    end
    if (snp_credits != 1) model.error($sformatf("filter holds %0d snoop credits, expected 1", snp_credits));
    u_fab.auto_done = 1'b0;
    a = make_line(4, 240, 3400);
    r = issue(0, a, 1'b0);
    wait_filter_snoop(a, tag);
    answers = model.count_answers;
    id = snoop(a);
    wait_snoop_resolved(id, 200);
    if (model.count_answers != answers + 1 || snp_credits != 0)
      model.error($sformatf("fabric snoop for a line with an unsent snoop-done: %0d answers, %0d snoop credits left",
                            model.count_answers - answers, snp_credits));
    u_fab.push({1'b1, 54'd0, 9'(tag)});
    u_fab.auto_done = 1'b1;
    u_fab.snp_credit_hold = 1'b0;
    expect_result(0, r, 1);
    wait_idle(1000, "answer with the snoop credits taken");
  endtask

  task automatic test_table();
    int ids[$];
    int id;
    int tag;
    int port3_tags[$];
    int free_entry;
    logic [LINE_W-1:0] valid_lines[$];

    for (int i = 0; i < 8; i++) begin
      valid_lines.push_back(make_line(6, 100 + i, 900));
      single(i % 4, valid_lines[i], 1'b0, 1);
    end

    $display("table: slice 6 with snoop-dones held, its table and one set filled");
    u_fab.done_hold_slices = 8'h40;
    for (int i = 0; i < PT_DEPTH + 6; i++) tag = issue(i % 3, make_line(6, i < 9 ? 50 : 60 + i, 950 + i), 1'(i % 2));
    for (int i = 0; i < 6; i++) port3_tags.push_back(issue(3, make_line(7, 70 + i, 960), 1'b0));
    wait_cycles(200);
    for (int i = 0; i < 8; i++) ids.push_back(snoop(valid_lines[i]));
    for (int i = 0; i < 4; i++) ids.push_back(snoop(make_line(6, i < 2 ? 50 : 60 + i + 10, 950 + (i < 2 ? i : i + 10))));
    for (int i = 0; i < 4; i++) ids.push_back(snoop(make_line(6, 150 + i, 999)));
    foreach (ids[i]) wait_snoop_resolved(ids[i], 300);
    foreach (port3_tags[i]) wait_done(3, port3_tags[i], 300);
    wait_cycles(40);
    // every miss keeps two entries free for fabric snoops, so exactly this many stay open
    if (model.slice_entries(6) != PT_DEPTH - 2)
      model.error($sformatf("slice 6 holds %0d open entries with its snoop-dones held, expected %0d",
                            model.slice_entries(6), PT_DEPTH - 2));
    // dones past the table's last entry and for a free entry are ignored while the table is full
    model.spurious_snoop_dones += 2;
    u_fab.push({1'b1, 54'd0, 3'd6, 6'd63});
    free_entry = 0;
    while (model.tag_in_use({3'd6, 6'(free_entry)}) || model.open_miss_tag({3'd6, 6'(free_entry)})) free_entry++;
    u_fab.push({1'b1, 54'd0, 3'd6, 6'(free_entry)});
    model.spurious_ioc_dones += 2;
    u_ioc.push_done({3'd6, 6'(PT_DEPTH < 64 ? PT_DEPTH : 0)});
    u_ioc.push_done({3'd6, 6'd62});
    wait_cycles(40);
    if (model.slice_entries(6) != PT_DEPTH - 2)
      model.error($sformatf("slice 6 holds %0d open entries after dones without an entry, expected %0d",
                            model.slice_entries(6), PT_DEPTH - 2));
    u_fab.done_hold_slices = '0;
    wait_idle(3000, "full table");
    ids.delete();

    $display("table: snoop credits withheld while fabric snoops arrive");
    u_fab.snp_credit_hold = 1'b1;
    for (int i = 0; i < 24; i++) tag = issue(i % 4, make_line(i % 8, 120 + i, 1100), 1'b0);
    wait_cycles(100);
    for (int i = 0; i < 8; i++) ids.push_back(snoop(make_line(i % 8, 120 + i, 1100)));
    for (int i = 0; i < 8; i++) ids.push_back(snoop(make_line(i % 8, 180 + i, 1101)));
    for (int i = 0; i < 2; i++) ids.push_back(snoop(make_line(6, 101 + i, 900)));
    foreach (ids[i]) wait_snoop_resolved(ids[i], 300);
    u_fab.snp_credit_hold = 1'b0;
    wait_idle(3000, "withheld snoop credits");

    $display("table: answer on its own class while the last snoop credit waits for a snoop-done");
    answer_credit_case();

    $display("table: slice 7 with every entry open and snoop credits withheld, then released");
    unsent_full_case();
    $display("table: every slot of one slice's request queue waits with its stored fields all ones");
    queue_storage_case();
  endtask

  // ten snooped writes of rc3 on stream 63 to one line whose slice line bits are all ones: the first misses and
  // its snoop-done is held, so eight wait in the request queue and are looked up again from its slots
  task automatic queue_storage_case();
    logic [LINE_W-1:0] line;
    int tags[10];
    line = make_line(5, 255, 29'h1fffffff);
    u_fab.done_hold_slices = 8'h20;
    next_tag[3] = (1 << RTAG_W) - 10;
    foreach (tags[i]) tags[i] = issue(3, line, 1'b1, 1'b0, 1'b0, 63);
    wait_cycles(150);
    foreach (tags[i])
      if (completed.exists(3 * 16384 + tags[i]))
        model.error($sformatf("rc3 tag %0d completed before the snoop-done of its line", tags[i]));
    u_fab.done_hold_slices = '0;
    expect_result(3, tags[0], 1);
    for (int i = 1; i < 10; i++) expect_result(3, tags[i], 0);
    wait_idle(1000, "requests from every queue slot");
  endtask

  // misses leave two entries, and two forwards take them; the misses' snoops that found no credit are sent from
  // the table once credits return
  task automatic unsent_full_case();
    logic [LINE_W-1:0] valid_lines[2];
    int ids[2];
    for (int i = 0; i < 2; i++) begin
      valid_lines[i] = make_line(7, 130 + i, 1700);
      single(i, valid_lines[i], 1'b0, 1);
    end
    u_fab.done_hold_slices = 8'h80;
    u_fab.snp_credit_hold = 1'b1;
    for (int i = 0; i < PT_DEPTH - 2; i++) void'(issue(i % 4, make_line(7, 140 + i, 1700), 1'(i % 2)));
    wait_cycles(200);
    u_ioc.done_hold = 1'b1;
    for (int i = 0; i < 2; i++) ids[i] = snoop(valid_lines[i]);
    for (int i = 0; i < 2; i++) wait_snoop_resolved(ids[i], 300);
    u_fab.snp_credit_hold = 1'b0;
    wait_cycles(200);
    if (model.slice_entries(7) != PT_DEPTH)
      model.error($sformatf("slice 7 holds %0d open entries, expected %0d", model.slice_entries(7), PT_DEPTH));
    u_fab.done_hold_slices = '0;
    u_ioc.done_hold = 1'b0;
    wait_idle(4000, "slice 7 after its full table");
  endtask

  // ordering of no-snoop requests against older snooped writes of their stream

  task automatic block_slice(int slice);
    u_fab.done_hold_slices = 8'(1 << slice);
    for (int i = 0; i < PT_DEPTH + 3; i++) void'(issue(2 + i % 2, make_line(slice, 10 + i, 1200), 1'b0, 1'b0, 1'b0, 9));
    wait_cycles(150);
  endtask

  // the no-snoop write waits while the writes are held in slice 1, and leaves soon after the last completes
  task automatic stream_sweep();
    int writes[2];
    int ns;
    longint last;
    longint start;
    for (int stream = 0; stream < 64; stream++) begin
      u_fab.done_hold_slices = 8'h02;
      for (int i = 0; i < 2; i++)
        writes[i] = issue(i, make_line(1, stream * 2 + i, 1400 + stream), 1'b1, 1'b0, 1'b0, stream);
      wait_cycles(30);
      ns = issue(2, make_line(0, 40, 1), 1'b1, 1'b1, 1'b0, stream);
      wait_cycles(30);
      if (completed.exists(2 * 16384 + ns))
        model.error($sformatf("no-snoop write of stream %0d completed before the older snooped writes", stream));
      u_fab.done_hold_slices = '0;
      wait_done(2, ns, 400);
      wait_idle(1000, "stream sweep");
      last = 0;
      for (int i = 0; i < 2; i++)
        if (completed_at.exists(i * 16384 + writes[i]) && completed_at[i * 16384 + writes[i]] > last)
          last = completed_at[i * 16384 + writes[i]];
      if (completed_at.exists(2 * 16384 + ns) && completed_at[2 * 16384 + ns] > last + 30)
        model.error($sformatf("no-snoop write of stream %0d completed %0d cycles after the last older snooped write",
                              stream, completed_at[2 * 16384 + ns] - last));

      // Two more on the idle stream, 45 cycles apart, each complete within 40. A stream count with a bit
      // stuck passes zero only once in 128 cycles or more, so it holds one of them.
      for (int k = 0; k < 2; k++) begin
        start = cycle;
        ns = issue(2, make_line(0, 41 + k, 1), 1'b1, 1'b1, 1'b0, stream);
        wait_done(2, ns, 40);
        if (cycle < start + 45) wait_cycles(int'(start + 45 - cycle));
      end
    end
  endtask

  // completion FIFO age order. In each shape the held port's head and the entries of the other three ports
  // fill the four slots, the other ports take theirs in turn, and the held port's next entries refill the
  // freed slots out of slot order, so that three wait behind the head. The six shapes split the twelve
  // ordered slot pairs between their takes, and every port is held in every shape in every slice, because
  // each port has its own next-head logic
  localparam int AGE_SHAPES = 6;
  localparam int AGE_ROUNDS = 4 * AGE_SHAPES;
  localparam int AGE_WAVE_CYCLES = 32;
  int age_head[AGE_SHAPES]   = '{3, 0, 1, 2, 3, 0};
  int age_first[AGE_SHAPES]  = '{0, 3, 2, 1, 1, 2};
  int age_middle[AGE_SHAPES] = '{1, 2, 0, 3, 0, 3};
  int age_last[AGE_SHAPES]   = '{2, 1, 3, 0, 2, 1};

  // a line for each port in each slice, since hits of two ports in flight in one set leave the model unsure
  function automatic logic [LINE_W-1:0] age_line(int slice, int port);
    return make_line(slice, 240 + port, 1340);
  endfunction

  function automatic void grant_cpl_credits(int port, int count);
    case (port)
      0: u_rc0.credit_grant = count;
      1: u_rc1.credit_grant = count;
      2: u_rc2.credit_grant = count;
      default: u_rc3.credit_grant = count;
    endcase
  endfunction

  task automatic age_round(int round);
    int port[4];
    int shape[SLICES];
    int slot_role[SLICES][4];
    int held[SLICES][$];
    int leaving[4][$];
    int role;
    int total;
    int older_key;
    int younger_key;

    for (int i = 0; i < 4; i++) port[i] = (round + i) % 4;
    for (int s = 0; s < SLICES; s++) begin
      shape[s] = (round / 4 + s) % AGE_SHAPES;
      slot_role[s][age_head[shape[s]]] = 0;
      slot_role[s][age_first[shape[s]]] = 1;
      slot_role[s][age_middle[shape[s]]] = 2;
      slot_role[s][age_last[shape[s]]] = 3;
    end

    // fill slots 0 to 3 in order
    for (int slot = 0; slot < 4; slot++) begin
      for (int s = 0; s < SLICES; s++) begin
        role = slot_role[s][slot];
        if (role == 0) held[s].push_back(issue(port[0], age_line(s, port[0]), 1'b0));
        else leaving[role].push_back(issue(port[role], age_line(s, port[role]), 1'b0));
      end
      wait_cycles(AGE_WAVE_CYCLES);
    end

    // free one slot at a time and refill it
    for (role = 1; role < 4; role++) begin
      grant_cpl_credits(port[role], leaving[role].size());
      for (int t = 0; t < leaving[role].size(); t++) wait_done(port[role], leaving[role][t], 200);
      for (int s = 0; s < SLICES; s++) held[s].push_back(issue(port[0], age_line(s, port[0]), 1'b0));
      wait_cycles(AGE_WAVE_CYCLES);
    end

    // drain the held port, oldest first in every slice
    total = 0;
    for (int s = 0; s < SLICES; s++) total += held[s].size();
    grant_cpl_credits(port[0], total);
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < held[s].size(); t++) wait_done(port[0], held[s][t], 200);
    for (int s = 0; s < SLICES; s++)
      for (int t = 1; t < held[s].size(); t++) begin
        older_key = port[0] * 16384 + held[s][t - 1];
        younger_key = port[0] * 16384 + held[s][t];
        if (completed_at.exists(older_key) && completed_at.exists(younger_key) &&
            completed_at[younger_key] <= completed_at[older_key])
          model.error($sformatf("slice %0d shape %0d: rc%0d tag %0d completed at cycle %0d, not after the older tag %0d at cycle %0d",
                                s, shape[s], port[0], held[s][t], completed_at[younger_key], held[s][t - 1],
                                completed_at[older_key]));
      end
  endtask

  // Three completions of one port wait beside every slice, and the port then takes two from each slice
  // in turn and the third in a second round, since a slice with a second completion for the port keeps
  // the first place for one more grant, never for a third.
  task automatic cpl_pair_round(int port);
    int tags[$];
    int slice_of[int];
    int order[$];
    int first[$];
    int second[$];
    longint done_at[int];
    bit bad;

    for (int n = 0; n < 3; n++)
      for (int s = 0; s < SLICES; s++) begin
        tags.push_back(issue(port, age_line(s, port), 1'b0));
        slice_of[tags[$]] = s;
      end
    wait_cycles(120);
    grant_cpl_credits(port, tags.size());
    foreach (tags[i]) wait_done(port, tags[i], 400);
    foreach (tags[i])
      if (completed_at.exists(port * 16384 + tags[i])) done_at[tags[i]] = completed_at[port * 16384 + tags[i]];
    if (done_at.num() != tags.size()) return;

    // completions in the order sent
    order = tags;
    order.sort() with (done_at[item]);
    for (int i = 0; i < 16; i += 2) begin
      if (slice_of[order[i]] != slice_of[order[i + 1]])
        model.error($sformatf("rc%0d: completions %0d and %0d of the pair round came from slices %0d and %0d",
                              port, i, i + 1, slice_of[order[i]], slice_of[order[i + 1]]));
      first.push_back(slice_of[order[i]]);
    end
    for (int i = 16; i < 24; i++) second.push_back(slice_of[order[i]]);
    first.sort();
    second.sort();
    bad = 1'b0;
    foreach (first[s]) bad = bad || first[s] != s || second[s] != s;
    if (bad) model.error($sformatf("rc%0d: the pair round took slices %p in pairs and then %p", port, first, second));
  endtask

  task automatic cpl_age_sweep();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < SLICES; s++) void'(issue(p, age_line(s, p), 1'b0));
    wait_idle(2000, "completion age lines");

    // every port spends its credits on no-snoop reads and gets more only through credit_grant
    set_cpl_hold(4'hf);
    wait_cycles(4);
    for (int p = 0; p < 4; p++)
      for (int i = cpl_credits[p]; i > 0; i--) void'(issue(p, make_line(0, 0, 3400 + i), 1'b0, 1'b1));
    wait_idle(1000, "completion credits spent");
    for (int p = 0; p < 4; p++)
      if (cpl_credits[p] != 0) model.error($sformatf("rc%0d still holds %0d completion credits", p, cpl_credits[p]));

    for (int round = 0; round < AGE_ROUNDS; round++) age_round(round);
    for (int p = 0; p < 4; p++) cpl_pair_round(p);
    for (int p = 0; p < 4; p++) grant_cpl_credits(p, 0);
    set_cpl_hold(4'h0);
    wait_idle(1000, "completion age order");
  endtask

  task automatic test_order();
    int snooped;
    int held;
    int free_read;
    int free_write;
    int other;
    int waited;
    int tag;
    int held_checks;
    int younger[5];
    int younger_port[5] = '{2, 3, 0, 2, 3};

    $display("order: snooped write in the slice, no-snoop requests of its stream on other ports");
    u_fab.done_hold_slices = 8'h04;
    snooped = issue(0, make_line(2, 200, 1300), 1'b1, 1'b0, 1'b0, 5);
    wait_cycles(20);
    free_read = issue(2, make_line(0, 1, 1), 1'b0, 1'b1, 1'b0, 5);
    free_write = issue(3, make_line(0, 2, 1), 1'b1, 1'b1, 1'b1, 5);
    wait_cycles(2);
    held = issue(1, make_line(0, 3, 1), 1'b1, 1'b1, 1'b0, 5);
    wait_cycles(2);
    other = issue(2, make_line(0, 4, 1), 1'b1, 1'b1, 1'b0, 6);
    wait_done(2, free_read, 40);
    wait_done(3, free_write, 40);
    wait_done(2, other, 40);
    wait_cycles(100);
    if (completed.exists(16384 + held)) model.error("no-snoop write completed before the older snooped write of its stream");
    u_fab.done_hold_slices = '0;
    wait_idle(2000, "ordering with the snooped write in the slice");

    $display("order: younger requests of the stream on other ports held behind the waiting no-snoop write");
    single(3, make_line(5, 7, 1320), 1'b0, 1);
    held_checks = model.count_held_checks;
    u_fab.done_hold_slices = 8'h04;
    snooped = issue(0, make_line(2, 201, 1300), 1'b1, 1'b0, 1'b0, 11);
    wait_filter_snoop(make_line(2, 201, 1300), tag);
    held = issue(1, make_line(0, 8, 1), 1'b1, 1'b1, 1'b0, 11);
    wait_cycles(3);
    younger[0] = issue(2, make_line(3, 5, 1310), 1'b0, 1'b0, 1'b0, 11);
    younger[1] = issue(3, make_line(5, 7, 1320), 1'b0, 1'b0, 1'b0, 11);
    younger[2] = issue(0, make_line(4, 6, 1311), 1'b1, 1'b0, 1'b0, 11);
    wait_cycles(2);
    younger[3] = issue(2, make_line(0, 9, 1), 1'b1, 1'b1, 1'b0, 11);
    younger[4] = issue(3, make_line(0, 10, 1), 1'b1, 1'b1, 1'b1, 12);
    wait_cycles(80);
    foreach (younger[i])
      if (i < 4 && completed.exists(younger_port[i] * 16384 + younger[i]))
        model.error($sformatf("rc%0d tag %0d of stream 11 completed while an older no-snoop write waited",
                              younger_port[i], younger[i]));
    if (completed.exists(16384 + held)) model.error("no-snoop write completed before the older snooped write of its stream");
    u_fab.done_hold_slices = '0;
    wait_idle(2000, "requests held behind the no-snoop write");
    if (model.count_held_checks < held_checks + 4)
      model.error($sformatf("only %0d outputs of held requests were checked", model.count_held_checks - held_checks));

    $display("order: snooped write held in its port FIFO behind a full slice, relaxed ordering clear");
    block_slice(2);
    snooped = issue(0, make_line(2, 210, 1301), 1'b1, 1'b0, 1'b0, 5);
    wait_cycles(1);
    held = issue(1, make_line(0, 5, 1), 1'b1, 1'b1, 1'b0, 5);
    wait_cycles(150);
    if (completed.exists(16384 + held)) model.error("no-snoop write completed while an older snooped write of its stream waited");
    u_fab.done_hold_slices = '0;
    wait_idle(3000, "ordering with the snooped write in its FIFO");

    $display("order: the same with relaxed ordering set, and requests accepted in one cycle");
    block_slice(2);
    snooped = issue(0, make_line(2, 220, 1302), 1'b1, 1'b0, 1'b0, 5);
    wait_cycles(1);
    free_write = issue(1, make_line(0, 6, 1), 1'b1, 1'b1, 1'b1, 5);
    wait_done(1, free_write, 60);
    if (completed.exists(snooped)) model.error("snooped write completed although its slice is blocked");
    snooped = issue(0, make_line(2, 221, 1302), 1'b1, 1'b0, 1'b0, 7);
    other = issue(1, make_line(0, 7, 1), 1'b1, 1'b1, 1'b0, 7);
    u_fab.done_hold_slices = '0;
    wait_idle(3000, "relaxed ordering");

    $display("order: completions of one port waiting out of slot order in every slice's completion FIFO");
    cpl_age_sweep();

    $display("order: every stream, two snooped writes ahead of a no-snoop write");
    stream_sweep();

    $display("order: random streams with a busy slice");
    streams = 2;
    nosnoop_percent = 60;
    write_percent = 70;
    build_pool(8, 2, 6);
    set_random_delays();
    run_traffic(1500);
    wait_idle(4000, "ordering traffic");
    waited = 0;
  endtask

  // parity: injection for victim, invalidate and rewrite cases, result 2, ignored register writes

  task automatic test_parity();
    int id;
    int tag;

    $display("parity: registers after reset");
    for (int a = 0; a < 32; a++) reg_check(a);

    $display("parity: victim choice skips the way with bad parity");
    reg_set(3, 32'h1);
    single(0, make_line(0, 50, 1), 1'b0, 1);
    reg_check(3);
    for (int w = 1; w < WAYS; w++) single(w % 4, make_line(0, 50, 1 + w), 1'b0, 1);
    single(1, make_line(0, 50, 20), 1'b0, 1);
    single(2, make_line(0, 50, 21), 1'b1, 1);
    id = snoop(make_line(0, 50, 4));
    wait_snoop_resolved(id);
    id = snoop(make_line(0, 50, 99));
    wait_snoop_resolved(id);
    id = snoop(make_line(0, 50, 1));
    wait_snoop_resolved(id);
    wait_idle(1000, "parity victim");
    wait_reg_settle();
    reg_check(8);
    reg_check(16);

    $display("parity: bad way never invalidated");
    reg_set(16, 32'h8000_0000);
    reg_check(16);
    single(0, make_line(0, 60, 1), 1'b0, 1);
    reg_set(3, 32'h1);
    single(1, make_line(0, 60, 2), 1'b0, 1);
    for (int i = 0; i < 3; i++) begin
      id = snoop(make_line(0, 60, 2));
      wait_snoop_resolved(id);
      wait_idle(1000, "snoop to the bad way");
    end
    id = snoop(make_line(0, 60, 50));
    wait_snoop_resolved(id);
    wait_idle(1000, "snoop to a set with a bad way");
    single(2, make_line(0, 60, 3), 1'b0, 1);
    wait_reg_settle();
    reg_check(8);
    reg_check(16);

    $display("parity: the other way of a presence word is written back as read");
    reg_set(3, 32'h2);
    single(0, make_line(1, 70, 1), 1'b0, 1);
    single(1, make_line(1, 70, 2), 1'b1, 1);
    single(2, make_line(1, 70, 2), 1'b0, 0);
    id = snoop(make_line(1, 70, 2));
    wait_snoop_resolved(id);
    single(3, make_line(1, 70, 3), 1'b0, 1);
    id = snoop(make_line(1, 70, 77));
    wait_snoop_resolved(id);
    wait_idle(1000, "rewrite case");
    wait_reg_settle();
    reg_check(9);
    reg_check(17);

    $display("parity: every way disabled but one with bad parity gives result 2");
    reg_set(3, 32'h4);
    single(0, make_line(2, 80, 1), 1'b0, 1);
    reg_set(2, 32'hfe);
    reg_check(2);
    single(1, make_line(2, 80, 2), 1'b0, 2);
    single(2, make_line(2, 80, 2), 1'b1, 2);
    id = snoop(make_line(2, 80, 2));
    wait_snoop_resolved(id);
    single(3, make_line(2, 81, 2), 1'b0, 1);
    single(3, make_line(2, 81, 3), 1'b0, 1);

    $display("parity: WAY_DISABLE all ones is ignored");
    reg_set(2, 32'hff);
    reg_check(2);
    single(0, make_line(2, 82, 2), 1'b0, 1);
    reg_set(2, 32'h0);
    reg_check(2);

    $display("parity: allocation disabled");
    reg_set(1, 32'h0);
    reg_check(1);
    single(1, make_line(3, 90, 1), 1'b0, 2);
    single(1, make_line(3, 90, 1), 1'b0, 2);
    reg_set(1, 32'h1);
    reg_check(1);
    single(1, make_line(3, 90, 1), 1'b0, 1);
    single(1, make_line(3, 90, 1), 1'b0, 0);

    $display("parity: injection, count and log in every slice");
    for (int slice = 0; slice < SLICES; slice++) reg_set(16 + slice, 32'h8000_0000);
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_set(3, 32'(1 << slice));
      single(slice % 4, make_line(slice, 140, 1), 1'b0, 1);
      reg_check(3);
      single((slice + 1) % 4, make_line(slice, 140, 2), 1'b0, 1);
      wait_reg_settle();
      reg_check(8 + slice);
      reg_check(16 + slice);
      reg_set(16 + slice, 32'h7fff_ffff);
      reg_check(16 + slice);
      reg_set(16 + slice, 32'h8000_0000);
      reg_check(16 + slice);
      id = snoop(make_line(slice, 140, 1));
      wait_snoop_resolved(id);
      wait_idle(1000, "snoop to an injected way");
      wait_reg_settle();
      reg_check(8 + slice);
      reg_check(16 + slice);
    end

    $display("parity: allocation skips disabled ways");
    reg_set(2, 32'h5a);
    reg_check(2);
    for (int i = 0; i < 5; i++) single(i % 4, make_line(4, 150, 1 + i), 1'(i % 2), 1);
    reg_set(2, 32'ha5);
    reg_check(2);
    for (int i = 0; i < 5; i++) single(i % 4, make_line(4, 150, 11 + i), 1'b0, 1);
    reg_set(2, 32'h80);
    for (int i = 0; i < 8; i++) single(i % 4, make_line(4, 150, 1 + i), 1'b0);
    reg_set(2, 32'h0);
    reg_check(2);

    $display("parity: unmapped addresses and read-only registers ignore writes");
    reg_set(0, 32'h0);
    reg_set(5, 32'hffff_ffff);
    reg_set(9, 32'h55);
    reg_set(30, 32'h1234);
    wait_reg_settle();
    for (int a = 0; a < 32; a++) reg_check(a);

    $display("parity: lowest bad way and first logged set in every slice");
    bad_way_log_case();

    $display("parity: two forwards of one line leave in order");
    forward_order_case();
    $display("parity: snoop to a set with a bad way beside a new miss entry, done held");
    bad_way_forward_case(6, 1'b0);
    $display("parity: the same with the back-invalidate held at the port");
    bad_way_forward_case(7, 1'b1);
    $display("parity: full table with a bad way and withheld snoop-dones");
    full_table_bad_set_case();
    $display("parity: tainted snoop-done update against a lookup of its set");
    tainted_update_sweep();
    $display("parity: forward by a bad way ahead of two requests for its line");
    forward_ahead_case(5);
  endtask

  // message model case M11: way 0 has bad parity, a fabric snoop for A is forwarded while the I/O cache port is
  // held, and two requests for A on one root port wait for the forward entry. The I/O cache takes the
  // back-invalidate and returns its done at once; the first request then misses without taint and its fill follows
  // the back-invalidate, so the I/O cache keeps A and the second request hits
  task automatic forward_ahead_case(int slice);
    logic [LINE_W-1:0] a;
    int id;
    int r0;
    int r1;
    a = make_line(slice, 176, 1);
    reg_set(3, 32'(1 << slice));
    single(0, make_line(slice, 176, 2), 1'b0, 1);
    reg_check(3);
    u_ioc.ready_hold = 1'b1;
    u_ioc.done_delay_min = 1;
    u_ioc.done_delay_max = 1;
    id = snoop(a);
    wait_cycles(30);
    if (!is_high(ioc_binv_valid)) model.error("forward of A not offered at the held I/O cache port");
    r0 = issue(1, a, 1'b0);
    r1 = issue(1, a, 1'b0);
    wait_cycles(30);
    if (completed.exists(16384 + r0) || completed.exists(16384 + r1))
      model.error("request for A completed while its forward entry was open");
    u_ioc.ready_hold = 1'b0;
    wait_forward(id, a, 100);
    expect_result(1, r0, 1);
    expect_result(1, r1, 0);
    wait_idle(1000, "requests behind a forward of their line");
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 10;
    single(2, a, 1'b0, 0);
  endtask

  // set 244 has valid ways below its lowest bad way and a second bad way above it, set 245 a bad way 0; the log
  // keeps the first of two lookups until it is cleared
  task automatic bad_way_log_case();
    for (int slice = 0; slice < SLICES; slice++) begin
      int lowest;
      lowest = (slice + 3) % WAYS;
      for (int w = 0; w < lowest; w++) single(w % 4, make_line(slice, 244, 10 + w), 1'b0, 1);
      for (int w = lowest; w < lowest + 2 && w < WAYS; w++) begin
        reg_set(3, 32'(1 << slice));
        single(w % 4, make_line(slice, 244, 10 + w), 1'b0, 1);
      end
      reg_set(3, 32'(1 << slice));
      single(slice % 4, make_line(slice, 245, 10), 1'b0, 1);
      reg_check(3);
      if (!model.perr_exact[slice]) model.error($sformatf("parity log of slice %0d is not predicted", slice));

      reg_set(16 + slice, 32'h8000_0000);
      single(slice % 4, make_line(slice, 244, 60), 1'b0, 1);
      wait_reg_settle();
      reg_check(8 + slice);
      reg_check(16 + slice);
      single((slice + 1) % 4, make_line(slice, 245, 61), 1'b0, 1);
      wait_reg_settle();
      reg_check(8 + slice);
      reg_check(16 + slice);
      reg_set(16 + slice, 32'h8000_0000);
      single((slice + 2) % 4, make_line(slice, 245, 62), 1'b0, 1);
      wait_reg_settle();
      reg_check(16 + slice);
    end
  endtask

  // message model case M3: with a bad way in the set, two fabric snoops for A held at the I/O cache port leave in
  // the order of the snoops
  task automatic forward_order_case();
    logic [LINE_W-1:0] a;
    binv_record_t order[$];
    string text;
    longint start;
    int id;
    int id2;
    reg_set(3, 32'h40);
    single(0, make_line(6, 170, 1), 1'b0, 1);
    a = make_line(6, 170, 5);
    u_ioc.ready_hold = 1'b1;
    wait_cycles(4);
    start = cycle;
    id = snoop(a);
    id2 = snoop(a);
    wait_cycles(40);
    u_ioc.ready_hold = 1'b0;
    wait_snoop_resolved(id);
    wait_snoop_resolved(id2);
    wait_idle(1000, "two forwards of one line");
    text = binv_order(a, start, order);
    if (order.size() != 2 || !order[0].forward || order[0].id != id || !order[1].forward || order[1].id != id2)
      model.error($sformatf("back-invalidates for line 0x%0h:%s; expected forward id %0d, forward id %0d", a, text, id,
                            id2));
  endtask

  // message model cases M5 and M6: way 0 holds A with bad parity after its snoop-done, a second request for A
  // opens a new miss entry, and a fabric snoop for A before that snoop-done is forwarded (M5); the fabric then
  // sends the snoop-done while the forward's back-invalidate is held at the port or its done is held, and the
  // miss must end with result 2 and leave A untracked (M6)
  task automatic bad_way_forward_case(int slice, bit hold_port);
    logic [LINE_W-1:0] a;
    int tag;
    int id;
    int r;
    a = make_line(slice, 172, 1);
    reg_set(3, 32'(1 << slice));
    single(0, a, 1'b0, 1);
    reg_check(3);
    u_fab.auto_done = 1'b0;
    forget_filter_snoops(a);
    r = issue(1, a, 1'b0);
    wait_filter_snoop(a, tag);
    if (hold_port) u_ioc.ready_hold = 1'b1;
    else u_ioc.done_hold = 1'b1;
    id = snoop(a);
    if (hold_port) begin
      wait_cycles(40);
      if (!model.snoop_outstanding(id)) model.error("fabric snoop resolved while the I/O cache port was held");
    end else begin
      wait_forward(id, a, 200);
    end
    u_fab.push({1'b1, 54'd0, 9'(tag)});
    wait_cycles(60);
    u_ioc.ready_hold = 1'b0;
    u_ioc.done_hold = 1'b0;
    u_fab.auto_done = 1'b1;
    expect_result(1, r, 2);
    wait_idle(1000, "miss beside a forward of its line");
    expect_forwarded(id, a, "snoop to a set with a bad way");
    single(2, a, 1'b0, 1);
  endtask

  // way 0 of the set has bad parity, ways 1 to 6 are valid and a miss for A holds way 7 when a forward of A taints
  // it; a request for C in the same set follows the snoop-done by a few cycles. The update writes way 7 invalid, so
  // C must take it without a victim, also when its read meets the update in the compare-stage bypass
  task automatic tainted_update_sweep();
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] c;
    binv_record_t found[$];
    longint start;
    int tag;
    int id;
    int ra;
    int rc;
    for (int offset = 0; offset < 8; offset++) begin
      int set;
      set = 200 + offset;
      reg_set(3, 32'h8);
      single(0, make_line(3, set, 1), 1'b0, 1);
      for (int w = 1; w < WAYS - 1; w++) single(w % 4, make_line(3, set, 1 + w), 1'b0, 1);
      a = make_line(3, set, 40);
      c = make_line(3, set, 41);
      start = cycle;
      u_fab.auto_done = 1'b0;
      ra = issue(1, a, 1'b0);
      wait_filter_snoop(a, tag);
      id = snoop(a);
      wait_forward(id, a);
      u_fab.push({1'b1, 54'd0, 9'(tag)});
      wait_cycles(offset);
      rc = issue(2, c, 1'b1);
      u_fab.auto_done = 1'b1;
      expect_result(1, ra, 2);
      expect_result(2, rc, 1);
      wait_idle(1000, "tainted update against a lookup of its set");
      for (int w = 1; w < WAYS - 1; w++)
        if (binv_order(make_line(3, set, 1 + w), start, found) != "")
          model.error($sformatf("offset %0d: line of way %0d evicted although the tainted way was free", offset, w));
      for (int w = 1; w < WAYS - 1; w++) single(w % 4, make_line(3, set, 1 + w), 1'b0, 0);
      single(3, c, 1'b0, 0);
    end
  endtask

  // message model case M8: a set with a bad way, misses until the table stops allocating, and a fabric snoop for
  // every missing line while the snoop-dones are withheld; every snoop must be forwarded or answered
  task automatic full_table_bad_set_case();
    logic [LINE_W-1:0] lines[$];
    int ids[$];
    reg_set(3, 32'h20);
    single(0, make_line(5, 180, 1), 1'b0, 1);
    u_fab.done_hold_slices = 8'h20;
    for (int i = 0; i < PT_DEPTH + 4; i++) begin
      lines.push_back(i < WAYS - 1 ? make_line(5, 180, 10 + i) : make_line(5, 181 + i, 10));
      void'(issue(i % 4, lines[i], 1'(i % 2)));
    end
    wait_cycles(200);
    foreach (lines[i]) ids.push_back(snoop(lines[i]));
    foreach (ids[i]) wait_snoop_resolved(ids[i], 400);
    for (int i = 0; i < WAYS - 1; i++) expect_forwarded(ids[i], lines[i], "snoop to a full table's set with a bad way");
    u_fab.done_hold_slices = '0;
    wait_idle(4000, "full table with a bad way");
  endtask

  // ERR_INJECT bit S must survive fabric snoops that slice S answers and be taken by the next allocation there,
  // whose way then forwards and counts the snoop of another line of its set
  task automatic test_err_inject();
    logic [31:0] data;
    logic [LINE_W-1:0] line;
    int id;
    for (int slice = 0; slice < SLICES; slice++) begin
      int set;
      set = 96 + 5 * slice;
      reg_set(3, 32'(1 << slice));
      reg_check(3);

      for (int i = 0; i < 2; i++) begin
        line = make_line(slice, set + i, 30);
        id = snoop(line);
        wait_snoop_resolved(id);
        wait_idle(1000, "answered snoop");
        if (forward_index(id, line) >= 0)
          model.error($sformatf("slice %0d: fabric snoop to untracked line 0x%0h was forwarded", slice, line));
        u_reg.reg_quiet(5'd3, data);
        if (data[7:0] != 8'(1 << slice))
          model.error($sformatf("slice %0d: ERR_INJECT reads 0x%02h after answered fabric snoop %0d, expected 0x%02h",
                                slice, data[7:0], i + 1, 8'(1 << slice)));
      end

      single(slice % 4, make_line(slice, set, 31), 1'b0, 1);
      u_reg.reg_quiet(5'd3, data);
      if (data[7:0] != 8'h00)
        model.error($sformatf("slice %0d: ERR_INJECT reads 0x%02h after the allocation, expected 0x00", slice,
                              data[7:0]));

      line = make_line(slice, set, 32);
      id = snoop(line);
      wait_snoop_resolved(id);
      wait_idle(1000, "snoop to the injected set");
      expect_forwarded(id, line, $sformatf("slice %0d: snoop to the set of the injected way", slice));
      wait_reg_settle();
      u_reg.reg_quiet(5'(8 + slice), data);
      if (data != 32'd1)
        model.error($sformatf("slice %0d: PERR_COUNT reads %0d, expected 1", slice, data));
      reg_check(3);
      reg_check(8 + slice);
    end
  endtask

  // sustained workload: hits and answered fabric snoops at every slot, a few misses

  int finished;
  int miss_every = 32;
  int workload_ports = 4;
  int pattern = 1;
  int snoop_every = 5;
  int miss_tag = 100;
  int walk_stride = 2;
  int miss_random = 0;
  // random streams: writes with a chance of 3 in 10, miss lines in random sets, each on a tag of its own
  bit stream_random = 1'b0;
  int miss_serial = 0;
  int workload_streams = 2;
  int quiet_streams = 8;
  longint traffic_end;

  // hits in slice order from every port, every 32nd request (miss_every) a miss
  // pattern 1 gives each port its own two slices, pattern 0 walks every port over all slices,
  // pattern 2 holds each port on one slice, pattern 3 walks like 0 over the 48 lines of quiet_lines
  // with misses in any set
  task automatic workload_port(int port);
    int j;
    bit write;
    int misses;
    int hot;
    int slice;
    j = 0;
    misses = 0;
    while (cycle < traffic_end) begin
      @(posedge core_clk);
      while (agents_queue(port) < 4) begin
        case (pattern)
          0, 3: hot = (j + walk_stride * port + 8 * ((j / 8) % 64)) % 512;
          2: hot = (port + 8 * (j % 64)) % 512;
          default: hot = (2 * port + j % 2 + 8 * ((j / 2) % 64)) % 512;
        endcase
        slice = hot % 8;
        write = stream_random ? rng.chance(30) : j % 3 == 0;
        if (miss_every > 0 && (miss_random != 0 ? rng.range(0, miss_every - 1) == 0 : j % miss_every == miss_every - 1))
        begin
          if (stream_random) begin
            void'(issue(port, make_line(slice, pattern == 3 ? int'(rng.range(0, 255)) : int'(rng.range(16, 199)),
                                        100000 + miss_serial), write, 1'b0, 1'b0, port));
            miss_serial++;
          end else begin
            void'(issue(port, make_line(slice, 64 + misses % 64, miss_tag + port * 1000 + misses / 64), write, 1'b0,
                        1'b0, port));
          end
          misses++;
        end else if (pattern == 3) begin
          void'(issue(port, make_line(slice, 200 + int'(rng.range(0, 47)), 9), write, 1'b0, 1'b0, port));
        end else begin
          void'(issue(port, make_line(slice, (hot / 8) % 16, 1 + hot / 128), write, 1'b0, 1'b0, port));
        end
        j++;
      end
    end
    finished++;
  endtask

  // every request a miss, spread over all slices
  task automatic misspath_port(int port);
    int j;
    j = 0;
    while (cycle < window_end + 100) begin
      @(posedge core_clk);
      while (agents_queue(port) < 4) begin
        void'(issue(port, make_line((j * 4 + port) % 8, (j / 2) % 256, 5000 + port * 100 + j / 512), 1'(j % 2),
                    1'b0, 1'b0, port));
        j++;
      end
    end
    finished++;
  endtask

  // warm 512 lines: slices 0-7, sets 0-15, four tags
  task automatic warm_lines(string what);
    for (int i = 0; i < 512; i++) begin
      void'(issue(i % 4, make_line(i % 8, (i / 8) % 16, 1 + i / 128), 1'b0));
      if (i % 64 == 63) wait_cycles(30);
    end
    wait_idle(4000, what);
  endtask

  task automatic test_workload();
    real rate;
    real lowest;

    u_fab.done_delay_min = 2;
    u_fab.done_delay_max = 4;
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 4;
    void'($value$plusargs("miss_every=%d", miss_every));
    void'($value$plusargs("snoop_every=%d", snoop_every));

    warm_lines("workload warm-up");

    void'($value$plusargs("ports=%d", workload_ports));
    void'($value$plusargs("pattern=%d", pattern));

    // each root port keeps to its own two slices, so no port's FIFO head waits for a busy slice
    max_cycles = cycle + 100000;
    workload_window(rate, 3000, 8192);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    // a floor well under the four a cycle of eight slices, to catch a stalled slot or arbiter
    if (rate < 3.0) model.error("fewer than three lookups a cycle with each port on its own slices");

    // every port walks all eight slices on consecutive lines, so heads meet at busy slices. The walks
    // start at the same slice, where every fixed miss falls into one slice, or at slices 0, 2, 4 and 6,
    // and every 32nd request misses or each misses with a chance of 1 in 32. The first four windows
    // write every third request and take the miss lines in set order; each later stream of four draws
    // its writes, miss sets and delays at random, since aligned walks can lock into a pattern that only
    // some streams reach (+streams=N runs more). Each window takes new miss lines, and the figure is
    // the lowest window.
    void'($value$plusargs("streams=%d", workload_streams));
    pattern = 0;
    lowest = 4.0;
    for (int walk = 0; walk < 4 * workload_streams; walk++) begin
      walk_stride = walk % 4 < 2 ? 0 : 2;
      miss_random = walk % 2;
      stream_random = walk >= 4;
      if (stream_random) begin
        u_fab.done_delay_min = 2;
        u_fab.done_delay_max = 6;
        u_ioc.done_delay_min = 1;
        u_ioc.done_delay_max = 4;
      end
      miss_tag += 10;
      max_cycles = cycle + 20000;
      workload_window(rate, 3000, 8192);
      $display("workload: stream %0d, walks from slices 0, %0d, %0d and %0d, misses %0s: %0.4f lookups a cycle",
               walk / 4, walk_stride, 2 * walk_stride, 3 * walk_stride, miss_random != 0 ? "at random" : "every 32nd",
               rate);
      if (rate < lowest) lowest = rate;
    end
    $display("workload: lowest all-slices window %0.4f lookups a cycle", lowest);
    $display("FIGURE lookups_per_cycle_all_slices %0.3f", lowest);
    // every read slot is used; a window reads up to a few lookups above or below that, for the lookups in flight
    // at its edges, so the run fails eight lookups below four a cycle
    if (lowest < 4.0 - 8.0 / 8192.0)
      model.error($sformatf("%0.4f lookups a cycle with every root port walking all eight slices, under 4 less 8 lookups",
                            lowest));

    // the same walks from slices 0, 2, 4 and 6 without fabric snoops: the ports offer the four lookups a cycle
    // alone, so each root port must send a completion in every cycle
    snoop_every = 0;
    walk_stride = 2;
    miss_random = 0;
    stream_random = 1'b0;
    miss_tag += 10;
    max_cycles = cycle + 20000;
    workload_window(rate, 3000, 8192);
    $display("workload: walks from slices 0, 2, 4 and 6 without fabric snoops: %0.4f lookups a cycle", rate);
    if (rate < 4.0 - 8.0 / 8192.0)
      model.error($sformatf("%0.4f lookups a cycle with every root port walking all eight slices without fabric snoops",
                            rate));

    // the same walks over one line in each of 48 sets of every slice, hit at random, with the misses in
    // any set and writes and delays drawn at random (+quiet_streams=N); a miss's late completion must not
    // stay queued beside its slice until the slice stops for completion room
    void'($value$plusargs("quiet_streams=%d", quiet_streams));
    quiet_lines();
    pattern = 3;
    stream_random = 1'b1;
    u_fab.done_delay_min = 2;
    u_fab.done_delay_max = 6;
    u_ioc.done_delay_min = 1;
    u_ioc.done_delay_max = 4;
    lowest = 4.0;
    for (int stream = 0; stream < quiet_streams; stream++) begin
      max_cycles = cycle + 20000;
      workload_window(rate, 3000, 8192);
      $display("workload: random stream %0d over 48 sets without fabric snoops: %0.4f lookups a cycle", stream, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("workload: lowest window without fabric snoops over 48 sets %0.4f lookups a cycle", lowest);
    if (lowest < 4.0 - 8.0 / 8192.0)
      model.error($sformatf("%0.4f lookups a cycle in a random stream without fabric snoops over 48 sets", lowest));
  endtask

  // one line in each of sets 200 to 247 of every slice
  task automatic quiet_lines();
    for (int i = 0; i < 8 * 48; i++) begin
      void'(issue(i % 4, make_line(i % 8, 200 + i / 8, 9), 1'b0));
      if (i % 64 == 63) wait_cycles(30);
    end
    wait_idle(4000, "workload lines in 48 sets");
  endtask

  task automatic workload_traffic();
    finished = 4 - workload_ports;
    for (int p = 0; p < workload_ports; p++)
      fork
        automatic int port = p;
        workload_port(port);
      join_none
    fork
      begin
        int k;
        k = 0;
        // one fabric snoop every other cycle, so that answers and filter snoops stay within the snoop channel
        while (cycle < traffic_end) begin
          @(posedge core_clk);
          if (snoop_every > 0 && cycle % snoop_every != 0) void'(snoop(make_line(k % 8, 200 + (k / 8) % 50, 7)));
          k++;
        end
        finished++;
      end
    join_none
    while (finished < 5) @(posedge core_clk);
  endtask

  task automatic workload_window_run(int settle = 1000, int length = 4096);
    longint phase_start;
    phase_start = cycle;
    window_start = phase_start + settle;
    window_end = window_start + length;
    window_lookups = 0;
    window_misses = 0;
    for (int i = 0; i < 5; i++) begin
      window_accepted[i] = 0;
      window_stalled[i] = 0;
    end
    traffic_end = window_end + 200;
    workload_traffic();
    wait_idle(4000, "workload");
    $display("workload: pattern %0d, %0d lookups (%0d misses) in %0d cycles from cycle %0d", pattern, window_lookups,
             window_misses, window_end - window_start, window_start);
    for (int p = 0; p < 4; p++)
      $display("workload: rc%0d accepted %0d, stalled %0d cycles", p, window_accepted[p], window_stalled[p]);
    $display("workload: fabric accepted %0d, stalled %0d cycles", window_accepted[4], window_stalled[4]);
  endtask

  task automatic workload_window(output real rate, input int settle = 1000, input int length = 4096);
    workload_window_run(settle, length);
    rate = real'(window_lookups) / real'(window_end - window_start);
  endtask

  // throughput after the completion FIFOs have been full and after a core reset; a slice short of a completion
  // credit fails the credit assertions of the slice and the top's completion FIFO here

  function automatic bit ports_stalled();
    for (int p = 0; p < 4; p++)
      if (!is_high(rc_req_valid[p]) || is_high(rc_req_ready[p]) || is_high(rc_cpl_valid[p])) return 1'b0;
    return 1'b1;
  endfunction

  // every port withholds its completion credits until all four have stalled for 64 cycles in a row
  task automatic fill_completion_fifos();
    int stalled;
    int waited;
    set_cpl_hold(4'hf);
    stalled = 0;
    waited = 0;
    while (stalled < 64 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
      stalled = ports_stalled() ? stalled + 1 : 0;
    end
    if (stalled < 64) model.error("root ports did not stall while their completion credits were withheld");
    $display("throughput: completion credits withheld for %0d cycles, every port stalled in the last %0d", waited,
             stalled);
    set_cpl_hold(4'h0);
  endtask

  task automatic test_throughput();
    real after_reset[3];
    real after_full[3];
    real reset_mean;
    real full_mean;

    u_fab.done_delay_min = 2;
    u_fab.done_delay_max = 4;
    u_ioc.done_delay_min = 2;
    u_ioc.done_delay_max = 4;
    snoop_every = 0;
    pattern = 0;
    reset_mean = 0.0;
    full_mean = 0.0;

    for (int round = 0; round < 3; round++) begin
      // the ports stop sending as the reset starts, so that no simulator's order of processes at a
      // reset edge decides which requests survive it
      traffic_end = cycle + 400;
      fork
        workload_traffic();
        begin
          wait_cycles(400);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_cycles(20);
          #(0.3);
          core_rst_n = 1'b1;
        end
      join
      wait_idle(4000, "traffic across the core reset");

      // each round draws new snoop-done delays, and the agents are seeded only after the reset, since
      // their own initial blocks race the seeding at time 0
      seed_agents(32'(seed + 1000 * round));
      warm_lines("warm-up after the core reset");
      miss_tag = 100;
      workload_window(after_reset[round]);

      // misses on new tags, so that they allocate as in the window before
      miss_tag = 110;
      fork
        workload_window_run(1500);
        begin
          wait_cycles(100);
          fill_completion_fifos();
        end
      join
      after_full[round] = real'(window_lookups) / real'(window_end - window_start);

      $display("throughput: round %0d, %0.3f lookups a cycle after the core reset, %0.3f after the full FIFOs", round,
               after_reset[round], after_full[round]);
      reset_mean += after_reset[round] / 3.0;
      full_mean += after_full[round] / 3.0;
    end

    $display("throughput: %0.3f lookups a cycle after a core reset, %0.3f after the completion FIFOs were full",
             reset_mean, full_mean);
  endtask

  // miss path at the snoop channel's bound, and review row MF-7's case: every request misses on a new line of
  // its slice and allocates way 0 or 1, so every lookup writes presence macro 0 while the done miss entries
  // wait for their updates to that macro

  task automatic test_misspath();
    longint start;
    longint misses_before;
    real rate;
    u_fab.done_delay_min = 1;
    u_fab.done_delay_max = 3;
    u_ioc.done_delay_min = 1;
    u_ioc.done_delay_max = 3;
    window_start = cycle + 300;
    window_end = window_start + 2048;
    finished = 0;
    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        misspath_port(port);
      join_none
    while (finished < 4) @(posedge core_clk);
    wait_idle(4000, "miss path");
    rate = real'(window_misses) / real'(window_end - window_start);
    $display("misspath: %0d filter snoops in %0d cycles", window_misses, window_end - window_start);
    $display("FIGURE misses_per_cycle %0.3f", rate);
    if (rate > 1.0) model.error("more than one filter snoop a cycle");
    // far below the bound only when the miss path stalls
    if (rate < 0.75) model.error("miss path below three filter snoops in four cycles");
    if (model.update_wait_max <= 2 * GUARD_AGE_LIMIT)
      model.error($sformatf("no done miss entry waited over %0d cycles, the update guard's age limit, so the run no longer drives its case",
                            2 * GUARD_AGE_LIMIT));
  endtask

  // latency without contention, arrivals in both slot phases

  task automatic test_latency();
    int tag;
    int count;
    model.measure_latency = 1'b1;
    count = 0;
    for (int i = 0; i < 24; i++) begin
      tag = issue(i % 4, make_line(i % 8, 3 + i, 7000 + i), 1'(i % 2));
      wait_done(i % 4, tag);
      wait_idle(500, "latency probe");
      wait_cycles(i % 3);
      tag = issue((i + 1) % 4, make_line(0, 0, i), 1'(i % 2), 1'b1, i % 3 == 0, i);
      wait_done((i + 1) % 4, tag);
      wait_idle(500, "latency probe");
      wait_cycles(1 + i % 2);
    end
    $display("latency: largest %0d cycles to fab_snp_valid, %0d to fab_mem_valid, arrivals %0d even and %0d odd",
             model.snoop_latency_max, model.memory_latency_max, model.latency_parity_seen[0],
             model.latency_parity_seen[1]);
    if (model.latency_parity_seen[0] == 0 || model.latency_parity_seen[1] == 0)
      model.error("latency probes did not arrive in both slot phases");
    $display("FIGURE latency_cycles %0d",
             model.snoop_latency_max > model.memory_latency_max ? model.snoop_latency_max : model.memory_latency_max);
    if (model.snoop_latency_max > 11) model.error("filter snoop later than 11 cycles after acceptance");
    if (model.memory_latency_max > 6) model.error("memory request later than 6 cycles after acceptance");
  endtask

  // core reset alone in mid-traffic, and short pulses

  task automatic first_cycle_access(output int tags[4]);
    // every port and the register port try in the first cycle after the reset ends
    for (int p = 0; p < 4; p++) tags[p] = issue(p, make_line(p, 33, 1400 + p), 1'b0);
    void'(snoop(make_line(5, 33, 1400)));
  endtask

  // the interface asks for three cycles low at least, and a shorter pulse may be missed by the synchronizer
  task automatic core_pulse(real width);
    realtime phase;
    phase = real'(rng.range(0, 9999)) / 1000.0;
    #(phase);
    core_rst_n = 1'b0;
    #(3.0 * period_ns + width);
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [LINE_W-1:0] earlier_lines[$];
    int tags[4];
    logic [31:0] data;

    $display("core_reset: traffic with pending and valid lines, then core_rst_n for 20 cycles");
    build_pool(4, 2, 6);
    set_random_delays();
    reg_set(2, 32'h01);
    fork
      run_traffic(800);
      begin
        wait_cycles(300);
        u_fab.done_hold_slices = 8'h08;
        wait_cycles(400);
        foreach (pool[i]) if (model.line_tracked(pool[i])) earlier_lines.push_back(pool[i]);
        for (int i = 0; i < 3; i++) earlier_lines.push_back(make_line(3, 77, 1500 + i));
        for (int i = 0; i < 3; i++) void'(issue(i, make_line(3, 77, 1500 + i), 1'b0));
        wait_cycles(60);
        fork
          begin
            logic [31:0] unused;
            u_reg.reg_quiet(5'd2, unused);
          end
        join_none
        wait_cycles(3);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        u_fab.done_hold_slices = '0;
        wait_cycles(20);
        #(0.3);
        core_rst_n = 1'b1;
        first_cycle_access(tags);
      end
    join
    model.register_written(2, 32'h0);
    wait_idle(4000, "traffic after the core reset");
    $display("core_reset: %0d lines valid or pending before the reset looked up again", earlier_lines.size());
    foreach (earlier_lines[i]) begin
      void'(issue(i % 4, earlier_lines[i], 1'b0));
      if (i % 8 == 7) wait_idle(2000, "lookups after the core reset");
    end
    wait_idle(2000, "lookups after the core reset");
    reg_check(2);

    $display("core_reset: register access in the first cycle after the reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(5);
    @(posedge reg_clk);
    #(1.0);
    core_rst_n = 1'b1;
    u_reg.reg_write(5'd2, 32'h0f, 1'b1);
    model.register_written(2, 32'h0f);
    reg_check(2);
    wait_idle(2000, "after the register access");

    $display("core_reset: short pulse after a completed write");
    reg_set(1, 32'h0);
    reg_check(1);
    core_pulse(real'(rng.range(200, 9000)) / 1000.0);
    wait_cycles(INIT_CYCLES + 40);
    reg_check(1);
    reg_check(2);
    single(0, make_line(4, 44, 1), 1'b0, 1);

    $display("core_reset: short pulse during a write");
    fork
      reg_set(2, 32'h3c);
      begin
        wait (reg_req === 1'b1);
        #(real'(rng.range(0, 20000)) / 1000.0);
        core_pulse(real'(rng.range(200, 9000)) / 1000.0);
      end
    join
    reg_check(2);
    reg_check(1);

    $display("core_reset: short pulses in mid-traffic");
    fork
      run_traffic(1200);
      begin
        wait_cycles(500);
        core_pulse(real'(rng.range(200, 9000)) / 1000.0);
        model.register_written(2, 32'h0);
      end
    join
    wait_idle(4000, "traffic after the pulses");
    reg_check(2);

    $display("core_reset: core_rst_n again during initialization");
    reg_set(1, 32'h0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_cycles(int'(rng.range(20, INIT_CYCLES - 20)));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(3);
    #(0.3);
    core_rst_n = 1'b1;
    wait_cycles(INIT_CYCLES + 40);
    for (int a = 0; a < 4; a++) reg_check(a);

    $display("core_reset: first lookups of every slice from all four ports at once");
    u_rc0.idle_percent = 0;
    u_rc1.idle_percent = 0;
    u_rc2.idle_percent = 0;
    u_rc3.idle_percent = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int p = 0; p < 4; p++) tags[p] = issue(p, make_line(slice, 47, 1 + p), 1'b0);
      for (int p = 0; p < 4; p++) expect_result(p, tags[p], 1);
      wait_idle(1000, "first lookups after the core reset");
    end
    for (int p = 0; p < 4; p++) single(p, make_line(2 * p, 46, 1), 1'b0, 1);
  endtask

  // register port reset alone

  task automatic reg_pulse(real width);
    realtime phase;
    phase = real'(rng.range(0, 9999)) / 1000.0;
    #(phase);
    reg_rst_n = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;

    build_pool(8, 2, 5);
    set_random_delays();
    reg_set(2, 32'h80);
    reg_set(1, 32'h1);

    $display("reg_reset: reg_rst_n for three register cycles in mid-traffic, during a read");
    fork
      run_traffic(1500);
      begin
        wait_cycles(400);
        fork
          reg_check(2);
          begin
            wait (reg_req === 1'b1);
            #(3.0);
            reg_rst_n = 1'b0;
            repeat (3) @(posedge reg_clk);
            #(3.0);
            reg_rst_n = 1'b1;
          end
        join
        reg_check(1);
        reg_check(2);

        $display("reg_reset: access in the first cycle after reg_rst_n ends");
        @(posedge reg_clk);
        #(1.0);
        reg_rst_n = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(1.0);
        reg_rst_n = 1'b1;
        u_reg.reg_write(5'd2, 32'h40, 1'b1);
        model.register_written(2, 32'h40);
        reg_check(2);
        reg_check(1);

        $display("reg_reset: short pulse during a write in mid-traffic");
        fork
          reg_set(2, 32'h20);
          begin
            wait (reg_req === 1'b1);
            #(real'(rng.range(0, 20000)) / 1000.0);
            reg_pulse(real'(rng.range(200, 9000)) / 1000.0);
          end
        join
        reg_check(2);
      end
    join
    wait_idle(4000, "traffic across the register reset");
    reg_check(2);

    $display("reg_reset: short pulse after a completed ERR_INJECT write");
    reg_set(2, 32'h0);
    reg_set(3, 32'h02);
    single(0, make_line(1, 99, 1), 1'b0, 1);
    reg_check(3);
    reg_pulse(real'(rng.range(200, 9000)) / 1000.0);
    repeat (12) @(posedge reg_clk);
    reg_check(3);
    single(1, make_line(1, 98, 1), 1'b0, 1);
    wait_reg_settle();
    reg_check(9);
    reg_check(17);

    $display("reg_reset: short pulse after a completed WAY_DISABLE write");
    reg_set(2, 32'h11);
    reg_pulse(real'(rng.range(200, 9000)) / 1000.0);
    repeat (12) @(posedge reg_clk);
    reg_check(2);
    reg_set(2, 32'h00);
    reg_check(2);
  endtask

  // register accesses cut by a core reset

  // an access with reg_req held, cut by core_rst_n at a random point of the cycle that follows `offset`
  // core edges after reg_req rose, is acknowledged before the pin fell or else after initialization,
  // and then performed again
  task automatic cut_access(bit is_write, int offset, inout int early, inout int again, inout int failed);
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] value;
    realtime start_at;
    realtime fall_at;
    realtime rise_at;
    realtime ack_at;
    string label;
    bit bad;

    bad = 1'b0;
    start_at = $realtime;
    data = is_write ? 32'(rng.range(1, 126)) : 32'd0;
    label = $sformatf("%s, core_rst_n %0d cycles after reg_req", is_write ? "WAY_DISABLE write" : "STATUS read",
                      offset);
    fork
      u_reg.transfer(is_write, is_write ? 5'd2 : 5'd0, data, result);
      begin
        wait (reg_req === 1'b1);
        wait_cycles(offset);
        #(period_ns * real'(rng.range(1, 999)) / 1000.0);
        fall_at = $realtime;
        core_rst_n = 1'b0;
        #(period_ns * real'(rng.range(3000, 8000)) / 1000.0);
        core_rst_n = 1'b1;
        rise_at = $realtime;
      end
    join
    ack_at = reg_ack_rose_at;
    while (!core_open) @(posedge core_clk);

    if (ack_at < start_at) begin
      bad = 1'b1;
      model.error($sformatf("%s: no reg_ack", label));
      expected = '0;
    end else if (ack_at < fall_at) begin
      expected = is_write ? 32'd0 : 32'd1;
    end else if (ack_at < core_open_at) begin
      bad = 1'b1;
      if (ack_at < rise_at)
        model.error($sformatf("%s: reg_ack rose while core_rst_n was asserted", label));
      else
        model.error($sformatf("%s: reg_ack rose %0d core cycles after core_rst_n rose, before initialization ended",
                              label, int'((ack_at - rise_at) / period_ns)));
      expected = is_write ? data : 32'd1;
    end else begin
      expected = is_write ? data : 32'd1;
    end

    if (is_write) begin
      u_reg.reg_quiet(5'd2, value);
      if (value !== expected) begin
        bad = 1'b1;
        model.error($sformatf("%s: WAY_DISABLE reads %02h after the reset, written %02h", label, value, data));
      end
      model.register_written(2, value);
    end else if (result !== expected) begin
      bad = 1'b1;
      model.error($sformatf("%s: STATUS read returned %0d", label, result));
    end
    if (bad) failed++;
    else if (ack_at < fall_at) early++;
    else again++;
    repeat (int'(rng.range(1, 4))) @(posedge reg_clk);
  endtask

  task automatic test_reset_access();
    int early;
    int again;
    int failed;

    max_cycles = cycle + 200000;
    for (int variant = 0; variant < 2; variant++) begin
      $display("reset_access: %s with reg_req held, core_rst_n from 33 to 55 cycles after reg_req rose, four rounds",
               variant == 0 ? "WAY_DISABLE writes" : "STATUS reads");
      early = 0;
      again = 0;
      failed = 0;
      for (int round = 0; round < 4; round++)
        for (int offset = 33; offset <= 55; offset++) cut_access(variant == 0, offset, early, again, failed);
      $display("reset_access: %0d cuts, %0d acknowledged before core_rst_n fell, %0d acknowledged after initialization, %0d failed",
               4 * 23, early, again, failed);
    end
  endtask

  // ready outputs at a core reset

  task automatic test_reset_ready();
    int tags[4];
    int id;

    u_rc0.idle_percent = 100;
    u_rc1.idle_percent = 100;
    u_rc2.idle_percent = 100;
    u_rc3.idle_percent = 100;
    u_fab.snoop_idle_percent = 100;
    u_rc0.reset_offer = 1'b1;
    u_rc1.reset_offer = 1'b1;
    u_rc2.reset_offer = 1'b1;
    u_rc3.reset_offer = 1'b1;
    u_fab.reset_offer = 1'b1;

    $display("reset_ready: 40 core resets at random points of a cycle, every port offering from the fall on");
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < 4; p++) tags[p] = issue(p, make_line((n + 2 * p) % SLICES, 60 + p, 1 + n), n % 3 == p);
      id = snoop(make_line((n + 1) % SLICES, 70, 1 + n));
      @(posedge core_clk);
      #(period_ns * real'(rng.range(1, 999)) / 1000.0);
      core_rst_n = 1'b0;
      #(period_ns * real'(rng.range(3000, 8000)) / 1000.0);
      core_rst_n = 1'b1;
      for (int p = 0; p < 4; p++) wait_done(p, tags[p], INIT_CYCLES + 400);
      wait_snoop_resolved(id);
      wait_idle(1000, "requests offered through the reset");
    end
    $display("reset_ready: 160 requests and 40 fabric snoops offered through a reset, each completed after initialization");
  endtask

  task automatic test_random(bit stress);
    if (stress) build_pool(3, 2, 10);
    else build_pool(8, 3, 9);
    set_random_delays();
    if (stress) begin
      request_percent = 80;
      snoop_percent = 40;
      nosnoop_percent = 20;
    end
    fork
      run_traffic(stress ? 4000 : 3500);
      if (stress)
        begin
          // every credit channel and the I/O cache port withheld in turn
          wait_cycles(600);
          u_fab.snp_credit_hold = 1'b1;
          wait_cycles(200);
          u_fab.snp_credit_hold = 1'b0;
          wait_cycles(200);
          u_ioc.ready_hold = 1'b1;
          wait_cycles(600);
          u_ioc.ready_hold = 1'b0;
          wait_cycles(200);
          u_fab.done_hold_slices = 8'h03;
          wait_cycles(200);
          u_fab.done_hold_slices = 8'h00;
          u_fab.rsp_credit_hold = 1'b1;
          wait_cycles(200);
          u_fab.rsp_credit_hold = 1'b0;
          u_fab.mem_credit_hold = 1'b1;
          wait_cycles(200);
          u_fab.mem_credit_hold = 1'b0;
          for (int p = 0; p < 4; p++) begin
            set_cpl_hold(4'(1 << p));
            wait_cycles(150);
          end
          set_cpl_hold(4'h0);
        end
    join
    wait_idle(6000, "random traffic");
    for (int a = 0; a < 32; a++) reg_check(a);
  endtask

  function automatic void seed_agents(int unsigned value);
    u_rc0.seed(value);
    u_rc1.seed(value);
    u_rc2.seed(value);
    u_rc3.seed(value);
    u_fab.seed(value);
    u_ioc.seed(value);
  endfunction

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
    rng = new(32'(seed));
    model = new();
    if ($value$plusargs("grant_delay=%d", grant_delay)) begin
      u_rc0.grant_delay = grant_delay;
      u_rc1.grant_delay = grant_delay;
      u_rc2.grant_delay = grant_delay;
      u_rc3.grant_delay = grant_delay;
    end
    seed_agents(32'(seed));
    next_snoop_id = 0;
    for (int p = 0; p < 4; p++) next_tag[p] = 0;
    $display("test %s, seed %0d, core clock %0.3f ns, register clock %0.1f ns", test_name, seed, period_ns,
             reg_period_ns);

    // message model case M7: a miss with its victim must open in an empty table beside the reserve of two
    if (PT_DEPTH < 4) model.error($sformatf("pending table of %0d entries is below 2 plus the reserve", PT_DEPTH));
    start_up();
    case (test_name)
      "collide": test_collide();
      "table": test_table();
      "order": test_order();
      // the sign-off takes at most twelve runs, so the repairs' tests also run inside older runs
      "parity": begin
        test_err_inject();
        test_parity();
      end
      "err_inject": test_err_inject();
      "workload": test_workload();
      "throughput": test_throughput();
      "misspath": test_misspath();
      "latency": test_latency();
      "core_reset": begin
        test_core_reset();
        test_reset_ready();
        test_reset_access();
      end
      "reg_reset": test_reg_reset();
      "reset_access": test_reset_access();
      "reset_ready": test_reset_ready();
      "stress": test_random(1'b1);
      default: test_random(1'b0);
    endcase
    wait_idle(4000, "end of run");
    finish_run();
  end

endmodule
