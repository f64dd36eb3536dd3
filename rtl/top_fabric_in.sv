module top_fabric_in
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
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
  logic [3:0] rd_q;
  logic [3:0] wr_q;
  logic ready_q;
  logic write;
  logic [3:0] kept;
  logic three;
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
  logic [SLICES-1:0] credit_ok;
  logic send;
  logic unused_credit;

  assign write = fab_in_valid && ready_q;

  // closed from the third edge after the pin falls, by the reset synchronizer's second stage taken
  // before the test bypass, as at the root ports
  assign fab_in_ready = ready_q && ready_rst_n;

  // input fifo: kind, snoop identifier and line address
  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(write && wr_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [STORE_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= {fab_in_data[FAB_IN_W-1], fab_in_data[LINE_W+SNOOP_ID_W-1:0]};
    end

    assign storage[i] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      if (rd_q[i]) begin
        head = head | storage[i];
      end
    end
  end

  assign head_valid = |(valid_q & rd_q);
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
  assign send = queue_valid && credit_ok[target];

  for (genvar j = 0; j < SLICES; j++) begin : g_snoop
    assign fsnp_valid[j] = send && (target == SLICE_W'(j));
  end
  assign fsnp_data = queue_head[SSNP_W-1:0];

  // slice snoop queue credits
  for (genvar j = 0; j < SLICES; j++) begin : g_credit
    top_credit #(
      .INIT(SLICE_SNP_DEPTH),
      .MAX(SLICE_SNP_DEPTH)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .credit_return(fsnp_credit[j]),
      .spend(fsnp_valid[j]),
      .available(credit_ok[j])
    );
  end

  // pointers, valid bits and ready, with the port pins kept to the last gates; ready counts
  // the entries before this cycle's pop, so it does not wait for the slice credits
  assign kept = valid_q & ~(pop ? rd_q : 4'b0000);
  assign three = (valid_q[0] && valid_q[1] && (valid_q[2] || valid_q[3])) || (valid_q[2] && valid_q[3] && (valid_q[0] || valid_q[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rd_q <= 4'b0001;
      wr_q <= 4'b0001;
      ready_q <= 1'b0;
    end else begin
      valid_q <= kept | (write ? wr_q : 4'b0000);
      if (pop) begin
        rd_q <= {rd_q[2:0], rd_q[3]};
      end
      if (write) begin
        wr_q <= {wr_q[2:0], wr_q[3]};
      end
      ready_q <= open && (write ? !three : !(&valid_q));
    end
  end

endmodule
