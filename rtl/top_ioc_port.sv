module top_ioc_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // picks of the two halves
  input  logic [1:0]             binv_valid,
  input  logic [2*(SLICE_W+SBINV_W)-1:0] binv_data,
  output logic [1:0]             binv_accept,

  // back-invalidate port
  output logic                   ioc_binv_valid,
  input  logic                   ioc_binv_ready,
  output logic [BINV_W-1:0]      ioc_binv_data,

  // done port, routed to the slices
  input  logic                   ioc_done_valid,
  input  logic [DTAG_W-1:0]      ioc_done_data,
  output logic [SLICES-1:0]      idone_valid,
  output logic [ENTRY_W-1:0]     idone_entry
);

  localparam int BIN_W = SLICE_W + SBINV_W;

  logic [1:0] pick_half;
  logic [1:0] grant;
  logic granted;
  logic [BIN_W-1:0] pick;
  logic [BINV_W-1:0] word;
  logic spare_valid_q;
  logic [BINV_W-1:0] spare_q;
  logic spare_clk;
  logic load;
  logic port_clk;
  logic done_valid_q;
  logic [DTAG_W-1:0] done_data_q;

  // picks wait only for the spare entry, so a picked message goes to the port register, or to
  // the spare entry while the port register holds
  top_arb #(
    .N(2),
    .USE_CREDIT(1'b0)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .request(binv_valid),
    .more('0),
    .enable(!spare_valid_q),
    .credit_return(1'b0),
    .pick(pick_half),
    .grant(grant)
  );

  assign granted = |grant;
  assign pick = ({BIN_W{pick_half[1]}} & binv_data[BIN_W +: BIN_W]) | ({BIN_W{pick_half[0]}} & binv_data[0 +: BIN_W]);
  assign binv_accept = grant;
  assign word = {2'b00, pick[SBINV_ID_LSB +: SNOOP_ID_W] & {SNOOP_ID_W{pick[SBINV_FWD_BIT]}}, pick[SBINV_FWD_BIT], pick[SBINV_W +: SLICE_W], pick[SBINV_ENTRY_LSB +: ENTRY_W], pick[SLINE_W-1:0], pick[SBINV_W +: SLICE_W]};

  // spare entry
  clock_gate u_spare_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= word;
  end

  // port register
  // ready reaches only this register's enable and the spare's valid bit, because a sender that
  // holds its data until taken must see the transfer at the same edge
  assign load = !ioc_binv_valid || ioc_binv_ready;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(load && (spare_valid_q || granted)),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    ioc_binv_data <= spare_valid_q ? spare_q : word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ioc_binv_valid <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (load) begin
        ioc_binv_valid <= spare_valid_q || granted;
      end
      spare_valid_q <= !load && (spare_valid_q || granted);
    end
  end

  // dones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= ioc_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_data_q <= ioc_done_data;
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_done
    assign idone_valid[j] = done_valid_q && (done_data_q[ENTRY_W +: SLICE_W] == SLICE_W'(j));
  end
  assign idone_entry = done_data_q[ENTRY_W-1:0];

endmodule
