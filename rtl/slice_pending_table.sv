module slice_pending_table
  import sf_pkg::*;
#(
  parameter int INFO_W = SREQ_W - SLINE_W
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // opens from the decision stage
  input  logic                                open_a_valid,
  input  logic [ENTRY_W-1:0]                  open_a_entry,
  input  logic [1:0]                          open_a_kind,
  input  logic [SLINE_W-1:0]                  open_a_line,
  input  logic                                open_a_has_way,
  input  logic [WAY_W-1:0]                    open_a_way,
  input  logic [INFO_W-1:0]                   open_a_info,
  input  logic                                open_a_unsent,
  input  logic                                open_b_valid,
  input  logic [ENTRY_W-1:0]                  open_b_entry,
  input  logic [SLINE_W-1:0]                  open_b_line,

  // miss entry of the line that a forward opens beside
  input  logic                                taint_valid,
  input  logic [ENTRY_W-1:0]                  taint_entry,

  // filter snoop sent from its entry
  input  logic                                sent_valid,
  input  logic [PT_DEPTH-1:0]                 sent_select,

  // snoop-done and i/o cache done
  input  logic                                sdone_valid,
  input  logic [ENTRY_W-1:0]                  sdone_entry,
  input  logic                                idone_valid,
  input  logic [ENTRY_W-1:0]                  idone_entry,

  // miss entry closed by its presence update
  input  logic                                update_close,
  input  logic [ENTRY_W-1:0]                  update_entry,

  // line compare for the lookup in the compare stage
  input  logic [SLINE_W-1:0]                  cam_line,
  output logic [PT_DEPTH-1:0]                 cam_match,

  // live state
  output logic [PT_DEPTH-1:0]                 open,
  output logic [PT_DEPTH-1:0]                 miss,
  output logic [PT_DEPTH-1:0]                 forward,
  output logic [PT_DEPTH-1:0]                 done,
  output logic [PT_DEPTH-1:0]                 unsent,
  output logic [PT_DEPTH-1:0]                 has_way,
  output logic [PT_DEPTH-1:0]                 tainted,
  output logic [PT_DEPTH-1:0][WAY_W-1:0]      way,
  output logic [PT_DEPTH-1:0][SLINE_W-1:0]    line,
  output logic [PT_DEPTH-1:0][INFO_W-1:0]     info
);

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_VICTIM = 2'd1;
  localparam logic [1:0] KIND_FORWARD = 2'd2;
  localparam int PAYLOAD_W = SLINE_W + INFO_W + 1 + WAY_W;

  logic [PT_DEPTH-1:0][1:0] kind;
  logic [PT_DEPTH-1:0] open_a_hit;
  logic [PT_DEPTH-1:0] open_b_hit;
  logic [PT_DEPTH-1:0] idone_hit;
  logic [PT_DEPTH-1:0] close;

  for (genvar e = 0; e < PT_DEPTH; e++) begin : g_entry
    logic [PAYLOAD_W-1:0] payload_d;
    logic [PAYLOAD_W-1:0] payload_q;

    assign open_a_hit[e] = open_a_valid && (open_a_entry == ENTRY_W'(e));
    assign open_b_hit[e] = open_b_valid && (open_b_entry == ENTRY_W'(e));
    assign idone_hit[e] = idone_valid && (idone_entry == ENTRY_W'(e)) && open[e] && (kind[e] != KIND_MISS);
    assign close[e] = idone_hit[e] || (update_close && (update_entry == ENTRY_W'(e)));

    // entry payload, written only when the entry opens
    assign payload_d = open_a_hit[e] ? {open_a_line, open_a_info, open_a_has_way, open_a_way} : {open_b_line, {INFO_W{1'b0}}, 1'b0, {WAY_W{1'b0}}};

    slice_gated_reg #(.W(PAYLOAD_W)) u_payload (
      .clk(clk),
      .scan_en(scan_en),
      .enable(open_a_hit[e] || open_b_hit[e]),
      .d(payload_d),
      .q(payload_q)
    );

    assign line[e] = payload_q[PAYLOAD_W-1 -: SLINE_W];
    assign info[e] = payload_q[WAY_W+1 +: INFO_W];
    assign has_way[e] = payload_q[WAY_W];
    assign way[e] = payload_q[WAY_W-1:0];

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[e] <= 1'b0;
        kind[e] <= KIND_MISS;
        done[e] <= 1'b0;
        unsent[e] <= 1'b0;
        tainted[e] <= 1'b0;
      end else begin
        if (taint_valid && (taint_entry == ENTRY_W'(e))) begin
          tainted[e] <= 1'b1;
        end else if (open_a_hit[e]) begin
          tainted[e] <= 1'b0;
        end

        if (open_a_hit[e]) begin
          open[e] <= 1'b1;
          kind[e] <= open_a_kind;
          done[e] <= 1'b0;
          unsent[e] <= open_a_unsent;
        end else if (open_b_hit[e]) begin
          open[e] <= 1'b1;
          kind[e] <= KIND_VICTIM;
          done[e] <= 1'b0;
          unsent[e] <= 1'b0;
        end else if (close[e]) begin
          open[e] <= 1'b0;
          done[e] <= 1'b0;
          unsent[e] <= 1'b0;
        end else begin
          if (sdone_valid && (sdone_entry == ENTRY_W'(e)) && open[e] && (kind[e] == KIND_MISS) && !unsent[e]) begin
            done[e] <= 1'b1;
          end
          if (sent_valid && sent_select[e]) begin
            unsent[e] <= 1'b0;
          end
        end
      end
    end

    assign miss[e] = (kind[e] == KIND_MISS);
    assign forward[e] = (kind[e] == KIND_FORWARD);
    assign cam_match[e] = (line[e] == cam_line);
  end

endmodule
