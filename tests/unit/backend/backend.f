rtl/pmon_math_pkg.sv
rtl/pmon_cordic.sv
rtl/pmon_sqrt.sv
rtl/pmon_log.sv
rtl/pmon_backend_hold.sv
rtl/pmon_backend.sv
tests/unit/backend/tb_pmon_backend.sv
