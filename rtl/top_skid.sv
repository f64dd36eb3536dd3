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

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] rd_q;
  logic [DEPTH-1:0] wr_q;
  logic [DEPTH-1:0] valid_next;
  logic [WIDTH-1:0] head;
  logic empty_q;
  logic full_q;
  logic bypass_take;
  logic push;
  logic pop;

  // one-hot pointers and registered empty and full flags
  assign bypass_take = BYPASS && empty_q && out_take;
  assign push = in_valid && !bypass_take;
  assign pop = out_take && !empty_q;
  assign full = full_q;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_q[i]) begin
        head = head | entries[i];
      end
    end
  end

  assign out_valid = !empty_q || (BYPASS && in_valid);
  assign out_data = (BYPASS && empty_q) ? in_data : head;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(push && wr_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= in_data;
    end

    assign entries[i] = entry_q;
  end

  assign valid_next = (valid_q & ~(pop ? rd_q : '0)) | (push ? wr_q : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rd_q <= DEPTH'(1);
      wr_q <= DEPTH'(1);
      empty_q <= 1'b1;
      full_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      valid_q <= valid_next;
      if (pop) begin
        rd_q <= {rd_q[DEPTH-2:0], rd_q[DEPTH-1]};
      end
      if (push) begin
        wr_q <= {wr_q[DEPTH-2:0], wr_q[DEPTH-1]};
      end
      empty_q <= !(|valid_next);
      full_q <= &valid_next;
      credit <= out_take;
    end
  end

endmodule
