-f tb/models/models.f
rtl/pmon_clock_gate.sv
rtl/pmon_sram_256x32.sv
rtl/pmon_results.sv
tests/unit/fit/results_gates_tb.sv
