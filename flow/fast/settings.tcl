# Layout settings of the 1.2 GHz speed grade (pmon_fast)
# Read after flow/settings.tcl when FLOW_SETTINGS names this file; the
# released levels never read it. Each setting here overrides the released one
# for this level alone, with its reason.

# Core period in ps, as the constraints read it from PMON_CORE_PERIOD
set core_period_ps 833
