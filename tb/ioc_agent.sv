module ioc_agent
  import sf_pkg::*;
  import sf_random_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              binv_valid,
  output logic              binv_ready,
  input  logic [BINV_W-1:0] binv_data,
  output logic              done_valid,
  output logic [DTAG_W-1:0] done_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [DTAG_W-1:0] tag;
    longint            due;
  } done_t;

  sf_random rng;

  // knobs
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit done_hold = 1'b0;
  int done_delay_min = 2;
  int done_delay_max = 10;

  longint now;
  done_t dones[$];
  int accepted;

  initial rng = new(401);

  function void seed(int unsigned value);
    rng = new(value * 7 + 401);
  endfunction

  // a done that answers no back-invalidate, sent at the next free cycle
  function void push_done(logic [DTAG_W-1:0] tag);
    dones.push_back('{tag: tag, due: now});
  endfunction

  function int pending();
    return dones.size();
  endfunction

  // accepts back-invalidates and answers each with one done, in any order
  always @(posedge clk or negedge rst_n) begin
    int pick;
    if (!rst_n) begin
      binv_ready <= 1'b0;
      done_valid <= 1'b0;
      done_data <= '0;
      dones.delete();
      now = 0;
    end else begin
      now++;
      if (binv_valid === 1'b1 && binv_ready) begin
        accepted++;
        dones.push_back('{tag: binv_data[48:40], due: now + longint'(rng.range(done_delay_min, done_delay_max))});
      end
      binv_ready <= !ready_hold && rng.chance(32'(ready_percent));
      pick = -1;
      if (!done_hold)
        foreach (dones[i]) if (dones[i].due <= now && (pick < 0 || rng.chance(30))) pick = i;
      if (pick >= 0) begin
        done_valid <= 1'b1;
        done_data <= dones[pick].tag;
        dones.delete(pick);
      end else begin
        done_valid <= 1'b0;
      end
    end
  end

endmodule
