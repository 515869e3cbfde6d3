R03 First clean placement, 8 multipliers
========================================

With the scan inputs settled (R02), the design at MULTIPLIER_COUNT = 8
placed with setup WNS +33.3 ps and TNS 0 at SS, ideal clocks, scan flops,
clock gates, OCV and uncertainty in. The core was 295.38 x 147.69 um, the
start utilization 45.89% and 46.64% after placement, and the middle band
43.1% full (the limit is 55%). Placement held 73,068 cells, 10.8% of them
SLVT.

The three worst paths::

    +33 ps  u_backend.in_s2_re[0] -> u_backend.u_cordic.g_stage[0].x_q[25]
    +43 ps  u_log_mu2.remainder_q -> logarithm
    +44 ps  u_solver.g_term[13] partial_done -> value

The first has about 25 levels of logic and 100 um of wire: the back end's
input register sits in the band near the solver and the CORDIC at the east
end. The other two are short and limited by logic depth.

Soft blockages of 50% in the macro channels emptied them to 7-15% but made
TNS worse by 11% on a trial with negative slack, so the flow leaves the
channels open (17-46% full, with room for the hold buffers of the macro
inputs). Trial global routing used 16% of the resources with no overflow.
