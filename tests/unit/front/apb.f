-f tb/models/models.f
rtl/pmon_slot_pkg.sv
rtl/pmon_sync.sv
rtl/pmon_clock_gate.sv
rtl/pmon_sram_256x32.sv
rtl/pmon_apb.sv
rtl/pmon_regs.sv
rtl/pmon_results.sv
tests/unit/front/apb_tb.sv
