module slice_out_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1,
  parameter int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               not_empty,
  output logic [COUNT_W-1:0] count
);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign write_slot[i] = push && (write_ptr == PTR_W'(i));
    assign read_slot[i] = (read_ptr == PTR_W'(i));
    if (GATED) begin : g_gated
      slice_gated_reg #(.W(WIDTH)) u_slot (
        .clk(clk),
        .scan_en(scan_en),
        .enable(write_slot[i]),
        .d(push_data),
        .q(slots[i])
      );
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_slot[i]) begin
          slots[i] <= push_data;
        end
      end
    end
  end

  slice_onehot_mux #(.N(DEPTH), .W(WIDTH)) u_head (
    .select(read_slot),
    .data(slots),
    .out(head)
  );

  assign not_empty = (count != '0);

endmodule
