module top_reg_core
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    reg_port_rst_n,

  // bridge, register port side
  input  logic                    req_toggle,
  input  logic                    req_write,
  input  logic [REG_ADDR_W-1:0]   req_addr,
  input  logic [31:0]             req_wdata,
  input  logic                    reg_up,
  input  logic                    core_up_seen,
  output logic                    done_toggle,
  output logic [31:0]             rdata,
  output logic                    core_up,
  output logic                    reg_up_seen,

  // slices
  input  logic [SLICES-1:0]       init_done,
  input  logic [SLICES-1:0]       err_inject_used,
  input  logic [SLICES-1:0]       perr_valid,
  input  logic [SLICES*SET_W-1:0] perr_set,
  input  logic [SLICES*WAY_W-1:0] perr_way,
  output logic                    open,
  output logic                    alloc_en,
  output logic [WAYS-1:0]         way_disable,
  output logic [SLICES-1:0]       err_inject,
  output logic [SLICES*8-1:0]     perr_gray
);

  logic req_sync;
  logic reg_port_up;
  logic echo;
  logic [1:0] settle_q;
  logic run;
  logic req_seen_q;
  logic req_new;
  logic req_new_q;
  logic access;
  logic done_due_q;
  logic [31:0] read_word;
  logic [7:0] perr_count_q [SLICES];
  logic [SLICES-1:0] log_valid_q;
  logic [SET_W-1:0] log_set_q [SLICES];
  logic [WAY_W-1:0] log_way_q [SLICES];
  logic write_ctrl;
  logic write_way_disable;
  logic write_err_inject;
  logic [SLICES-1:0] clear_log;
  logic unused_wdata;

  // crossings
  sync_cell u_req_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  sync_cell u_reg_up_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(reg_up),
    .q(reg_up_seen)
  );

  sync_cell u_echo_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(core_up_seen),
    .q(echo)
  );

  // The register port's pin stops this half within three core cycles, long before the register
  // half clears its toggle and held words at its own third edge. It is sampled rather than used as
  // a clear, so that its fall cannot cut a register write halfway.
  sync_cell u_reg_port_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(reg_port_rst_n),
    .q(reg_port_up)
  );

  // reset handshake: rise only after the register side has seen this half down,
  // and run only while both halves are up and have seen each other up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      core_up <= 1'b0;
      open <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if ((settle_q == 2'd3) && !echo) begin
        core_up <= 1'b1;
      end
      open <= &init_done;
    end
  end

  assign run = core_up && reg_up_seen && echo && open && reg_port_up;

  // bridge: a new toggle is taken only if the register side is still up one cycle later
  assign req_new = req_sync != req_seen_q;
  assign access = req_new && req_new_q && run;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      req_seen_q <= 1'b0;
      req_new_q <= 1'b0;
      done_due_q <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      req_new_q <= req_new && !access;
      if (access) begin
        req_seen_q <= req_sync;
      end
      done_due_q <= access;
      if (done_due_q) begin
        done_toggle <= !done_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (access) begin
      rdata <= read_word;
    end
  end

  // registers
  assign unused_wdata = ^req_wdata[30:WAYS];
  assign write_ctrl = access && req_write && (req_addr == REG_CTRL);
  assign write_way_disable = access && req_write && (req_addr == REG_WAY_DISABLE) && (req_wdata[WAYS-1:0] != '1);
  assign write_err_inject = access && req_write && (req_addr == REG_ERR_INJECT);

  for (genvar s = 0; s < SLICES; s++) begin : g_clear
    assign clear_log[s] = access && req_write && (req_addr == (REG_PERR_LOG + 5'(s))) && req_wdata[31];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_en <= 1'b1;
      way_disable <= '0;
      err_inject <= '0;
    end else begin
      if (write_ctrl) begin
        alloc_en <= req_wdata[0];
      end
      if (write_way_disable) begin
        way_disable <= req_wdata[WAYS-1:0];
      end
      if (write_err_inject) begin
        err_inject <= req_wdata[SLICES-1:0];
      end else begin
        err_inject <= err_inject & ~err_inject_used;
      end
    end
  end

  // parity error counts and logs
  for (genvar s = 0; s < SLICES; s++) begin : g_perr
    logic [7:0] count_next;

    assign count_next = perr_count_q[s] + 8'(perr_valid[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        perr_count_q[s] <= '0;
        perr_gray[s*8 +: 8] <= '0;
        log_valid_q[s] <= 1'b0;
        log_set_q[s] <= '0;
        log_way_q[s] <= '0;
      end else begin
        perr_count_q[s] <= count_next;
        perr_gray[s*8 +: 8] <= count_next ^ (count_next >> 1);
        if (perr_valid[s] && (clear_log[s] || !log_valid_q[s])) begin
          log_valid_q[s] <= 1'b1;
          log_set_q[s] <= perr_set[s*SET_W +: SET_W];
          log_way_q[s] <= perr_way[s*WAY_W +: WAY_W];
        end else if (clear_log[s]) begin
          log_valid_q[s] <= 1'b0;
          log_set_q[s] <= '0;
          log_way_q[s] <= '0;
        end
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (req_addr == REG_STATUS) begin
      read_word[0] = open;
    end
    if (req_addr == REG_CTRL) begin
      read_word[0] = alloc_en;
    end
    if (req_addr == REG_WAY_DISABLE) begin
      read_word[WAYS-1:0] = way_disable;
    end
    if (req_addr == REG_ERR_INJECT) begin
      read_word[SLICES-1:0] = err_inject;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (req_addr == (REG_PERR_LOG + 5'(s))) begin
        read_word = {log_valid_q[s], 20'd0, log_way_q[s], log_set_q[s]};
      end
    end
  end

endmodule
