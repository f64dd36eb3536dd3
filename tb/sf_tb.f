rtl/sf_pkg.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_64x28.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/presence_ram.sv
rtl/lru_ram.sv
rtl/slice_array.sv
rtl/slice_compare.sv
rtl/slice_credit.sv
rtl/slice_decide.sv
rtl/slice_first_one.sv
rtl/slice_gated_reg.sv
rtl/slice_lookup_queue.sv
rtl/slice_onehot_mux.sv
rtl/slice_out_fifo.sv
rtl/slice_pending_table.sv
rtl/slice_update.sv
rtl/slice_update_guard.sv
rtl/filter_slice.sv
rtl/top_arb.sv
rtl/top_cpl_fifo.sv
rtl/top_cpl_port.sv
rtl/top_credit.sv
rtl/top_fabric_in.sv
rtl/top_half_arb.sv
rtl/top_ioc_port.sv
rtl/top_mem_port.sv
rtl/top_order.sv
rtl/top_out_fifo.sv
rtl/top_reg_core.sv
rtl/top_reg_side.sv
rtl/top_root_port.sv
rtl/top_rr.sv
rtl/top_skid.sv
rtl/top_slice_side.sv
rtl/top_snp_port.sv
rtl/snoop_filter.sv
tb/sf_random.sv
tb/sf_ref_model.sv
tb/rc_agent.sv
tb/fab_agent.sv
tb/ioc_agent.sv
tb/reg_driver.sv
tb/sf_tb.sv
