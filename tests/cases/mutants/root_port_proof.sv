module root_port_proof
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic req_valid,
  input  logic [REQ_W-1:0] req_data,
  input  logic [4*SLICES-1:0] all_offer,
  input  logic [SLICES-1:0] req_credit,
  input  logic [15:0] all_slot_valid,
  input  logic [15:0] all_slot_ordered_write,
  input  logic [15:0] all_slot_snooped_write,
  input  logic [16*STREAM_W-1:0] all_slot_stream,
  input  logic [15:0] all_slot_popped,
  input  logic [3:0] all_sent_write,
  input  logic [4*STREAM_W-1:0] all_sent_stream,
  input  logic [63:0] stream_busy,
  input  logic [3:0] all_ns_offer,
  input  logic mem_credit,
  input  logic ns_cpl_full
);

  logic req_ready;
  logic [SLICES-1:0] offer;
  logic [SREQ_W-1:0] head_sreq;
  logic [3:0] slot_valid;
  logic [3:0] slot_ordered_write;
  logic [3:0] slot_snooped_write;
  logic [4*STREAM_W-1:0] slot_stream;
  logic [3:0] slot_popped;
  logic sent_write_q;
  logic [STREAM_W-1:0] sent_stream_q;
  logic ns_offer;
  logic [FAB_OUT_W-1:0] ns_data;
  logic ns_cpl_push;
  logic [RTAG_W+STREAM_W:0] ns_cpl_data;

  top_root_port #(.PORT(0)) dut (.*);

  // the acceptance record of the reset design, kept beside the copy under test
  logic reset_seen = 1'b0;
  logic [11:0] record [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      for (int i = 0; i < 4; i++) record[i] <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (dut.write && dut.wr_q[i]) record[i] <= dut.other_valid;
        else record[i] <= record[i] & ~dut.other_popped;
      end
    end
  end

  // one-hot pointers, and every valid slot's record as the reset design keeps it
  always_comb begin
    assume (!scan_en);
    if (reset_seen) begin
      assert (dut.rd_q != 0 && (dut.rd_q & (dut.rd_q - 1)) == 0);
      assert (dut.wr_q != 0 && (dut.wr_q & (dut.wr_q - 1)) == 0);
      for (int i = 0; i < 4; i++) begin
        if (dut.valid_q[i]) assert (dut.older_q[i] == record[i]);
      end
    end
  end

endmodule
