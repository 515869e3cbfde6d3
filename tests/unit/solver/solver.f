rtl/pmon_slot_pkg.sv
rtl/pmon_solver_multiplier.sv
rtl/pmon_solver_term.sv
rtl/pmon_solver_renorm.sv
rtl/pmon_solver.sv
tests/unit/solver/tb_solver.sv
