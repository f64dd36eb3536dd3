module top_root_port
  import sf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 open,

  // port
  input  logic                 req_valid,
  input  logic [REQ_W-1:0]     req_data,
  output logic                 req_ready,

  // crossbar
  output logic [SLICES-1:0]    offer,
  output logic [SREQ_W-1:0]    head_sreq,
  input  logic [4*SLICES-1:0]  all_offer,
  input  logic [SLICES-1:0]    req_credit,

  // ordering state of this port
  output logic [3:0]           slot_valid,
  output logic [3:0]           slot_snooped_write,
  output logic [4*STREAM_W-1:0] slot_stream,
  output logic [3:0]           slot_popped,
  output logic                 wait_q,
  output logic [STREAM_W-1:0]  wait_stream_q,
  output logic [15:0]          wait_older_q,
  output logic                 sent_write_q,
  output logic [STREAM_W-1:0]  sent_stream_q,

  // ordering state of all ports
  input  logic [15:0]          all_slot_valid,
  input  logic [15:0]          all_slot_snooped_write,
  input  logic [16*STREAM_W-1:0] all_slot_stream,
  input  logic [15:0]          all_slot_popped,
  input  logic [3:0]           all_wait,
  input  logic [4*STREAM_W-1:0] all_wait_stream,
  input  logic [63:0]          all_wait_older,
  input  logic [3:0]           all_sent_write,
  input  logic [4*STREAM_W-1:0] all_sent_stream,
  input  logic [63:0]          stream_busy,

  // no-snoop requests
  output logic                 ns_offer,
  output logic [FAB_OUT_W-1:0] ns_data,
  input  logic [3:0]           all_ns_offer,
  input  logic                 mem_credit,
  input  logic                 ns_cpl_full,
  output logic                 ns_cpl_push,
  output logic [RTAG_W+STREAM_W:0] ns_cpl_data
);

  localparam int STORE_W = REQ_ATTR_LSB + REQ_ATTR_W;
  localparam logic [15:0] OWN_SLOTS = 16'hf << (4 * PORT);

  logic [STORE_W-1:0] storage [4];
  logic [3:0] entry_clk;
  logic [3:0] valid_q;
  logic [15:0] older_q [4];
  logic [3:0] hold_q;
  logic [3:0] arriving_match;
  logic [3:0] hold_stored;
  logic [3:0] hold_arriving;
  logic [1:0] rd_q;
  logic [1:0] wr_q;
  logic [2:0] count_q;
  logic ready_q;
  logic write;

  logic [STORE_W-1:0] head;
  logic head_valid;
  logic head_no_snoop;
  logic head_write;
  logic head_relaxed;
  logic [STREAM_W-1:0] head_stream;
  logic [SLICE_W-1:0] head_slice;
  logic [15:0] head_older;

  logic older_write;
  logic sent_write;
  logic blocked;
  logic needs_order;
  logic clear_q;
  logic [3:0] mem_grant;
  logic ns_go;
  logic [SLICES-1:0] grant [SLICES];
  logic xbar_go;
  logic pop;
  logic unused_reserved;

  assign write = req_valid && ready_q;
  assign unused_reserved = ^req_data[REQ_W-1:STORE_W];
  assign req_ready = ready_q;

  // input fifo, written straight from the port
  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(write && (wr_q == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [STORE_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= req_data[STORE_W-1:0];
    end

    assign storage[i] = entry_q;
  end

  // head
  assign head = storage[rd_q];
  assign head_valid = valid_q[rd_q];
  assign head_no_snoop = head[REQ_NOSNOOP_BIT];
  assign head_write = head[REQ_WRITE_BIT];
  assign head_relaxed = head[REQ_RELAXED_BIT];
  assign head_stream = head[REQ_STREAM_LSB +: STREAM_W];
  assign head_slice = head[6 +: SLICE_W];
  assign head_older = older_q[rd_q];

  assign head_sreq[SREQ_TAG_LSB-1:0] = head[ADDR_W-1:9];
  assign head_sreq[SREQ_TAG_LSB +: RTAG_W] = head[REQ_TAG_LSB +: RTAG_W];
  assign head_sreq[SREQ_PORT_LSB +: PORT_W] = PORT_W'(PORT);
  assign head_sreq[SREQ_STREAM_LSB +: STREAM_W] = head_stream;
  assign head_sreq[SREQ_WRITE_BIT] = head_write;

  // exported slot state
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign slot_snooped_write[i] = valid_q[i] && !storage[i][REQ_NOSNOOP_BIT] && storage[i][REQ_WRITE_BIT];
    assign slot_stream[i*STREAM_W +: STREAM_W] = storage[i][REQ_STREAM_LSB +: STREAM_W];
  end
  assign slot_valid = valid_q;

  // ordering: older snooped writes in other fifos, sent ones not yet counted, counted ones
  always_comb begin
    older_write = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (head_older[s] && all_slot_snooped_write[s] && (all_slot_stream[s*STREAM_W +: STREAM_W] == head_stream)) begin
        older_write = 1'b1;
      end
    end
    sent_write = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (all_sent_write[p] && (all_sent_stream[p*STREAM_W +: STREAM_W] == head_stream)) begin
        sent_write = 1'b1;
      end
    end
  end

  assign blocked = stream_busy[head_stream] || sent_write || older_write;
  assign needs_order = head_valid && head_no_snoop && head_write && !head_relaxed;

  // no-snoop path, with a copy of the memory channel's arbiter
  assign ns_offer = head_valid && head_no_snoop && (!head_write || head_relaxed || clear_q) && !ns_cpl_full;

  top_arb #(
    .N(4),
    .CREDITS(0)
  ) u_mem_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(all_ns_offer),
    .enable(1'b1),
    .credit_return(mem_credit),
    .grant(mem_grant)
  );

  assign ns_go = mem_grant[PORT];
  assign ns_data = {PORT_W'(PORT), head[REQ_ATTR_LSB+REQ_ATTR_W-1:0]};
  assign ns_cpl_push = ns_go;
  assign ns_cpl_data = {head_write, head_stream, head[REQ_TAG_LSB +: RTAG_W]};

  // snooped path: copies of the slices' arbiters decide the pop here
  for (genvar j = 0; j < SLICES; j++) begin : g_offer
    assign offer[j] = head_valid && !head_no_snoop && !hold_q[rd_q] && (head_slice == SLICE_W'(j));
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_copy
    logic [3:0] request;
    logic [3:0] slice_grant;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = all_offer[p*SLICES + j];
    end

    top_arb #(
      .N(4),
      .CREDITS(SLICE_REQ_DEPTH)
    ) u_arb (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .enable(1'b1),
      .credit_return(req_credit[j]),
      .grant(slice_grant)
    );

    assign grant[j] = {{(SLICES-4){1'b0}}, slice_grant};
  end

  always_comb begin
    xbar_go = 1'b0;
    for (int j = 0; j < SLICES; j++) begin
      if (grant[j][PORT]) begin
        xbar_go = 1'b1;
      end
    end
  end

  assign pop = ns_go || xbar_go;

  // pointers, valid bits and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rd_q <= '0;
      wr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      slot_popped <= '0;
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
      // one slot stays free for the request that may arrive while ready is seen
      ready_q <= open && ((count_q + 3'(write)) <= 3'd3);
      slot_popped <= pop ? (4'b1 << rd_q) : 4'b0;
    end
  end

  // acceptance order: each entry records the other fifos' entries that were already there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        older_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write && (wr_q == 2'(i))) begin
          older_q[i] <= all_slot_valid & ~OWN_SLOTS;
        end else begin
          older_q[i] <= older_q[i] & ~all_slot_popped;
        end
      end
    end
  end

  // younger requests of a stream that a no-snoop write waits for are held; the port's
  // valid only picks between the stored and the arriving request, to keep it off the compares
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arriving_match[p] = (p != PORT) && all_wait[p] && (all_wait_stream[p*STREAM_W +: STREAM_W] == req_data[REQ_STREAM_LSB +: STREAM_W]);
    end
    for (int i = 0; i < 4; i++) begin
      hold_stored[i] = 1'b0;
      hold_arriving[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if ((p != PORT) && all_wait[p] && (all_wait_stream[p*STREAM_W +: STREAM_W] == storage[i][REQ_STREAM_LSB +: STREAM_W]) && !all_wait_older[p*16 + PORT*4 + i]) begin
          hold_stored[i] = 1'b1;
        end
        if (arriving_match[p] && !all_wait_older[p*16 + PORT*4 + i]) begin
          hold_arriving[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        hold_q[i] <= (write && (wr_q == 2'(i))) ? hold_arriving[i] : hold_stored[i];
      end
    end
  end

  // waiting state, seen by the other ports one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
      wait_stream_q <= '0;
      wait_older_q <= '0;
      clear_q <= 1'b0;
      sent_write_q <= 1'b0;
      sent_stream_q <= '0;
    end else begin
      wait_q <= needs_order && blocked;
      wait_stream_q <= head_stream;
      wait_older_q <= head_older;
      clear_q <= needs_order && !blocked && !pop;
      sent_write_q <= xbar_go && head_write;
      sent_stream_q <= head_stream;
    end
  end

endmodule
