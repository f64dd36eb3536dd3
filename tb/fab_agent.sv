module fab_agent
  import sf_pkg::*;
  import sf_random_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 in_valid,
  input  logic                 in_ready,
  output logic [FAB_IN_W-1:0]  in_data,
  input  logic                 snp_valid,
  input  logic [FAB_OUT_W-1:0] snp_data,
  output logic                 snp_credit,
  output logic                 snp_rsp_credit,
  input  logic                 mem_valid,
  input  logic [FAB_OUT_W-1:0] mem_data,
  output logic                 mem_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [DTAG_W-1:0] tag;
    longint            due;
  } done_t;

  typedef struct {
    logic [DTAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    bit                write;
  } seen_t;

  sf_random rng;
  sf_random credit_rng;

  // knobs
  bit auto_done = 1'b1;
  bit done_hold = 1'b0;
  logic [SLICES-1:0] done_hold_slices = '0;
  int done_delay_min = 2;
  int done_delay_max = 12;
  int snoop_idle_percent = 0;
  int snp_credit_percent = 100;
  int rsp_credit_percent = 100;
  int mem_credit_percent = 100;
  bit snp_credit_hold = 1'b0;
  bit rsp_credit_hold = 1'b0;
  bit mem_credit_hold = 1'b0;
  int initial_snp_credits = 15;
  int initial_rsp_credits = 15;
  int initial_mem_credits = 15;
  bit reset_offer = 1'b0;

  longint now;
  done_t dones[$];
  logic [FAB_IN_W-1:0] inbound[$];
  seen_t seen[$];
  int snp_owed;
  int rsp_owed;
  int mem_owed;
  int sent_snoops;
  int sent_dones;

  initial begin
    rng = new(301);
    credit_rng = new(302);
  end

  function void seed(int unsigned value);
    rng = new(value * 7 + 301);
    credit_rng = new(value * 7 + 302);
  endfunction

  // fabric snoops and hand-made messages go out in the order pushed
  function void push(logic [FAB_IN_W-1:0] data);
    inbound.push_back(data);
  endfunction

  function int pending();
    return inbound.size() + dones.size() + (in_valid === 1'b1 ? 1 : 0);
  endfunction

  function bit done_released(logic [DTAG_W-1:0] tag);
    return !done_hold && !done_hold_slices[tag[DTAG_W-1:ENTRY_W]];
  endfunction

  // inbound driver: snoop-dones that are due go first
  always @(posedge clk or negedge rst_n) begin
    int pick;
    if (!rst_n) begin
      dones.delete();
      seen.delete();
      now = 0;
      // a neighbour that is not reset with the filter keeps offering its next message
      if (!reset_offer) begin
        in_valid <= 1'b0;
        in_data <= '0;
        inbound.delete();
      end else if (!in_valid && inbound.size() > 0) begin
        in_data <= inbound.pop_front();
        in_valid <= 1'b1;
      end
    end else begin
      now++;
      if (in_valid && in_ready) begin
        if (in_data[63]) sent_dones++;
        else sent_snoops++;
      end
      if (auto_done && snp_valid === 1'b1 && !snp_data[95])
        dones.push_back('{tag: snp_data[48:40], due: now + longint'(rng.range(done_delay_min, done_delay_max))});
      if (snp_valid === 1'b1 && !snp_data[95])
        seen.push_back('{tag: snp_data[48:40], line: snp_data[LINE_W-1:0], write: snp_data[49]});
      if (seen.size() > 256) void'(seen.pop_front());
      if (!in_valid || in_ready) begin
        pick = -1;
        foreach (dones[i]) if (pick < 0 && dones[i].due <= now && done_released(dones[i].tag)) pick = i;
        if (pick >= 0) begin
          in_data <= {1'b1, 54'd0, dones[pick].tag};
          in_valid <= 1'b1;
          dones.delete(pick);
        end else if (inbound.size() > 0 && !rng.chance(32'(snoop_idle_percent))) begin
          in_data <= inbound.pop_front();
          in_valid <= 1'b1;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // credits of the three outbound classes, first driven after the second edge after reset
  int credit_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snp_credit <= 1'b0;
      snp_rsp_credit <= 1'b0;
      mem_credit <= 1'b0;
      snp_owed = initial_snp_credits;
      rsp_owed = initial_rsp_credits;
      mem_owed = initial_mem_credits;
      credit_wait = 0;
    end else begin
      credit_wait++;
      if (snp_valid === 1'b1 && !snp_data[95]) snp_owed++;
      if (snp_valid === 1'b1 && snp_data[95]) rsp_owed++;
      if (mem_valid === 1'b1) mem_owed++;
      snp_credit <= 1'b0;
      snp_rsp_credit <= 1'b0;
      mem_credit <= 1'b0;
      if (credit_wait > 2 && snp_owed > 0 && !snp_credit_hold && credit_rng.chance(32'(snp_credit_percent))) begin
        snp_credit <= 1'b1;
        snp_owed--;
      end
      if (credit_wait > 2 && rsp_owed > 0 && !rsp_credit_hold && credit_rng.chance(32'(rsp_credit_percent))) begin
        snp_rsp_credit <= 1'b1;
        rsp_owed--;
      end
      if (credit_wait > 2 && mem_owed > 0 && !mem_credit_hold && credit_rng.chance(32'(mem_credit_percent))) begin
        mem_credit <= 1'b1;
        mem_owed--;
      end
    end
  end

endmodule
