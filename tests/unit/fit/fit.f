rtl/pmon_fit_multiplier.sv
rtl/pmon_divider.sv
rtl/pmon_fit.sv
tests/unit/fit/tb_pmon_fit.sv
