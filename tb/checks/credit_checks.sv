// Completion credit checks, bound into the design for the project's own credit check and the
// throughput cases; the sign-off bench does not reach inside the design, so it leaves them out.
// Each starts only once its reset has been seen, which the simulator's zero start gives.

// a slice holds a completion credit exactly while fewer completions than the top's FIFO depth
// are sent and not credited back
module slice_credit_check #(
  parameter int OUT_W = 4,
  parameter int COUNT_W = 3,
  parameter int DEPTH = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic               available,
  input logic [OUT_W-1:0]   sent,
  input logic [COUNT_W-1:0] queued
);
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (available == ((sent - OUT_W'(queued)) < OUT_W'(DEPTH)))
        else $error("slice completion credit: available %0d with %0d sent and %0d queued", available, sent, queued);
    end
  end
endmodule

// the completion FIFO beside a slice, against a queue of its entries in arrival order: each take
// removes the oldest entry for its root port, and one credit a cycle returns for the entries taken.
// A root port's head is offered while an entry for it is stored, unless that oldest entry is of a
// held line and an older fill of the same set was stored before the edge. The back-invalidate FIFO
// is held while an entry stored when the slice sent a back-invalidate was stored before the edge,
// or when the slice sends one beside a stored or new entry.
module fifo_credit_check #(
  parameter int KEYS = 4,
  parameter int LINE_W = 1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              credit,
  input logic [KEYS-1:0]   request,
  input logic              in_valid,
  input logic [KEYS-1:0]   in_key,
  input logic              in_fill,
  input logic              in_held,
  input logic [LINE_W-1:0] in_line,
  input logic [KEYS-1:0]   take,
  input logic              fence,
  input logic              fenced_next
);
  typedef struct {
    int key;
    bit fill;
    bit held;
    logic [LINE_W-1:0] line;
    bit fenced;
    bit gone;
  } entry_t;

  entry_t stored[$];
  int owed;
  bit credit_due;
  logic [KEYS-1:0] request_due;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      stored.delete();
      owed = 0;
      credit_due = 1'b0;
      request_due = '0;
    end else begin
      bit fenced_due;
      assert (credit == credit_due)
        else $error("completion FIFO credit %0d, expected %0d with %0d credits owed", credit, credit_due, owed);
      assert (request == request_due)
        else $error("completion FIFO heads %b, expected %b", request, request_due);
      fenced_due = fence && (stored.size() > 0 || in_valid);
      foreach (stored[i]) if (stored[i].fenced) fenced_due = 1'b1;
      assert (fenced_next == fenced_due)
        else $error("completion FIFO holds back-invalidates %0d, expected %0d", fenced_next, fenced_due);

      for (int k = 0; k < KEYS; k++) begin
        if (take[k]) begin
          int found;
          found = -1;
          foreach (stored[i]) if (found < 0 && stored[i].key == k) found = i;
          assert (found >= 0) else $error("completion FIFO head %0d taken with no entry for it", k);
          if (found >= 0) begin
            if (stored[found].held)
              for (int i = 0; i < found; i++)
                assert (!(stored[i].fill && stored[i].line == stored[found].line))
                  else $error("completion FIFO head %0d of a held line taken before an older fill of its set", k);
            stored[found].gone = 1'b1;
          end
          owed++;
        end
      end
      credit_due = owed > 0;
      if (credit_due) owed--;
      if (in_valid) begin
        int key;
        key = -1;
        for (int k = 0; k < KEYS; k++) if (in_key[k]) key = k;
        assert ($onehot(in_key)) else $error("completion FIFO entry with key %b", in_key);
        stored.push_back('{key: key, fill: in_fill, held: in_held, line: in_line, fenced: 1'b0, gone: 1'b0});
      end
      if (fence) foreach (stored[i]) if (!stored[i].gone) stored[i].fenced = 1'b1;
      request_due = '0;
      for (int k = 0; k < KEYS; k++) begin
        int head;
        head = -1;
        foreach (stored[i]) if (head < 0 && !stored[i].gone && stored[i].key == k) head = i;
        if (head >= 0) begin
          request_due[k] = 1'b1;
          if (stored[head].held)
            for (int i = 0; i < head; i++)
              if (stored[i].fill && stored[i].line == stored[head].line) request_due[k] = 1'b0;
        end
      end
      for (int i = stored.size() - 1; i >= 0; i--) if (stored[i].gone) stored.delete(i);
    end
  end
endmodule

bind filter_slice slice_credit_check #(
  .OUT_W($bits(cpl_out)), .COUNT_W($bits(cpl_count)), .DEPTH(sf_pkg::TOP_CPL_FIFO_DEPTH)
) u_credit_check (
  .clk(clk), .rst_n(rst_n), .available(cpl_available), .sent(cpl_out), .queued(cpl_count)
);

bind top_cpl_fifo fifo_credit_check #(.KEYS(KEYS), .LINE_W(LINE_W)) u_credit_check (
  .clk(clk), .rst_n(rst_n), .credit(credit), .request(request), .in_valid(in_valid), .in_key(in_key),
  .in_fill(in_fill), .in_held(in_held), .in_line(in_line), .take(take), .fence(fence), .fenced_next(fenced_next)
);
