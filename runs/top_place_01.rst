top_place_01: scan paths timed at the core clock
================================================

Stage reached: detailed placement of ``aqm_top`` with the eight slices as blocks, timed by the slice's
placed timing view.

The first top placement missed setup by 157 ps after repair (TNS -7,964 ps). Every failing path started
at ``scan_en``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
      ...  853.55   data arrival time
      -273.23  696.77   library setup time
       -156.78   slack (VIOLATED)

Diagnosis
---------

The flow leaves ``scan_en`` free so that the shift paths get hold repair, so it was timed at 1 GHz from the
west edge to the far slices and to 4,000 scan flops, against a slice input arc of 273 ps. With that fixed
(top_place_02) the same happened on ``scan_in`` to the east slices (-85 ps). Neither path exists at speed:
sign-off holds ``scan_en`` low in the functional mode and times shifting at 10 ns in the shift mode.

Fix
---

The functional SDC of each level gives the scan ports a multicycle of ten core cycles, the shift period,
with hold at the launch edge. These ports carry nothing in the functional mode, and sign-off would
otherwise time the scan inputs of the slices at 1 GHz, because a Liberty check's condition on the scan
enable does not disable it. ``scan_en`` gets the same multicycle in the flow only, since sign-off holds it
by case analysis. The slice's views are written with ``scan_en`` held low, as sign-off times the
functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_01
     - top_place_02
     - top_place_03
   * - WNS at SS (ps)
     - -157
     - -85
     - +66
   * - TNS (ps)
     - -7964
     - -425
     - 0
   * - SLVT share
     - n/a
     - n/a
     - 1.7%

The die is 460.2 x 182.9 um with 8 um channels and a 12 um spine. The global placer's routing estimate
puts the top 5% of the spine at 1.08 of the horizontal target, so the spine is the place to watch at
global routing. Bit 23 of the verdict is tied low inside the slice, and the slice's view has no arc to it, so sign-off
found the eight ports ``p*_vrd_data[23]`` unconstrained. The top SDC now holds those slice pins at 0 by
case analysis, which is what the specification states for that bit.

The slice view has ideal clocks, so top paths through the slices' pins are estimates. Timed with the
functional SDC as sign-off reads it (``scan_en`` held low, no flow-only exceptions), the placed top keeps
+66 ps and the placed slice +35 ps.
