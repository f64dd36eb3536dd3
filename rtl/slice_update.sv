module slice_update
  import sf_pkg::*;
#(
  parameter int INFO_W = SREQ_W - SLINE_W
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // 1 in the cycle before a write slot
  input  logic                              phase_r,
  input  logic                              cpl_room,

  // pending table
  input  logic [PT_DEPTH-1:0]               pt_open,
  input  logic [PT_DEPTH-1:0]               pt_miss,
  input  logic [PT_DEPTH-1:0]               pt_done,
  input  logic [PT_DEPTH-1:0]               pt_has_way,
  input  logic [PT_DEPTH-1:0]               pt_tainted,
  input  logic [PT_DEPTH-1:0][WAY_W-1:0]    pt_way,
  input  logic [PT_DEPTH-1:0][SLINE_W-1:0]  pt_line,
  input  logic [PT_DEPTH-1:0][INFO_W-1:0]   pt_info,

  // lookup write of the next write slot, and a forward that taints a miss entry
  input  logic                              dec_pwe,
  input  logic [1:0]                        dec_macro,
  input  logic                              taint_valid,
  input  logic [ENTRY_W-1:0]                taint_entry,

  // read data of the write-slot read
  input  logic [PMACROS-1:0][PWORD_W-1:0]   rdata,

  // read of the next write slot
  output logic                              read_valid,
  output logic [1:0]                        read_macro,
  output logic [SET_W-1:0]                  read_set,

  // update in flight, for the bypass
  output logic                              start,
  output logic                              u_valid,
  output logic                              u_has_way,
  output logic [SET_W-1:0]                  u_set,
  output logic [WAYS-1:0]                   u_mask,
  output logic [WAY_BITS-1:0]               u_value,
  output logic                              u_effective,

  // write, close and completion
  output logic                              write_valid,
  output logic [1:0]                        write_macro,
  output logic [SET_W-1:0]                  write_set,
  output logic [PWORD_W-1:0]                write_word,
  output logic                              close_valid,
  output logic [ENTRY_W-1:0]                close_entry,
  output logic                              cpl_push,
  output logic [SCPL_W-1:0]                 cpl_data,
  output logic                              release_room
);

  localparam int PT_IDX_W = $clog2(PT_DEPTH);
  localparam int FIELDS_W = SLINE_W + INFO_W + 1 + WAY_W;
  localparam int INFO_PORT = SREQ_PORT_LSB - SLINE_W;
  localparam int INFO_STREAM = SREQ_STREAM_LSB - SLINE_W;
  localparam int INFO_WRITE = SREQ_WRITE_BIT - SLINE_W;

  logic [PMACROS-1:0] busy;
  logic [PT_DEPTH-1:0] candidate;
  logic [PT_DEPTH-1:0] pick;
  logic [PT_IDX_W-1:0] pick_index;
  logic pick_found;
  logic [PT_DEPTH-1:0][FIELDS_W:0] fields;
  logic [FIELDS_W:0] picked;
  logic [SET_W-1:0] picked_set;
  logic picked_has_way;
  logic [WAY_W-1:0] picked_way;
  logic [ENTRY_W-1:0] u_entry;
  logic [WAY_W-1:0] u_way;
  logic [SLINE_W-1:0] u_line;
  logic [INFO_W-1:0] u_info;
  logic [PWORD_W-1:0] word;
  logic [WAY_BITS-1:0] old_way;
  logic bad;
  logic cancel;
  logic u_tainted;
  logic [1:0] u_state;
  logic [TAG_W-1:0] u_tag;

  // macros written in the next write slot cannot be read in it
  always_comb begin
    for (int m = 0; m < PMACROS; m++) begin
      busy[m] = (dec_pwe && (dec_macro == 2'(m))) || (u_valid && u_has_way && (u_way[WAY_W-1:1] == 2'(m)));
    end
  end

  // done miss entries, lowest first
  always_comb begin
    for (int e = 0; e < PT_DEPTH; e++) begin
      candidate[e] = pt_open[e] && pt_miss[e] && pt_done[e] && !(u_valid && (u_entry == ENTRY_W'(e))) && !(pt_has_way[e] && busy[pt_way[e][WAY_W-1:1]]);
      fields[e] = {pt_tainted[e], pt_line[e], pt_info[e], pt_has_way[e], pt_way[e]};
    end
  end

  slice_first_one #(.N(PT_DEPTH)) u_pick (
    .request(candidate),
    .grant(pick),
    .index(pick_index),
    .found(pick_found)
  );

  slice_onehot_mux #(.N(PT_DEPTH), .W(FIELDS_W + 1)) u_fields (
    .select(pick),
    .data(fields),
    .out(picked)
  );

  assign picked_set = picked[FIELDS_W-SLINE_W +: SET_W];
  assign picked_has_way = picked[WAY_W];
  assign picked_way = picked[WAY_W-1:0];
  assign start = phase_r && cpl_room && pick_found;

  assign read_valid = start && picked_has_way;
  assign read_macro = picked_way[WAY_W-1:1];
  assign read_set = picked_set;

  // update registers: read in the write slot, merged in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_has_way <= 1'b0;
    end else if (phase_r) begin
      u_valid <= start;
      u_has_way <= start && picked_has_way;
    end
  end

  slice_gated_reg #(.W(ENTRY_W + FIELDS_W - 1)) u_fields_q (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start),
    .d({ENTRY_W'(pick_index), picked[FIELDS_W-1:WAY_W+1], picked_way}),
    .q({u_entry, u_line, u_info, u_way})
  );

  assign u_set = u_line[SET_W-1:0];
  assign u_tag = u_line[SLINE_W-1:SET_W];
  // a tainted way is written invalid with its tag kept, because an invalid way's tag is never compared
  assign u_state = u_tainted ? WAY_INVALID : WAY_VALID;
  assign u_value = {^{u_tag, u_state}, u_state, u_tag};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      u_mask[w] = (u_way == WAY_W'(w));
    end
  end

  // a forward of the line decided while the update is in flight still turns its write to invalid
  always_ff @(posedge clk) begin
    if (start) begin
      u_tainted <= picked[FIELDS_W];
    end else if (taint_valid && (taint_entry == u_entry)) begin
      u_tainted <= 1'b1;
    end
  end

  // merge: the other way goes back as read
  assign word = rdata[u_way[WAY_W-1:1]];
  assign old_way = u_way[0] ? word[PWORD_W-1:WAY_BITS] : word[WAY_BITS-1:0];
  assign bad = ^old_way;
  assign cancel = dec_pwe && (dec_macro == u_way[WAY_W-1:1]);
  assign u_effective = u_valid && u_has_way && !cancel && !bad;

  assign write_valid = phase_r && u_effective;
  assign write_macro = u_way[WAY_W-1:1];
  assign write_set = u_set;
  assign write_word = u_way[0] ? {u_value, word[WAY_BITS-1:0]} : {word[PWORD_W-1:WAY_BITS], u_value};

  // a bad-parity way is never rewritten, the entry still closes
  assign close_valid = phase_r && u_valid && !(u_has_way && cancel);
  assign close_entry = u_entry;
  assign release_room = phase_r && u_valid;
  assign cpl_push = close_valid;
  assign cpl_data = {u_set, u_info[INFO_PORT +: PORT_W], u_info[INFO_WRITE], u_info[INFO_STREAM +: STREAM_W], u_has_way && !u_tainted ? RESULT_ALLOCATED : RESULT_NOT_ALLOCATED, u_info[RTAG_W-1:0]};

endmodule
