// Update guard checks, bound into the design for the project's own guard check; the sign-off bench
// does not reach inside the design, so it leaves them out. They read only the guard's inputs and
// its hold, and state the specification's section Update guard without its snapshot and age:
// - hold is set only when a miss entry has been done through LIMIT counted write slots (write slots
//   outside hold) without a break;
// - once set, hold ends in the cycle after every entry that was done when it was set has closed.
// Each starts only once its reset has been seen, which the simulator's zero start gives.

module update_guard_check #(
  parameter int DEPTH = 41,
  parameter int LIMIT = 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic             phase_r,
  input logic [DEPTH-1:0] pt_done,
  input logic             hold
);
  localparam int SLOT_W = $clog2(LIMIT + 2);

  // write slots counted while each entry has been done without a break, held at LIMIT + 1
  logic [SLOT_W-1:0] slots[DEPTH];
  logic [DEPTH-1:0] done_q;
  logic [DEPTH-1:0] held;
  logic hold_q;
  logic seen_reset = 1'b0;
  int oldest;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      seen_reset <= (rst_n === 1'b0) || seen_reset;
      for (int e = 0; e < DEPTH; e++) slots[e] <= '0;
      done_q <= '0;
      held <= '0;
      hold_q <= 1'b0;
    end else if (seen_reset) begin
      oldest = 0;
      for (int e = 0; e < DEPTH; e++) if (int'(slots[e]) > oldest) oldest = int'(slots[e]);
      if (hold && !hold_q) begin
        assert (oldest >= LIMIT)
          else $error("update guard: hold set while the longest done miss entry has waited %0d write slots, under the limit of %0d",
                      oldest, LIMIT);
      end
      if (hold && hold_q) begin
        assert (held != '0)
          else $error("update guard: hold kept after every entry done at its start has closed");
      end

      for (int e = 0; e < DEPTH; e++) begin
        if (!pt_done[e]) slots[e] <= '0;
        else if (phase_r && !hold && int'(slots[e]) <= LIMIT) slots[e] <= slots[e] + 1'b1;
      end
      if (hold && !hold_q) held <= done_q & pt_done;
      else if (hold) held <= held & pt_done;
      done_q <= pt_done;
      hold_q <= hold;
    end
  end
endmodule

bind slice_update_guard update_guard_check #(
  .DEPTH(sf_pkg::PT_DEPTH), .LIMIT(sf_pkg::UPDATE_AGE_LIMIT)
) u_guard_check (
  .clk(clk), .rst_n(rst_n), .phase_r(phase_r), .pt_done(pt_done), .hold(hold)
);
