rtl/wue_pkg.sv
rtl/wue_clock_gate.sv
rtl/wue_egress.sv
rtl/wue_ingress.sv
rtl/wue_lookup.sv
rtl/wue_regs.sv
rtl/wue_reset_sync.sv
rtl/wue_ring.sv
rtl/wue_sharer_bank.sv
rtl/wue_sram_256x128.sv
rtl/wue_sram_64x64.sv
rtl/wue_staging.sv
rtl/wue_sync.sv
rtl/wue_tracker.sv
rtl/wue.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram_256x128.sv
models/fakeregfile_64x64.sv
tb/wue_tb_pkg.sv
tb/wue_ref_model.sv
tb/wue_tb.sv
