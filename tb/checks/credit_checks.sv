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

// the completion FIFO beside a slice returns a credit for every head taken
module fifo_credit_check (
  input logic clk,
  input logic rst_n,
  input logic credit,
  input logic take
);
  logic take_q;

  always @(posedge clk) take_q <= take;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (credit == take_q) else $error("completion FIFO credit %0d for head taken %0d", credit, take_q);
    end
  end
endmodule

bind filter_slice slice_credit_check #(
  .OUT_W($bits(cpl_out)), .COUNT_W($bits(cpl_count)), .DEPTH(sf_pkg::TOP_CPL_FIFO_DEPTH)
) u_credit_check (
  .clk(clk), .rst_n(rst_n), .available(cpl_available), .sent(cpl_out), .queued(cpl_count)
);

bind top_cpl_fifo fifo_credit_check u_credit_check (
  .clk(clk), .rst_n(rst_n), .credit(credit), .take(take)
);
