rtl/dpd_pkg.sv
rtl/dpd_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_clock_enable.sv
rtl/dpd_regfile_128x64.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_amplitude.sv
rtl/dpd_table.sv
rtl/dpd_apply.sv
rtl/dpd_adapt.sv
rtl/dpd_switch.sv
rtl/dpd_capture.sv
rtl/dpd_regs.sv
rtl/dpd_chain.sv
macros/fakeram_256x128.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
model/dpd_model_pkg.sv
tb/dpd_chain_tb.sv
