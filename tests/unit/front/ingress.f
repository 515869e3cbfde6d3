rtl/pmon_ingress.sv
tests/unit/front/ingress_tb.sv
