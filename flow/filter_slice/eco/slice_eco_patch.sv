// The netlist change of release 1.1 as one block for the ECO on the routed 1.0 slice: the update
// guard, and the masks of the three free-entry flags that the decision stage reads. Its inputs are
// the QN pins of the 1.0 flops named in eco.tcl, so each carries its register's complement.
module slice_eco_patch
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_qn,
  input  logic                init_qn,
  input  logic                phase_qn,
  input  logic [PT_DEPTH-1:0] done_qn,
  input  logic                free_forward_qn,
  input  logic                free_miss_qn,
  input  logic                free_victim_qn,
  // the masked flags, in the polarity of the loads that they drive
  output logic                free_forward_n,
  output logic                free_forward,
  output logic                free_miss_n,
  output logic                free_victim_n
);

  logic hold;

  // phase_r of the slice: the sweep is over and the next cycle is a write slot
  slice_update_guard u_guard (
    .clk(clk),
    .rst_n(!rst_qn),
    .phase_r(!init_qn && phase_qn),
    .pt_done(~done_qn),
    .hold(hold)
  );

  assign free_forward_n = free_forward_qn || hold;
  assign free_forward = !free_forward_qn && !hold;
  assign free_miss_n = free_miss_qn || hold;
  assign free_victim_n = free_victim_qn || hold;

endmodule
