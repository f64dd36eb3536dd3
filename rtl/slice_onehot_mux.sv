module slice_onehot_mux #(
  parameter int N = 8,
  parameter int W = 8
) (
  input  logic [N-1:0]        select,
  input  logic [N-1:0][W-1:0] data,
  output logic [W-1:0]        out
);

  always_comb begin
    out = '0;
    for (int i = 0; i < N; i++) begin
      out = out | (data[i] & {W{select[i]}});
    end
  end

endmodule
