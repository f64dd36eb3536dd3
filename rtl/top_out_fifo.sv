module top_out_fifo #(
  parameter int WIDTH = 8,
  parameter int KEYS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slice pins
  input  logic             in_valid,
  input  logic [KEYS-1:0]  in_key,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  // head, one request bit per destination
  output logic [KEYS-1:0]  request,
  output logic [WIDTH-1:0] out_data,
  input  logic             take,

  // withholds the request for the next cycle
  input  logic             hold
);

  logic take_q;
  logic head_valid_q;
  logic [KEYS-1:0] head_key_q;
  logic spare_valid_q;
  logic [KEYS-1:0] spare_key_q;
  logic [WIDTH-1:0] spare_q;
  logic head_load;
  logic head_write;
  logic spare_write;
  logic head_valid_next;
  logic [KEYS-1:0] head_key_next;
  logic spare_valid_next;
  logic head_clk;
  logic spare_clk;

  // a taken head moves on in the next cycle and its request is withdrawn meanwhile, so the
  // grant only has to reach a flop here
  assign head_load = !head_valid_q || take_q;
  assign head_write = head_load && (spare_valid_q || in_valid);
  assign spare_write = in_valid && (spare_valid_q || !head_load);

  always_comb begin
    if (head_load) begin
      head_valid_next = spare_valid_q || in_valid;
      head_key_next = spare_valid_q ? spare_key_q : (in_valid ? in_key : '0);
      spare_valid_next = spare_valid_q && in_valid;
    end else begin
      head_valid_next = head_valid_q;
      head_key_next = head_key_q;
      spare_valid_next = spare_valid_q || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_key_q <= '0;
      spare_valid_q <= 1'b0;
      spare_key_q <= '0;
      request <= '0;
      credit <= 1'b0;
    end else begin
      take_q <= take;
      head_valid_q <= head_valid_next;
      head_key_q <= head_key_next;
      spare_valid_q <= spare_valid_next;
      if (spare_write) begin
        spare_key_q <= in_key;
      end
      request <= (take || hold) ? '0 : head_key_next;
      credit <= take;
    end
  end

  // storage, written from the pins
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_write),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid_q ? spare_q : in_data;
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_write),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

endmodule
