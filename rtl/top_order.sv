module top_order
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            sent_write,
  input  logic [4*STREAM_W-1:0] sent_stream,
  input  logic [3:0]            done_write,
  input  logic [4*STREAM_W-1:0] done_stream,
  output logic [63:0]           stream_busy
);

  localparam int STREAMS = 64;
  localparam int COUNT_W = 9;

  logic [COUNT_W-1:0] count_q [STREAMS];
  logic [3:0] sent_hit [STREAMS];
  logic [3:0] done_hit [STREAMS];

  // snooped writes sent and not yet completed, per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [COUNT_W-1:0] count_next;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign sent_hit[s][p] = sent_write[p] && (sent_stream[p*STREAM_W +: STREAM_W] == STREAM_W'(s));
      assign done_hit[s][p] = done_write[p] && (done_stream[p*STREAM_W +: STREAM_W] == STREAM_W'(s));
    end

    logic [2:0] sent_count;
    logic [2:0] done_count;
    logic [3:0] change;

    // at most four sends and four completions a cycle
    assign sent_count = 3'(sent_hit[s][0]) + 3'(sent_hit[s][1]) + 3'(sent_hit[s][2]) + 3'(sent_hit[s][3]);
    assign done_count = 3'(done_hit[s][0]) + 3'(done_hit[s][1]) + 3'(done_hit[s][2]) + 3'(done_hit[s][3]);
    assign change = 4'(sent_count) - 4'(done_count);
    assign count_next = count_q[s] + {{(COUNT_W-4){change[3]}}, change};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[s] <= '0;
        stream_busy[s] <= 1'b0;
      end else begin
        count_q[s] <= count_next;
        stream_busy[s] <= (count_next != '0);
      end
    end
  end

endmodule
