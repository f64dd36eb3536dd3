module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic stage_rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;
  logic pin_pass;

  // the pin is sampled like any asynchronous input, so it reaches only this chain: a clear
  // pin here would carry it on to every register and slice pin behind the synchronizer
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign stage_rst_n = stage2;

  // test bypass: test mode hands the pin straight to the registers for scan capture.
  // built from cells so that a 0 on test_mode blocks the pin structurally; a synthesized
  // mux kept a consensus term through which the raw reset reached every register
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  OR2x2_ASAP7_75t_R u_pin_pass (
    .A(test_mode_n),
    .B(rst_n),
    .Y(pin_pass)
  );

  OA21x2_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(stage2),
    .B(pin_pass),
    .Y(sync_rst_n)
  );

endmodule
