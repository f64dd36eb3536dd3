module filter_slice
  import sf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // lookups from the crossbar
  input  logic                 req_valid,
  input  logic [SREQ_W-1:0]    req_data,
  output logic                 req_credit,
  input  logic                 fsnp_valid,
  input  logic [SSNP_W-1:0]    fsnp_data,
  output logic                 fsnp_credit,

  // updates, always accepted
  input  logic                 sdone_valid,
  input  logic [ENTRY_W-1:0]   sdone_entry,
  input  logic                 idone_valid,
  input  logic [ENTRY_W-1:0]   idone_entry,

  // outputs to the top's arbiters
  output logic                 snp_valid,
  output logic [SFSN_W-1:0]    snp_data,
  input  logic                 snp_credit,
  output logic                 ans_valid,
  output logic [SSNP_W-1:0]    ans_data,
  input  logic                 ans_credit,
  output logic                 binv_valid,
  output logic [SBINV_W-1:0]   binv_data,
  input  logic                 binv_credit,
  output logic                 cpl_valid,
  output logic [SCPL_W-1:0]    cpl_data,
  input  logic                 cpl_credit,

  // registers
  input  logic                 cfg_alloc_en,
  input  logic [WAYS-1:0]      cfg_way_disable,
  input  logic                 cfg_err_inject,
  output logic                 err_inject_used,
  output logic                 init_done,
  output logic                 perr_valid,
  output logic [SET_W-1:0]     perr_set,
  output logic [WAY_W-1:0]     perr_way
);
endmodule
