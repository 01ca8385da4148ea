top_route_01: clock trunk, tree and routing of the top
======================================================

Stage reached: final database and merged GDS of ``aqm_top`` (``make final-top``), timed by the slice's
routed views. The last run (top_route_04) places the slices at their new size of 124.3 x 72.6 um, which
makes the die 525.1 x 161.3 um (3.26:1).

The top's clock is a scripted H-tree along the spine. LVT ``BUFx12f`` repeaters run from the west pin to
the spine's centre in equal steps of at most 60 um (four on the 460 um die, five on the 525 um die), a buffer for each side splits there to the quarter
points, and a buffer at each quarter point drives one column. At each column one buffer feeds the north and
south slice clock pins and a second one taps the top's own registers of that column, below which the tree
builder builds the rest (``clock_tree_synthesis -clk_nets`` on the four tap nets and on ``mgmt_clk``). Each
slice pin is seven or eight buffers from the root. Every trunk net and every tree net that drives further buffers
is held to M6 and M7 through the layer hook, since the router's clock layer setting does not apply to nets
that reach a block's clock pin.

The taps are then delayed so that the top's registers see the clock when the slices' registers do. The
script reads the slice view's ``max_clock_tree_path`` table at the slew found at each slice pin, and
adds ``BUFx2`` stages between the tap buffer and its tree until the column's mean register arrival is
within half a stage of the slices'.

First trials
------------

On the slice's placed view, whose clock pin carries the whole tree as 1.4 pF with no clock tree path, the
slice pins saw 3.5 ns of slew and the run is of no use for timing (WNS -1,066 ps, 3,609 hold buffers). The
script now leaves the taps undelayed when the view has no clock tree path.

The first run on the routed views missed setup after repair on 20 paths from ``scan_en``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_mgmt_if.u_inbound.storage[4][8]$_DFFE_PP_ (... clocked by mgmt_clk)
                       1000.00 1000.00   max_delay
                                -78.51   slack (VIOLATED)

Once the tree is built, the input delay of ``scan_en`` counts from the mean arrival (382 ps), and the bound
on core_clk to mgmt_clk crossings took precedence over the flow's multicycle on ``scan_en``, so these shift
paths were timed as crossings. The flow-only branch of the functional SDC now bounds ``scan_en`` to
mgmt_clk registers by ten core cycles, as its multicycle intends. Sign-off holds ``scan_en`` low by case
analysis and does not see these paths.

Buffers over the slices
-----------------------

The first routed run (top_route_01) repaired slew and load again on the global routes, as after the tree.
That repair found nothing over a limit but buffered 4,838 nets into or over the slices for edge rate
alone, a third more cells at the top. The second run (top_route_02) repairs only setup and hold there.
Its global route came out at +112 ps against +94 ps, and the extracted design has no slew, capacitance or
fanout violator, which sign-off's electrical check confirms.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - top_route_01 final
     - top_route_02 final
     - top_route_03 final
     - top_route_04 final
   * - WNS at SS, extracted at the end (ps)
     - +82
     - +50
     - +116
     - +123
     - +123
     - +123
   * - TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, SS and FF (ps)
     - +23
     - +10
     - +8
     - +7
     - +7
     - +10
   * - Buffers added on the global routes
     - n/a
     - n/a
     - 4,838 and 690 for hold
     - 686 for hold
     - 730 for hold
     - 540 for hold
   * - Global route overflow, all and spine
     - n/a
     - n/a
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Router violations
     - n/a
     - n/a
     - 0
     - 0
     - 0
     - 0
   * - SLVT share of the top's own cells
     - n/a
     - n/a
     - 9.1%
     - 2.6%
     - 2.6%
     - 3.1%
   * - Design area, slices included (um2)
     - 74,879
     - 74,795
     - 75,294
     - 74,900
     - 74,925
     - 75,105

The slice was rebuilt with twice as many M5 straps after top_route_02, and top_route_03 is the same flow
on its new views. The slice was then redrawn at 124.3 x 72.6 um, and top_route_04 is the same flow again
from the floorplan. There the slice view gives 179 ps of insertion, the slices' registers see the clock at
421 ps, and each tap has two ``BUFx2``. The Placement and Clock tree columns are those of top_route_02.

In top_route_02 the global router's tightest gcell was at (352, 97) um, where the spine meets the north
row of column 2, at 115% of what detailed routing can fill, with 0.4% of the die above 100%. In
top_route_04 it is at (387, 73) um, on the spine's south edge, at 119%, with 1.1% of the die above 100%.
The global route ends without overflow, in the spine too.

The delay chains came out at one or two ``BUFx2`` a column, with the slice view's insertion of 170 ps. The
routed-layout audit passes on the final database of top_route_04: 59 trunk nets, 3,558 um of wire, all on
M6 and M7 or at a pin, no signal shape on the 2,051 reserved M7 tracks, and a free site beside each of the
8,350 pin-dense instances. Flat timing of the top with eight copies of the routed slice (``make check-flat``,
top_route_04):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Setup at SS (ps)
     - +49.8
     - 0
   * - Hold at FF (ps)
     - +9.1
     - 0
   * - Core clock insertion, block pin to any sink (ps)
     - 448.5
     - 600
   * - Core clock skew over 27,080 sinks, both levels (ps)
     - 39.5
     - 100

The insertion is below the plan's 530 ps because the slice's own tree came out at about 180 ps, against
the 300 ps planned, while the longer spine adds a repeater to the trunk.
