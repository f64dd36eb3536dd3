module top_cpl_fifo #(
  parameter int WIDTH = 8,
  parameter int KEYS = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slice pins
  input  logic             in_valid,
  input  logic [KEYS-1:0]  in_key,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  // head, one request bit per destination
  output logic [KEYS-1:0]  request,
  output logic [WIDTH-1:0] out_data,
  input  logic             take
);

  localparam int SPARES = DEPTH - 1;

  logic head_valid_q;
  logic [KEYS-1:0] head_key_q;
  logic [SPARES-1:0] spare_valid_q;
  logic [SPARES-1:0] spare_rd_q;
  logic [SPARES-1:0] spare_wr_q;
  logic [SPARES-1:0][KEYS-1:0] spare_key_q;
  logic [SPARES-1:0][WIDTH-1:0] spare_q;
  logic [SPARES-1:0] spare_clk;
  logic spare_any;
  logic [KEYS-1:0] spare_key;
  logic [WIDTH-1:0] spare_head;
  logic refill_valid;
  logic [KEYS-1:0] refill_key;
  logic [KEYS-1:0] kept_key;
  logic head_write;
  logic spare_push;
  logic spare_pop;
  logic head_valid_next;
  logic [KEYS-1:0] head_key_next;
  logic head_clk;

  // A taken head is replaced at the same edge, so a slice can send a completion every cycle.
  // The grant comes late from the root port, so it only selects between values made ready for
  // both outcomes. Spares fill only behind a valid head.
  assign spare_any = |spare_valid_q;
  assign refill_valid = spare_any || in_valid;
  assign refill_key = spare_any ? spare_key : in_key;
  assign kept_key = head_valid_q ? head_key_q : (in_valid ? in_key : '0);
  assign head_write = (take || !head_valid_q) && refill_valid;
  assign spare_pop = take && spare_any;
  assign spare_push = in_valid && (spare_any || (head_valid_q && !take));

  always_comb begin
    spare_key = '0;
    spare_head = '0;
    for (int i = 0; i < SPARES; i++) begin
      if (spare_rd_q[i]) begin
        spare_key = spare_key | spare_key_q[i];
        spare_head = spare_head | spare_q[i];
      end
    end
  end

  always_comb begin
    if (take) begin
      head_valid_next = refill_valid;
      head_key_next = refill_valid ? refill_key : '0;
    end else begin
      head_valid_next = head_valid_q || in_valid;
      head_key_next = kept_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_key_q <= '0;
      spare_valid_q <= '0;
      spare_rd_q <= SPARES'(1);
      spare_wr_q <= SPARES'(1);
      request <= '0;
      credit <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      head_key_q <= head_key_next;
      spare_valid_q <= (spare_valid_q & ~(spare_pop ? spare_rd_q : '0)) | (spare_push ? spare_wr_q : '0);
      if (spare_pop) begin
        spare_rd_q <= {spare_rd_q[SPARES-2:0], spare_rd_q[SPARES-1]};
      end
      if (spare_push) begin
        spare_wr_q <= {spare_wr_q[SPARES-2:0], spare_wr_q[SPARES-1]};
      end
      request <= head_key_next;
      credit <= take;
    end
  end

  // storage, written from the pins
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_write),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_any ? spare_head : in_data;
  end

  for (genvar i = 0; i < SPARES; i++) begin : g_spare
    clock_gate u_gate (
      .clk(clk),
      .enable(spare_push && spare_wr_q[i]),
      .test_enable(scan_en),
      .gated_clk(spare_clk[i])
    );

    always_ff @(posedge spare_clk[i]) begin
      spare_key_q[i] <= in_key;
      spare_q[i] <= in_data;
    end
  end

endmodule
