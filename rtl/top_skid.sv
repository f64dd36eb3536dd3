module top_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit BYPASS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             full,
  output logic             credit
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0] rd_q;
  logic [PTR_W-1:0] wr_q;
  logic [PTR_W:0] count_q;
  logic empty;
  logic bypass_take;
  logic push;
  logic pop;

  assign empty = (count_q == '0);
  assign full = (count_q == (PTR_W+1)'(DEPTH));
  assign bypass_take = BYPASS && empty && out_take;
  assign push = in_valid && !bypass_take;
  assign pop = out_take && !empty;

  assign out_valid = !empty || (BYPASS && in_valid);
  assign out_data = (BYPASS && empty) ? in_data : entries[rd_q];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(push && (wr_q == PTR_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= in_data;
    end

    assign entries[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q <= '0;
      wr_q <= '0;
      count_q <= '0;
      credit <= 1'b0;
    end else begin
      rd_q <= rd_q + PTR_W'(pop);
      wr_q <= wr_q + PTR_W'(push);
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      credit <= out_take;
    end
  end

endmodule
