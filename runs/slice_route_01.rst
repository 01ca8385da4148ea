slice_route_01: slice clock tree and routing
============================================

Stage reached: final database, GDS and the three timing views of ``aqm_slice``, through ``make final-slice
views-slice`` from the floorplan on (slice_route_02, on the 108.1 x 83.4 um floorplan). The sign-off of
this layout and the later runs are in ``slice_signoff_01.rst``. The slice has 13,744 instances after
repair (taps included), 169 clock buffers and 611 hold buffers.

The clock tree is built from ``core_clk`` with LVT BUFx12f, BUFx8, BUFx6f and BUFx4f, four levels deep, and
the macros' 20 clock gates are sinks inside it. Timing is repaired at SS for setup and at SS and FF for hold,
after the constraints are read again with the tree built, so that the port budgets count from the
registers' mean clock arrival. The 18 trunk nets from the clock pin to the cluster drivers are held to M5
and M6 for both routers.

Macro clock gates
-----------------

The netlist's ``ICGx1`` drives a macro clock pin of 25 fF. At SS it took 150 ps with a 310 ps edge, and
the tree builder clocked the gates 80 ps ahead of the registers, so that the macros' clock pins spread
from 74 to 298 ps against about 150 ps at the registers::

    [WARNING CTS-0927] core_clk reaches a clock gate or divider 79.9 ps before its last register.

Taking the gates off the clock and hanging them on the finished tree was tried next. On the leaf
buffers' inputs the macro pins came 25 ps after the registers. On the root net the 20 gates loaded the
root, and the registers' latency rose to 203 ps. The gates are now sized to ``ICGx4`` before the tree and
stay in it, and the builder balances their branches with the registers.

Port budgets after the tree
---------------------------

The first global-route stage read the constraints without ``::clock_tree_built``, so the input budgets
counted from the ideal clock while the registers were clocked 150 ps later. Repair saw a hold miss of
128 ps at SS on every input and added 1,577 hold buffers. Every stage after the tree now sets the flag
before it loads the database.

Macro pin edges
---------------

The first detailed route ended with 935 violations, 909 of them on M4 at the pin edge of the west stack
(``u_arr0``, ``u_arr1``)::

    violation type: Metal Spacing
        srcs: net:_03127_ net:VSS
        bbox = (9.2840, 16.5840) - (9.3010, 16.6080) on Layer M4

The router reached those pins with via stacks from M5, whose M4 landing lies within the 48 nm between
the pin edge and the ends of the macro's own M4 rails. At the other stacks an M5 strap covered the pin
edge, and the pins were reached along M4. The global-route stage now blocks M5 within 0.2 um of each
macro's pin edge while routing, and the final stage removes the blockages again. That left 5
violations, each between two stacked macros, whose edges stood 48 nm apart (a rounding error in the
floorplan's M4 snapping put the lower macro at y = 15.072 um in place of 15.120 um), so that one macro's
M4 obstruction met the other's ground rail. The floorplan now keeps a gap of 96 nm between stacked
macros.

The reserved M6 tracks are already taken out of the track grid, so the 15% global-route derating is not
applied to M6 on top of them. With it, 14 to 22 gcell edges on M6 beside the macros ended over the derated
capacity, and without it none did.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_route_01 (trial)
     - slice_route_02
   * - Global-route overflow (edges)
     - 7 to 22
     - 0
   * - Hold buffers
     - 2,023
     - 611
   * - Detailed-route violations
     - 935
     - 0
   * - Setup WNS at SS, extracted (ps)
     - not reached
     - +52.7
   * - TNS (ps)
     - not reached
     - 0
   * - Hold WNS at FF, extracted (ps)
     - not reached
     - +8.4
   * - Clock insertion at SS, tree builder (ps)
     - 74 to 298
     - 150 to 165
   * - Utilization
     - 61%
     - 59%
   * - SLVT share of instances
     - 2.7%
     - 6.0%
   * - Route audit
     - not reached
     - PASS

The audit found every trunk piece on M5 or M6 or at a pin, no signal shape on any of the 325 reserved M6
tracks, and a free site beside each of the 7,252 pin-dense instances. Setup and hold at the fast corner use
the same extracted parasitics as at the slow one, because the kit has one set of extraction rules.
