module top_rr #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] pick
);

  logic [N-1:0] above_q;
  logic [N-1:0] upper;
  logic [N-1:0] upper_pick;
  logic [N-1:0] any_pick;
  logic [N-1:0] above_pick;

  // round robin: the first request after the last winner, else the first request
  assign upper = request & above_q;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper_pick[i] = upper[i];
      any_pick[i] = request[i];
      for (int k = 0; k < i; k++) begin
        upper_pick[i] = upper_pick[i] && !upper[k];
        any_pick[i] = any_pick[i] && !request[k];
      end
    end
  end

  assign pick = (|upper) ? upper_pick : any_pick;

  // inputs after the winner
  always_comb begin
    for (int i = 0; i < N; i++) begin
      above_pick[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        above_pick[i] = above_pick[i] || pick[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance) begin
      above_q <= above_pick;
    end
  end

endmodule
