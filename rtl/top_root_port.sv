module top_root_port
  import sf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready_rst_n,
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
  output logic [3:0]           slot_ordered_write,
  output logic [3:0]           slot_snooped_write,
  output logic [4*STREAM_W-1:0] slot_stream,
  output logic [3:0]           slot_popped,
  output logic                 sent_write_q,
  output logic [STREAM_W-1:0]  sent_stream_q,

  // ordering state of all ports
  input  logic [15:0]          all_slot_valid,
  input  logic [15:0]          all_slot_ordered_write,
  input  logic [15:0]          all_slot_snooped_write,
  input  logic [16*STREAM_W-1:0] all_slot_stream,
  input  logic [15:0]          all_slot_popped,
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
  localparam int OTHERS = 12;

  logic [STORE_W-1:0] storage [4];
  logic [3:0] valid_q;
  logic [OTHERS-1:0] older_q [4];
  logic [3:0] rd_q;
  logic [3:0] wr_q;
  logic ready_q;
  logic write;
  logic [3:0] kept;
  logic three;
  logic [SLICES-1:0] target_q [4];
  logic [SLICES-1:0] arriving_target;

  logic [OTHERS-1:0] other_valid;
  logic [OTHERS-1:0] other_ordered_write;
  logic [OTHERS-1:0] other_snooped_write;
  logic [OTHERS-1:0] other_popped;
  logic [STREAM_W-1:0] other_stream [OTHERS];
  logic [3:0] slot_held;
  logic [3:0] slot_older_write;

  logic [STORE_W-1:0] head;
  logic head_valid;
  logic head_no_snoop;
  logic head_write;
  logic head_relaxed;
  logic head_ordered;
  logic [STREAM_W-1:0] head_stream;

  logic held;
  logic sent_write;
  logic blocked;
  logic [3:0] mem_grant;
  logic [3:0] unused_mem_pick;
  logic ns_go;
  logic [SLICES-1:0] grant [SLICES];
  logic xbar_go;
  logic pop;
  logic unused_reserved;
  logic unused_scan_en;
  logic unused_own;

  assign write = req_valid && ready_q;
  assign unused_reserved = ^req_data[REQ_W-1:STORE_W];
  // the entries have no clock gate, so the test enable has no load here; the port stays, so that
  // every root port keeps the ports of the others
  assign unused_scan_en = scan_en;
  // The reset synchronizer's second stage closes the port from the third edge after the pin falls,
  // at which ready_q still holds. It is taken before the test bypass, so that test mode opens no
  // path from the reset pin to the port.
  assign req_ready = ready_q && ready_rst_n;

  // input fifo, written straight from the port
  // Each entry loads by its own enable on the free-running clock. A clock gate per entry, whose
  // enable comes from req_valid, left that enable too little of the 1.052 ns period: the gate is
  // clocked some 245 ps before its registers, and takes 68 ps of setup.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [STORE_W-1:0] entry_q;
    logic [SLICES-1:0] entry_target_q;

    always_ff @(posedge clk) begin
      if (write && wr_q[i]) begin
        entry_q <= req_data[STORE_W-1:0];
        entry_target_q <= arriving_target;
      end
    end

    assign storage[i] = entry_q;
    assign target_q[i] = entry_target_q;
  end

  // head
  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      if (rd_q[i]) begin
        head = head | storage[i];
      end
    end
  end

  assign head_valid = |(valid_q & rd_q);
  assign head_no_snoop = head[REQ_NOSNOOP_BIT];
  assign head_write = head[REQ_WRITE_BIT];
  assign head_relaxed = head[REQ_RELAXED_BIT];
  assign head_ordered = head_no_snoop && head_write && !head_relaxed;
  assign head_stream = head[REQ_STREAM_LSB +: STREAM_W];

  assign head_sreq[SREQ_TAG_LSB-1:0] = head[ADDR_W-1:9];
  assign head_sreq[SREQ_TAG_LSB +: RTAG_W] = head[REQ_TAG_LSB +: RTAG_W];
  assign head_sreq[SREQ_PORT_LSB +: PORT_W] = PORT_W'(PORT);
  assign head_sreq[SREQ_STREAM_LSB +: STREAM_W] = head_stream;
  assign head_sreq[SREQ_WRITE_BIT] = head_write;

  // exported slot state
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign slot_ordered_write[i] = valid_q[i] && storage[i][REQ_NOSNOOP_BIT] && storage[i][REQ_WRITE_BIT] && !storage[i][REQ_RELAXED_BIT];
    assign slot_snooped_write[i] = valid_q[i] && !storage[i][REQ_NOSNOOP_BIT] && storage[i][REQ_WRITE_BIT];
    assign slot_stream[i*STREAM_W +: STREAM_W] = storage[i][REQ_STREAM_LSB +: STREAM_W];
  end
  assign slot_valid = valid_q;

  // slots of the other three fifos
  for (genvar q = 0; q < 3; q++) begin : g_other
    localparam int P = (q < PORT) ? q : q + 1;

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign other_valid[q*4 + i] = all_slot_valid[P*4 + i];
      assign other_ordered_write[q*4 + i] = all_slot_ordered_write[P*4 + i];
      assign other_snooped_write[q*4 + i] = all_slot_snooped_write[P*4 + i];
      assign other_popped[q*4 + i] = all_slot_popped[P*4 + i];
      assign other_stream[q*4 + i] = all_slot_stream[(P*4 + i)*STREAM_W +: STREAM_W];
    end
  end

  assign unused_own = ^{all_slot_valid[PORT*4 +: 4], all_slot_ordered_write[PORT*4 +: 4], all_slot_snooped_write[PORT*4 +: 4],
                        all_slot_popped[PORT*4 +: 4], all_slot_stream[PORT*4*STREAM_W +: 4*STREAM_W]};

  // older ordered and snooped writes of the same stream in the other fifos, found for every
  // slot so that only the head pick follows the compares
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_held[i] = 1'b0;
      slot_older_write[i] = 1'b0;
      for (int o = 0; o < OTHERS; o++) begin
        if (older_q[i][o] && (other_stream[o] == storage[i][REQ_STREAM_LSB +: STREAM_W])) begin
          slot_held[i] = slot_held[i] || other_ordered_write[o];
          slot_older_write[i] = slot_older_write[i] || other_snooped_write[o];
        end
      end
    end
  end

  // snooped writes that left a fifo in the last cycle and are not counted yet
  always_comb begin
    sent_write = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (all_sent_write[p] && (all_sent_stream[p*STREAM_W +: STREAM_W] == head_stream)) begin
        sent_write = 1'b1;
      end
    end
  end

  assign held = |(slot_held & rd_q);
  assign blocked = stream_busy[head_stream] || sent_write || (|(slot_older_write & rd_q));

  // no-snoop path, with a copy of the memory channel's arbiter
  assign ns_offer = head_valid && head_no_snoop && !ns_cpl_full && !(head_ordered && (held || blocked));

  top_arb #(
    .N(4),
    .CREDITS(0)
  ) u_mem_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(all_ns_offer),
    .more('0),
    .enable(1'b1),
    .credit_return(mem_credit),
    .pick(unused_mem_pick),
    .grant(mem_grant)
  );

  assign ns_go = mem_grant[PORT];
  assign ns_data = {PORT_W'(PORT), head[REQ_ATTR_LSB+REQ_ATTR_W-1:0]};
  assign ns_cpl_push = ns_go;
  assign ns_cpl_data = {head_write, head_stream, head[REQ_TAG_LSB +: RTAG_W]};

  // snooped path: the target slice is decoded as the request arrives, and copies of the
  // slices' arbiters decide the pop here
  for (genvar j = 0; j < SLICES; j++) begin : g_offer
    logic [3:0] slot_offer;

    assign arriving_target[j] = !req_data[REQ_NOSNOOP_BIT] && (req_data[6 +: SLICE_W] == SLICE_W'(j));

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign slot_offer[i] = rd_q[i] && valid_q[i] && target_q[i][j] && !slot_held[i];
    end

    assign offer[j] = |slot_offer;
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_copy
    logic [3:0] request;
    logic [3:0] slice_grant;
    logic [3:0] unused_pick;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = all_offer[p*SLICES + j];
    end

    top_arb #(
      .N(4),
      .CREDITS(SLICE_REQ_DEPTH),
      .MAX_CREDITS(SLICE_REQ_DEPTH)
    ) u_arb (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .more('0),
      .enable(1'b1),
      .credit_return(req_credit[j]),
      .pick(unused_pick),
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
  // the port pins reach only the write pointer, the valid bits, the entry enables and the
  // last mux of ready; ready counts the entries before this cycle's pop, so it does not wait
  // for the crossbar
  assign kept = valid_q & ~(pop ? rd_q : 4'b0000);
  assign three = (valid_q[0] && valid_q[1] && (valid_q[2] || valid_q[3])) || (valid_q[2] && valid_q[3] && (valid_q[0] || valid_q[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rd_q <= 4'b0001;
      wr_q <= 4'b0001;
      ready_q <= 1'b0;
      slot_popped <= '0;
    end else begin
      valid_q <= kept | (write ? wr_q : 4'b0000);
      if (pop) begin
        rd_q <= {rd_q[2:0], rd_q[3]};
      end
      if (write) begin
        wr_q <= {wr_q[2:0], wr_q[3]};
      end
      // one slot stays free for the request that may arrive while ready is seen
      ready_q <= open && (write ? !three : !(&valid_q));
      slot_popped <= pop ? rd_q : 4'b0000;
    end
  end

  // acceptance order: each entry records the other fifos' entries that were already there
  // (a popped slot's bit clears a cycle late, while that slot's valid bit is already off)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        older_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write && wr_q[i]) begin
          older_q[i] <= other_valid;
        end else begin
          older_q[i] <= older_q[i] & ~other_popped;
        end
      end
    end
  end

  // sent snooped writes, counted by the tracker in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write_q <= 1'b0;
      sent_stream_q <= '0;
    end else begin
      sent_write_q <= xbar_go && head_write;
      sent_stream_q <= head_stream;
    end
  end

endmodule
