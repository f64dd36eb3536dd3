module slice_lookup_queue
  import sf_pkg::*;
#(
  parameter int DEPTH = SLICE_REQ_DEPTH,
  parameter int WIDTH = SREQ_W,
  parameter int SLOT_W = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // new lookup from the input register
  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  // issue
  output logic               cand_valid,
  output logic [SLOT_W-1:0]  cand_slot,
  output logic [WIDTH-1:0]   cand_data,
  input  logic               grant,

  // outcome of the decision stage
  input  logic               ret_valid,
  input  logic [SLOT_W-1:0]  ret_slot,
  input  logic [1:0]         ret_action,
  input  logic [ENTRY_W-1:0] ret_entry,

  // pending entries that close this cycle
  input  logic               close_a_valid,
  input  logic [ENTRY_W-1:0] close_a_entry,
  input  logic               close_b_valid,
  input  logic [ENTRY_W-1:0] close_b_entry,

  output logic               leave
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] READY = 3'd1;
  localparam logic [2:0] ISSUED = 3'd2;
  localparam logic [2:0] WAIT_ENTRY = 3'd3;
  localparam logic [2:0] WAIT_ANY = 3'd4;

  localparam logic [1:0] ACT_LEAVE = 2'd0;
  localparam logic [1:0] ACT_WAIT_ENTRY = 2'd1;
  localparam logic [1:0] ACT_WAIT_ANY = 2'd2;

  logic [DEPTH-1:0][2:0] state;
  logic [DEPTH-1:0][ENTRY_W-1:0] wait_entry;
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] pick;
  logic [SLOT_W-1:0] pick_index;
  logic ready_any;
  logic [WIDTH-1:0] stored;
  logic any_close;
  logic close_before;
  logic ret_close;

  for (genvar i = 0; i < DEPTH; i++) begin : g_flags
    assign free[i] = (state[i] == FREE);
    assign ready[i] = (state[i] == READY);
  end

  // slot for a new lookup
  slice_first_one #(.N(DEPTH)) u_fill (
    .request(free),
    .grant(fill),
    .index(),
    .found()
  );

  // oldest ready lookup first, so that requests of one port and stream are looked up in their order;
  // a new lookup goes straight to issue only when nothing older is ready
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = ready[i] && !(|(ready & older[i]));
    end
  end

  assign ready_any = |ready;
  assign pick = ready_any ? oldest : (fill & {DEPTH{in_valid}});
  assign cand_valid = ready_any || (in_valid && |fill);

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | SLOT_W'(i);
      end
    end
  end

  assign cand_slot = pick_index;

  slice_onehot_mux #(.N(DEPTH), .W(WIDTH)) u_read (
    .select(pick),
    .data(slots),
    .out(stored)
  );

  assign cand_data = ready_any ? stored : in_data;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    slice_gated_reg #(.W(WIDTH)) u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .enable(in_valid && fill[i]),
      .d(in_data),
      .q(slots[i])
    );
  end

  // slot states
  assign any_close = close_a_valid || close_b_valid;
  assign ret_close = (close_a_valid && (close_a_entry == ret_entry)) || (close_b_valid && (close_b_entry == ret_entry));

  // the free count of a decision is taken a cycle early, so a close in that cycle must also wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_before <= 1'b0;
    end else begin
      close_before <= any_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i] <= FREE;
        wait_entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (state[i] == WAIT_ENTRY) begin
          if ((close_a_valid && (close_a_entry == wait_entry[i])) || (close_b_valid && (close_b_entry == wait_entry[i]))) begin
            state[i] <= READY;
          end
        end
        if ((state[i] == WAIT_ANY) && any_close) begin
          state[i] <= READY;
        end
        if (in_valid && fill[i]) begin
          state[i] <= READY;
        end
        if (grant && pick[i]) begin
          state[i] <= ISSUED;
        end
        if (ret_valid && (ret_slot == SLOT_W'(i))) begin
          wait_entry[i] <= ret_entry;
          case (ret_action)
            ACT_LEAVE: state[i] <= FREE;
            ACT_WAIT_ENTRY: state[i] <= ret_close ? READY : WAIT_ENTRY;
            ACT_WAIT_ANY: state[i] <= (any_close || close_before) ? READY : WAIT_ANY;
            default: state[i] <= READY;
          endcase
        end
      end
    end
  end

  // age matrix: older[i][j] is 1 while slot j holds a lookup that arrived before slot i's
  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (in_valid && fill[i]) begin
            older[i][j] <= 1'b1;
          end else if (in_valid && fill[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  assign leave = ret_valid && (ret_action == ACT_LEAVE);

endmodule
