module top_cpl_fifo #(
  parameter int WIDTH = 8,
  parameter int KEYS = 1,
  parameter int DEPTH = 4,
  parameter int LINE_W = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // slice pins
  input  logic                        in_valid,
  input  logic [KEYS-1:0]             in_key,
  input  logic [WIDTH-1:0]            in_data,
  input  logic                        in_fill,
  input  logic                        in_held,
  input  logic [LINE_W-1:0]           in_line,
  output logic                        credit,

  // one head for each destination: its oldest entry
  output logic [KEYS-1:0]             request,
  output logic [KEYS-1:0]             more,
  output logic [KEYS-1:0][WIDTH-1:0]  out_data,
  input  logic [KEYS-1:0]             take,

  // the slice's back-invalidate pin, and the hold of the back-invalidate FIFO's request for the next cycle
  input  logic                        fence,
  output logic                        fenced_next
);

  // Each destination takes its own head, in any order against the other destinations' heads, so a
  // head that waits for a busy destination holds no completion for another one. A taken entry frees
  // its slot at once, and the slice gets one credit a cycle for the entries taken. Two orders are
  // kept for the I/O cache: a completion of a held line (in_held) is offered only once every older
  // fill (in_fill) with the same in_line bits (a line's set) has been taken, so that the I/O cache
  // holds the line when it sees the completion; and a back-invalidate that the slice sends is held
  // until every completion stored when it arrived has been taken, since the slice counts credits for
  // completions in its own order.

  localparam int CREDIT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] slot_valid_q;
  logic [DEPTH-1:0] slot_fence_q;
  logic [DEPTH-1:0] slot_fill_q;
  logic [DEPTH-1:0][DEPTH-1:0] wait_q;
  logic [DEPTH-1:0][LINE_W-1:0] slot_line_q;
  logic [KEYS-1:0] head_valid_q;
  logic [DEPTH-1:0][DEPTH-1:0] older_q;
  logic [DEPTH-1:0][KEYS-1:0] slot_key_q;
  logic [DEPTH-1:0][WIDTH-1:0] slot_q;
  logic [DEPTH-1:0] slot_clk;
  logic [KEYS-1:0][DEPTH-1:0] head_slot_q;
  logic [CREDIT_W-1:0] owed_q;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] taken;
  logic [DEPTH-1:0] slot_valid_next;
  logic [DEPTH-1:0] slot_fence_next;
  logic [CREDIT_W:0] owed_sum;
  logic [KEYS-1:0] head_clk;
  logic [DEPTH-1:0] new_fill;
  logic [KEYS-1:0] keep_waits;
  logic [KEYS-1:0] next_waits;
  logic new_waits;
  logic [KEYS-1:0] offer_next;
  logic [KEYS-1:0] more_next;

  // entries behind each head, found from registers only, since the takes come late
  logic [KEYS-1:0] next_any;
  logic [KEYS-1:0][DEPTH-1:0] next_slot;
  logic [KEYS-1:0][WIDTH-1:0] next_data;
  logic [KEYS-1:0] head_write;
  logic [KEYS-1:0] head_valid_next;
  logic [KEYS-1:0][DEPTH-1:0] head_slot_next;

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [DEPTH-1:0] waiting;

      // the oldest entry for destination k that is not its head
      for (int i = 0; i < DEPTH; i++) begin
        waiting[i] = slot_valid_q[i] && slot_key_q[i][k] && !head_slot_q[k][i];
      end
      next_any[k] = |waiting;
      next_data[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        logic behind;

        behind = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          if (waiting[j] && older_q[j][i]) behind = 1'b1;
        end
        next_slot[k][i] = waiting[i] && !behind;
        if (next_slot[k][i]) next_data[k] = next_data[k] | slot_q[i];
      end
    end
  end

  // the first free slot takes the slice's entry; a slot freed at this edge is not used before the next
  always_comb begin
    free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!slot_valid_q[i]) free = DEPTH'(1) << i;
    end
  end

  assign write = in_valid ? free : '0;

  always_comb begin
    taken = '0;
    for (int k = 0; k < KEYS; k++) begin
      if (take[k]) taken = taken | head_slot_q[k];
    end
  end

  assign slot_valid_next = (slot_valid_q & ~taken) | write;
  assign slot_fence_next = (fence ? (slot_valid_q | write) : slot_fence_q) & ~taken;
  // from registers and pins: a fenced entry taken at this edge still holds for one cycle
  assign fenced_next = |slot_fence_q || (fence && (|slot_valid_q || in_valid));
  assign owed_sum = (CREDIT_W + 1)'(owed_q) + (CREDIT_W + 1)'($countones(take));

  // a taken head is replaced at the same edge by the entry behind it, or by the slice's new one
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      if (take[k] || !head_valid_q[k]) begin
        head_write[k] = (take[k] && next_any[k]) || (in_valid && in_key[k]);
        head_valid_next[k] = head_write[k];
        head_slot_next[k] = (take[k] && next_any[k]) ? next_slot[k] : (in_valid && in_key[k] ? free : '0);
      end else begin
        head_write[k] = 1'b0;
        head_valid_next[k] = 1'b1;
        head_slot_next[k] = head_slot_q[k];
      end
    end
  end

  // A head of a held line is not offered while an older fill of its set is stored. Each entry of a
  // held line keeps, from its write, the slots of the older fills of its set, and a slot drops out of
  // every such row when it is written again. The three possible next heads (the kept head, the entry
  // behind it and the slice's new one) are judged from registers and pins, and the late take only
  // selects; a fill taken at this edge still counts, so such a head is offered one cycle after the
  // fill leaves.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      new_fill[j] = slot_valid_q[j] && slot_fill_q[j] && slot_line_q[j] == in_line;
    end
  end

  assign new_waits = in_held && |new_fill;

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [DEPTH-1:0] keep_row;
      logic [DEPTH-1:0] next_row;

      keep_row = '0;
      next_row = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (head_slot_q[k][i]) keep_row = keep_row | wait_q[i];
        if (next_slot[k][i]) next_row = next_row | wait_q[i];
      end
      keep_waits[k] = |(keep_row & slot_valid_q);
      next_waits[k] = |(next_row & slot_valid_q);
    end
  end

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      if (take[k] ? next_any[k] : head_valid_q[k]) begin
        offer_next[k] = !(take[k] ? next_waits[k] : keep_waits[k]);
      end else begin
        offer_next[k] = in_valid && in_key[k] && !new_waits;
      end
    end
  end

  // a second entry for the destination after this edge
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [DEPTH-1:0] mine;
      int stored;
      logic arriving;

      for (int i = 0; i < DEPTH; i++) begin
        mine[i] = slot_valid_q[i] && slot_key_q[i][k];
      end
      stored = $countones(mine);
      arriving = in_valid && in_key[k];
      if (take[k]) more_next[k] = arriving ? stored >= 2 : stored >= 3;
      else more_next[k] = arriving ? stored >= 1 : stored >= 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more <= '0;
      slot_valid_q <= '0;
      slot_fence_q <= '0;
      older_q <= '0;
      wait_q <= '0;
      head_slot_q <= '0;
      head_valid_q <= '0;
      owed_q <= '0;
      request <= '0;
      credit <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      slot_fence_q <= slot_fence_next;
      // a new entry is younger than every entry stored
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (write[j]) older_q[i][j] <= (i != j);
          else if (write[i]) older_q[i][j] <= 1'b0;
          if (write[i]) wait_q[i][j] <= in_held && new_fill[j];
          else if (write[j]) wait_q[i][j] <= 1'b0;
        end
      end
      head_slot_q <= head_slot_next;
      head_valid_q <= head_valid_next;
      request <= offer_next;
      more <= more_next;
      // one credit a cycle for the entries taken
      owed_q <= CREDIT_W'(owed_sum - (CREDIT_W + 1)'(owed_sum != '0));
      credit <= owed_sum != '0;
    end
  end

  // storage, written from the pins
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk(clk),
      .enable(write[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot_key_q[i] <= in_key;
      slot_fill_q[i] <= in_fill;
      slot_line_q[i] <= in_line;
      slot_q[i] <= in_data;
    end
  end

  for (genvar k = 0; k < KEYS; k++) begin : g_head
    clock_gate u_gate (
      .clk(clk),
      .enable(head_write[k]),
      .test_enable(scan_en),
      .gated_clk(head_clk[k])
    );

    always_ff @(posedge head_clk[k]) begin
      out_data[k] <= (take[k] && next_any[k]) ? next_data[k] : in_data;
    end
  end

endmodule
