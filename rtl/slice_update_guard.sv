// Bound on the wait of a done miss entry for its presence update (review row MF-7).
// The guard takes a snapshot of the done miss entries when it holds none, drops each entry of it
// that closes, and counts the write slots while the snapshot is not empty. Once the count reaches
// UPDATE_AGE_LIMIT, hold stays set until every entry of the snapshot has closed: the decision stage
// then opens no miss or forward entry, so no lookup writes a presence macro, and the updates take
// every write slot with completion room. A lookup decided under hold waits for the next close and
// looks up again. The specification's bound on the wait follows from the limit and the table depth.
module slice_update_guard
  import sf_pkg::*;
#(
  parameter int LIMIT = UPDATE_AGE_LIMIT,
  parameter int AGE_W = $clog2(LIMIT + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  // 1 in the cycle before a write slot
  input  logic                phase_r,
  // done miss entries of the pending table
  input  logic [PT_DEPTH-1:0] pt_done,
  output logic                hold
);

  logic [PT_DEPTH-1:0] snap;
  logic [PT_DEPTH-1:0] snap_next;
  logic [AGE_W-1:0] age;
  logic [AGE_W-1:0] age_next;
  logic snap_any;

  // hold is kept in a register of its own, computed from the next state
  assign snap_any = |snap;
  assign snap_next = snap_any ? (snap & pt_done) : pt_done;

  always_comb begin
    age_next = age;
    if (!snap_any) begin
      age_next = '0;
    end else if (phase_r && !hold) begin
      age_next = age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap <= '0;
      age <= '0;
      hold <= 1'b0;
    end else begin
      snap <= snap_next;
      age <= age_next;
      hold <= (|snap_next) && (age_next == AGE_W'(LIMIT));
    end
  end

endmodule
