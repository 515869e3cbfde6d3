-f tb/models/models.f
rtl/pmon_slot_pkg.sv
rtl/pmon_clock_gate.sv
rtl/pmon_sram_256x64.sv
rtl/pmon_ingress.sv
rtl/pmon_accum.sv
rtl/pmon_banks.sv
tests/unit/front/bank_gates_tb.sv
