module top_credit #(
  parameter int INIT = 0,
  parameter int MAX = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_return,
  input  logic spend,
  output logic available
);

  // thermometer count, so that the send side sees a flop and not an adder
  logic [MAX-1:0] level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX; i++) begin
        level_q[i] <= (i < INIT);
      end
    end else if (credit_return && !spend) begin
      level_q <= {level_q[MAX-2:0], 1'b1};
    end else if (spend && !credit_return) begin
      level_q <= {1'b0, level_q[MAX-1:1]};
    end
  end

  assign available = level_q[0];

endmodule
