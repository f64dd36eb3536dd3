module top_cpl_port
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // port
  output logic                    cpl_valid,
  output logic [31:0]             cpl_data,
  input  logic                    cpl_credit,

  // slice completions for this port, the requests registered beside each slice
  input  logic [SLICES-1:0]       slice_offer,
  input  logic [SLICES-1:0]       slice_more,
  output logic [SLICES-1:0]       take,
  input  logic [SLICES*SCPL_W-1:0] slice_data,

  // no-snoop completions
  input  logic                    ns_push,
  input  logic [RTAG_W+STREAM_W:0] ns_data,
  output logic                    ns_full,

  // completed snooped writes
  output logic                    done_write_q,
  output logic [STREAM_W-1:0]     done_stream_q
);

  localparam int NS_W = RTAG_W + STREAM_W + 1;

  logic ns_valid;
  logic [NS_W-1:0] ns_head;
  logic credit_q;
  logic [SLICES:0] pick;
  logic [SLICES:0] grant;
  logic [SCPL_W-1:0] picked;
  logic [31:0] word;
  logic unused_credit;

  // no-snoop completions, written when the memory request is sent
  top_skid #(
    .WIDTH(NS_W),
    .DEPTH(4),
    .BYPASS(1'b0)
  ) u_ns_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ns_push),
    .in_data(ns_data),
    .out_valid(ns_valid),
    .out_data(ns_head),
    .out_take(grant[SLICES]),
    .full(ns_full),
    .credit(unused_credit)
  );

  // a slice with a second completion for this port takes two grants in a row
  top_arb #(
    .N(SLICES + 1),
    .CREDITS(0),
    .STAY(1'b1)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request({ns_valid, slice_offer}),
    .more({1'b0, slice_more}),
    .enable(1'b1),
    .credit_return(credit_q),
    .pick(pick),
    .grant(grant)
  );

  assign take = grant[SLICES-1:0];

  always_comb begin
    picked = '0;
    for (int j = 0; j < SLICES; j++) begin
      if (pick[j]) begin
        picked = picked | slice_data[j*SCPL_W +: SCPL_W];
      end
    end
    if (pick[SLICES]) begin
      picked = SCPL_W'({ns_head[NS_W-1], ns_head[RTAG_W +: STREAM_W], RESULT_MEMORY, ns_head[RTAG_W-1:0]});
    end
  end

  assign word = {9'd0, picked[SCPL_WRITE_BIT], picked[SCPL_STREAM_LSB +: STREAM_W], picked[SCPL_RESULT_LSB +: 2], picked[RTAG_W-1:0]};

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      cpl_valid <= 1'b0;
      done_write_q <= 1'b0;
    end else begin
      credit_q <= cpl_credit;
      cpl_valid <= |grant;
      done_write_q <= (|grant[SLICES-1:0]) && picked[SCPL_WRITE_BIT];
    end
  end

  always_ff @(posedge clk) begin
    cpl_data <= word;
    done_stream_q <= picked[SCPL_STREAM_LSB +: STREAM_W];
  end

endmodule
