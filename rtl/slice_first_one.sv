module slice_first_one #(
  parameter int N = 8,
  parameter int W = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0] request,
  output logic [N-1:0] grant,
  output logic [W-1:0] index,
  output logic         found
);

  logic [N-1:0] covered;

  // parallel prefix or, log2(N) levels
  always_comb begin
    covered = request;
    for (int step = 1; step < N; step = step * 2) begin
      covered = covered | (covered << step);
    end
  end

  assign grant = request & ~(covered << 1);
  assign found = covered[N-1];

  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        index = index | W'(i);
      end
    end
  end

endmodule
