R06 Clock tree, routing and GDS
===============================

The placed design at 6 multipliers was taken through the new stages 8 to 12
at commit 580ddb9 (``make final``, 8 threads, 4 min 27 s from the
floorplan). Placement now buffers every port, after a first routed run
failed sign-off's port-buffer item on 23 ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
   * - 7_place
     - +36.9
     - 0
     -
     -
     -
     - 9,977
   * - 8_cts
     - +22.2
     - 0
     - -46.8 before repair, +9.8 after
     -
     -
     - 10,124
   * - 9_global_route
     - +4.8 before repair, +20.4 after
     - 0
     - -16.9 before repair, +10.2 after
     - 0 (15.4% of tracks used)
     -
     -
   * - 10_route
     - +22.7
     - 0
     - +2.9
     -
     - 0, antenna 0
     -
   * - 11_eco
     - +22.7
     - 0
     - +10.6
     -
     - 0
     - 10,347

The clock tree follows the plan: the root buffer at the south pin in the
B1 channel, a trunk buffer at the band centre, the four clock gates moved to
the centroid of their registers and their trees built first, and the SRAM
clock pins disconnected before the tree and hung one level up on the
register tree through one buffer a pair, which schedules them 30 to 45 ps
early. Built the other way round, the gated and free registers were 300 ps
apart. The kit's width table goes from the minimum width straight to five
times it, so the non-default rule on M5 to M7 doubles the spacing only.

``make check-clock-tree`` on the routed layout reads an insertion delay of
259.5 ps (limit 350) and a skew of 55.4 ps (limit 80) over every sink, the
16 macro clock pins included. It fails as it must with the limits tightened
to 100 and 10 ps.

Hold repair added 1,119 buffers after the tree, 1,974 at global route and
475 in the routed repair stage. The repair stage's recovery from a pin
without access points never triggered and is untested.

The fakeram macros have no layout in the kit, so they stay empty cells in
the GDS, as in the stock flow.

``make check-scan SCAN_NETLIST=build/pnr/12_final.v`` shifts a distinct
pattern through all 16 chains of the routed netlist in shift mode and
passes on every chain, with no wrong bit at ``scan_out`` and no wrong flop.
