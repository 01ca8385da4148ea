top_signoff_01: first sign-off of the routed top
================================================

Stage reached: whole sign-off run of ``aqm_top`` on the final database of top_route_04, with the views and
GDS of the slice at 124.3 x 72.6 um. An earlier whole run on top_route_03 was stopped once the slice was
redrawn.

The run ends in FAIL on ``drc``, ``levels`` and ``record``, all three now listed as open. Timing, layout
and logic pass: setup keeps +131 ps at SS and hold +8.5 ps, every crossing matches one of the six
``[[crossing]]`` entries (Gray pointers and reset handshake levels as synchronizers, the two FIFO storage
arrays as qualified data, and the two reset pins), and the traced GDS, with the eight slices by their own
GDS, agrees with the database. ``levels`` waits for a passing whole run of the slice on its current GDS,
and ``record`` for a run with ``--record``.

The deck ran on 181 of the die's 901 windows and found two rules that stock blocks do not break::

    fail rule/M4.S.2: 112 of 'Min. horizontal spacing between M4 : 40nm' at (100.78, 71.52) ...
    fail rule/M4.W.3: 5351 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Every one of these markers lies inside a slice. The one at (60.46, 8.62) is the M4 enclosure, 96 nm tall,
of a ``via4_5`` supply via of the slice's grid, and the top's own M4 has none. The slice's last layout
run reported neither rule on the GDS before its last rebuild, so the markers are for the slice's own deck
run to confirm and clear.

Static drop with the slices' power
----------------------------------

The first layout run (on top_route_02) counted each slice with the 40.4 mW of its own run and failed::

    fail drop/VDD: 27.739 % (at most 2.4), 194 mV at u_slice7 (404.016, 140.816)

With the slices' current set to zero in a copy of the same analysis, the top's own cells drop 4.8 mV
(0.68%), so the top grid itself is sound and the drop lies on the way into the slices. The analysis draws
a slice's current at the middle of each of its supply pins, which are 32 nm M6 wires across the whole
slice (12 ohm/um). The current therefore enters the top's M7 bundles in one column at the centre of each
slice, and that column carries all 58 mA of the slice up to the M8 straps. In the real slice the current
is spread along those wires by its own grid. The north row is worse (0.506 V against 0.589 V) because
mirroring leaves only half of the M6 to M7 crossings with a cut (160 against 320 per rail and slice).

A second copy of the analysis, with the supply pins of the south-row slices cut down to squares at the
320 places where a top cut lands on them, raised those slices from 0.589 to 0.674 V (a drop of 3.7%). The
north row kept its pins and its drop.

In the whole runs the slice's own run was older than its GDS, so sign-off took the slices' power from
their Liberty view, which has none, and ``ir`` passed, on top_route_04 at 1.12% (VDD) and 0.47% (VSS).
That pass is not a measure of the top with its slices. The same analysis of top_route_04 with each slice
at 40.4 mW drops 163 mV (23.3%) at ``u_slice7``, and the drop must be taken again once the slice's run is
current.

.. list-table::
   :header-rows: 1

   * - Analysis of VDD
     - Worst drop
     - Limit
   * - Slices at 40.4 mW each, pins as drawn
     - 27.7%
     - 2.4%
   * - The same on top_route_04
     - 23.3%
     - 2.4%
   * - Slices off
     - 0.68%
     - 2.4%
   * - South-row pins as squares at the cuts
     - 3.7%
     - 2.4%

Both the pins and the grid need work. The slice's abstract should give its supply pins as the pieces that
the top lands on. The top needs closer M7 bundles over the slices, where M7 is mostly free (signals use
3.6% of its capacity), and cuts on the north row's crossings as many as on the south row's.
