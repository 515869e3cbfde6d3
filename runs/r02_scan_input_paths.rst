R02 Scan inputs timed in functional mode
========================================

The first placement of the full design (MULTIPLIER_COUNT = 8) ended with a
setup WNS of -4,239 ps at SS. All 15 failing endpoints were the SI pins of
the first flop of each clk_core chain, reached from ``scan_in`` with the
5 ns input budget that the limits give every port in every mode::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint:   ..._DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    slack (VIOLATED)  -4239

The SDFH Liberty has no ``scan_en`` condition on its SI setup arcs, so case
analysis of ``scan_en`` = 0 in func does not remove them. Worse, repair gave
up on these hopeless endpoints and then traded the normalizer's path from
SLVT to RVT, which cost about 1 ns there.

Fix: in func only, setup is cut from ``scan_in`` and to ``scan_out``, with
the reason written above each line of the SDC. Hold stays timed, and shift
mode times both at 10 ns. The floorplan check traces each ``scan_in`` to
exactly one SI pin, which is the proof that no functional path starts at
the port.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - TNS (ps)
   * - before
     - -4,239
     - about -63,000
   * - after (R03)
     - +33.3
     - 0
