module top_rr #(
  parameter int N = 4,
  parameter bit STAY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic [N-1:0] more,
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

  // A winner with another entry behind its request (more) keeps the first place for one more grant,
  // so a backlog left at one input drains instead of waiting a full round for each entry. An input
  // wins at most twice in a row, so between two grants of one input every other input wins at most
  // twice.
  logic [N-1:0] above_next;

  if (STAY) begin : g_stay
    logic [N-1:0] stayed_q;
    logic stay;

    assign stay = |(pick & more & ~stayed_q);
    assign above_next = stay ? (above_pick | pick) : above_pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stayed_q <= '0;
      end else if (advance) begin
        stayed_q <= stay ? pick : '0;
      end
    end
  end else begin : g_pass
    logic [N-1:0] unused_more;

    assign above_next = above_pick;
    assign unused_more = more;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance) begin
      above_q <= above_next;
    end
  end

endmodule
