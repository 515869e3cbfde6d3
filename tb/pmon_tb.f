rtl/pmon_math_pkg.sv
rtl/pmon_slot_pkg.sv
rtl/pmon.sv
rtl/pmon_accum.sv
rtl/pmon_apb.sv
rtl/pmon_backend.sv
rtl/pmon_backend_hold.sv
rtl/pmon_banks.sv
rtl/pmon_clock_gate.sv
rtl/pmon_cordic.sv
rtl/pmon_divider.sv
rtl/pmon_fit.sv
rtl/pmon_fit_multiplier.sv
rtl/pmon_ingress.sv
rtl/pmon_log.sv
rtl/pmon_norm.sv
rtl/pmon_regs.sv
rtl/pmon_results.sv
rtl/pmon_solver.sv
rtl/pmon_solver_multiplier.sv
rtl/pmon_solver_renorm.sv
rtl/pmon_solver_term.sv
rtl/pmon_sqrt.sv
rtl/pmon_sram_256x32.sv
rtl/pmon_sram_256x64.sv
rtl/pmon_summary.sv
rtl/pmon_sync.sv
-f tb/models/models.f
tb/pmon_tb.sv
