module top_fabric_in
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   open,

  // port
  input  logic                   fab_in_valid,
  input  logic [FAB_IN_W-1:0]    fab_in_data,
  output logic                   fab_in_ready,

  // fabric snoops to the slices
  output logic [SLICES-1:0]      fsnp_valid,
  output logic [SSNP_W-1:0]      fsnp_data,
  input  logic [SLICES-1:0]      fsnp_credit,

  // snoop-dones to the slices
  output logic [SLICES-1:0]      sdone_valid,
  output logic [ENTRY_W-1:0]     sdone_entry
);

  localparam int STORE_W = LINE_W + SNOOP_ID_W + 1;
  localparam int QUEUE_W = SLICE_W + SSNP_W;

  logic [STORE_W-1:0] storage [4];
  logic [3:0] entry_clk;
  logic [3:0] valid_q;
  logic [1:0] rd_q;
  logic [1:0] wr_q;
  logic [2:0] count_q;
  logic write;
  logic [STORE_W-1:0] head;
  logic head_valid;
  logic head_done;
  logic [SLICE_W-1:0] done_slice;
  logic queue_full;
  logic queue_push;
  logic pop;
  logic queue_valid;
  logic [QUEUE_W-1:0] queue_head;
  logic [SLICE_W-1:0] target;
  logic [2:0] credit_q [SLICES];
  logic send;
  logic unused_credit;

  assign write = fab_in_valid && fab_in_ready;

  // input fifo: kind, snoop identifier and line address
  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(write && (wr_q == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [STORE_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= {fab_in_data[FAB_IN_W-1], fab_in_data[LINE_W+SNOOP_ID_W-1:0]};
    end

    assign storage[i] = entry_q;
  end

  assign head = storage[rd_q];
  assign head_valid = valid_q[rd_q];
  assign head_done = head[STORE_W-1];
  assign done_slice = head[ENTRY_W +: SLICE_W];

  // snoop-dones leave at once, fabric snoops go to their own queue
  for (genvar j = 0; j < SLICES; j++) begin : g_done
    assign sdone_valid[j] = head_valid && head_done && (done_slice == SLICE_W'(j));
  end
  assign sdone_entry = head[ENTRY_W-1:0];

  assign queue_push = head_valid && !head_done && !queue_full;
  assign pop = (head_valid && head_done) || queue_push;

  top_skid #(
    .WIDTH(QUEUE_W),
    .DEPTH(4)
  ) u_snoop_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(queue_push),
    .in_data({head[2:0], head[LINE_W +: SNOOP_ID_W], head[LINE_W-1:SLICE_W]}),
    .out_valid(queue_valid),
    .out_data(queue_head),
    .out_take(send),
    .full(queue_full),
    .credit(unused_credit)
  );

  assign target = queue_head[SSNP_W +: SLICE_W];
  assign send = queue_valid && (credit_q[target] != 3'd0);

  for (genvar j = 0; j < SLICES; j++) begin : g_snoop
    assign fsnp_valid[j] = send && (target == SLICE_W'(j));
  end
  assign fsnp_data = queue_head[SSNP_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rd_q <= '0;
      wr_q <= '0;
      count_q <= '0;
      fab_in_ready <= 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= 3'(SLICE_SNP_DEPTH);
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write && (wr_q == 2'(i))) begin
          valid_q[i] <= 1'b1;
        end else if (pop && (rd_q == 2'(i))) begin
          valid_q[i] <= 1'b0;
        end
      end
      rd_q <= rd_q + 2'(pop);
      wr_q <= wr_q + 2'(write);
      count_q <= count_q + 3'(write) - 3'(pop);
      fab_in_ready <= open && ((count_q + 3'(write)) <= 3'd3);
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= credit_q[j] + 3'(fsnp_credit[j]) - 3'(fsnp_valid[j]);
      end
    end
  end

endmodule
