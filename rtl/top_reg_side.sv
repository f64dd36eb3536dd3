module top_reg_side
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    bridge_rst_n,

  // register port
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // bridge, core side
  output logic                    req_toggle,
  output logic                    req_write,
  output logic [REG_ADDR_W-1:0]   req_addr,
  output logic [31:0]             req_wdata,
  input  logic                    done_toggle,
  input  logic [31:0]             core_rdata,
  input  logic                    core_up,
  input  logic                    reg_up_seen,
  output logic                    reg_up,
  output logic                    core_up_seen,
  input  logic [SLICES*8-1:0]     perr_gray
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t state_q;
  logic req_q;
  logic write_q;
  logic [REG_ADDR_W-1:0] addr_q;
  logic [31:0] wdata_q;
  logic done_sync;
  logic echo;
  logic [1:0] settle_q;
  logic run;
  logic done_match;
  logic done_match_q;
  logic [SLICES*8-1:0] gray_sync;
  logic [7:0] perr_count [SLICES];
  logic [31:0] read_word;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // request and done toggles with held words, after the reference DDR2 AHB interface,
  // section on clock domain crossing

  // The handshake's synchronizers clear from either reset pin, so that run falls with the pin and
  // a done toggle still crossing from before a core reset is never acknowledged.
  sync_cell u_done_sync (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .d(done_toggle),
    .q(done_sync)
  );

  sync_cell u_core_up_sync (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .d(core_up),
    .q(core_up_seen)
  );

  sync_cell u_echo_sync (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .d(reg_up_seen),
    .q(echo)
  );

  for (genvar i = 0; i < SLICES*8; i++) begin : g_gray
    sync_cell u_sync (
      .clk(clk),
      .rst_n(port_rst_n),
      .d(perr_gray[i]),
      .q(gray_sync[i])
    );
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign perr_count[s][b] = ^gray_sync[s*8+b +: 8-b];
    end
  end

  // reset handshake, as on the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      reg_up <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if ((settle_q == 2'd3) && !echo) begin
        reg_up <= 1'b1;
      end
    end
  end

  assign run = reg_up && core_up_seen && echo;

  // the done toggle counts only if the core side is still up one cycle later
  assign done_match = (state_q == BUSY) && (done_sync == req_toggle);

  always_comb begin
    read_word = core_rdata;
    if (req_addr[REG_ADDR_W-1:3] == REG_PERR_COUNT[REG_ADDR_W-1:3]) begin
      read_word = {24'd0, perr_count[req_addr[2:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      state_q <= IDLE;
      req_toggle <= 1'b0;
      done_match_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      done_match_q <= done_match;
      case (state_q)
        IDLE: begin
          if (req_q) begin
            req_toggle <= !req_toggle;
            state_q <= BUSY;
          end
        end
        BUSY: begin
          if (done_match && done_match_q) begin
            reg_ack <= 1'b1;
            state_q <= ACK;
          end
        end
        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // held for the core side from the toggle until the next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      reg_rdata <= '0;
    end else begin
      if ((state_q == IDLE) && req_q && run) begin
        req_write <= write_q;
        req_addr <= addr_q;
        req_wdata <= wdata_q;
      end
      if ((state_q == BUSY) && done_match && done_match_q && run) begin
        reg_rdata <= read_word;
      end
    end
  end

endmodule
