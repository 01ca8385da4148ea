trunk_rule_01: the double-spacing rule on every clock trunk net of the top
=========================================================================

Stage reached: final database and GDS of ``aqm_top`` (``make final-top``) with the routed slice and its
views of release 1.1, followed by the manufacturability audit of both levels (``make check-audit``).

The top's clock trunk runs on M6 and M7 from the west pins along the spine. The tree builder gives every
net that it builds its double-spacing non-default rule (``CTS_NDR_0``, 64 nm spacing on M6 and M7, twice
the layers' own). The repair stage on the routed database looked for trunk nets with pieces off M6-M7 away
from their pins, took the rule off them and routed them again. On the layouts of release 1.1 its log
reads::

    eco: 2 trunk nets with pieces off M6-M7, routed again: core_clk mgmt_clk

Cause
-----

Both clock ports were placed by the pin placer on M4, the lower of its two horizontal layers, so every
route to them must leave the clock layers at the die edge. In ``9_route.odb`` of release 1.1::

    core_clk pin  M4 (0.000 80.352) (0.084 80.376), M4 and M5 pieces up to the M6 wire at 80.384-80.416
    mgmt_clk pin  M4 (0.000 83.376) (0.084 83.400)
    VDD strap     M6 (1.269 83.440) (509.400 83.728)
    mgmt_clk      M7 (0.896 79.552) (0.928 83.488), down to clkbuf_0_mgmt_clk at (0.972 79.380)

The repair stage counted only instance pins as pin access, so it took the M4 and M5 pieces at the ports
for strays (4 on ``core_clk`` and 3 on ``mgmt_clk``). Routing without the rule cannot move a pin, and
after the repair both nets still had 4 such pieces each. The drop only lost ``mgmt_clk`` its rule.

Near the pins the rule could not be kept in any case. The ``mgmt_clk`` pin lies 40 nm under the VDD strap
of the spine on M6, so its route runs up M7 west of the strap's end. Other pins sit on the next M6 track
(``scan_out[34]`` at 80.320-80.352, 32 nm from the ``core_clk`` wire), and the router wrote those pieces as
taper (``DRT-9919``, 26.4 um of wire on 5 nets).

The audit of the database then showed a larger gap. The trunk that the top's clock script builds by hand
(the pin net, the repeaters to the centre, the centre, quarter and column buffers and the taps' delay
chains) never had the rule, because the tree builder sets it only on its own nets. 31 of the 169 trunk
nets in ``9_route.odb`` had no rule, and 32 after the repair.

Fix
---

- The floorplan places ``core_clk`` on M6, on the track through the middle of the trunk's row (80.592
  um), and ``mgmt_clk`` on M6 20 tracks below it (79.312 um). The edge 0.5 um on either side of each
  clock pin is closed to other pins (``clock_pin_step`` and ``clock_pin_clearance`` in the top settings).
- The power grid stage stops if a strap on the clock pins' layer comes within that clearance of either
  pin.
- The clock tree stage gives the hand-built trunk the rule that the tree builder put on the roots of its
  trees.
- The repair stage no longer drops a rule. It stops, before and after its own routing, on any trunk net
  with a piece off M6-M7 beyond 1 um of its pins (ports included, as the audit counts) or without a rule
  of at least twice the spacing on M6 and M7.
- The audit fails on a trunk net without such a rule where the level's settings give
  ``clock_rule_spacing``, which only the top's do.

In the new ``9_route.odb``, ``core_clk`` leaves its M6 pin on one M6 wire, (0.000 80.576) to (1.612 80.608),
and drops to the trunk buffer's pin at 1.584 um. ``mgmt_clk`` leaves its M6 pin on M7 and reaches its root
buffer at (6.768 75.364) on M6 and M7.

Results
-------

The before figures come from release 1.1 (``rel5_build/top``), whose final DEF a rebuild from commit
``5a1a4b1`` repeated byte for byte. The after figures come from the build of the fix on ``5a1a4b1``. Setup is
the worst slack at SS and hold the worst at either corner, from ``final_timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fix
   * - Trunk nets
     - 169
     - 219
   * - Trunk nets without the rule (routed, repaired, final)
     - 31, 32, 32
     - 0, 0, 0
   * - Pieces off M6-M7 beyond 1 um of a pin, ports counted
     - 0
     - 0
   * - The same, instance pins only (the old repair's count), routed and final
     - 7, 8
     - 0, 0
   * - Taper written by the router
     - 26.4 um on 5 nets
     - 11.7 um on 8 nets
   * - Router violations after routing and after the repair
     - 0, 0
     - 0, 0
   * - Hold buffers added by the repair
     - 288
     - 113
   * - Setup WNS (ps)
     - +29.51
     - +53.10
   * - Hold WNS (ps)
     - +13.04
     - +16.20
   * - Audit of the final database
     - FAIL trunk rule (32 of 169)
     - PASS at both levels

The trunk counts more nets after the fix because the tree builder built different trees from the new
placement (65 buffers on ``mgmt_clk`` against 31). Trial A below, with the new pins and no rule, also
grew to 193 trunk nets.

Trials
------

Moving two pins and closing 1 um of edge around each moves other west pins, and global placement, the
trees and the repairs come out differently. The setup figure therefore changed by tens of picoseconds
between trials that differ only in where the clock pins sit. All trials ran on ``5a1a4b1`` with the slice of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock pins
     - Rule on the hand-built trunk
     - Trunk nets
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Outcome
   * - A
     - M6, step 1.408 um, clearance 0.5 um
     - no
     - 193
     - +34.84
     - +15.92
     - old repair dropped nothing, but its routing pushed ``clknet_2_1__f_core_clk_top2`` off M6-M7 (5
       pieces in the final database)
   * - B
     - M4, as in release 1.1
     - yes
     - 169
     - not reached
     - not reached
     - the router took ``core_clk_trunk2`` down to M4 at x = 141.4 um, where a gated clock net's
       double-spaced M7 wire crossed the trunk's row, and the new repair stage stopped
   * - C
     - M6, step 1.408 um, clearance 0.5 um
     - yes
     - 193
     - +3.96
     - +15.50
     - clean
   * - D
     - M6, step 1.408 um, clearance 0.3 um
     - yes
     - 212
     - +30.67
     - +17.84
     - clean
   * - E
     - M6, step 1.28 um, clearance 0.5 um
     - yes
     - 219
     - +53.10
     - +16.20
     - clean, kept as the fix

The worst path of trial C runs from ``u_pool.slice_total[2]`` to ``u_pool.g_sum[4].over``, whose capture
clock passes a clock gate, and it holds two hold buffers of the repair stage (53 ps). The rule itself moved
no figure beyond that spread. You should expect any later change of the top's netlist or floorplan to move
setup by a similar amount.

Trial B shows a risk that the fix does not remove. With the rule on the whole trunk, the router can still
leave M6-M7 for a short jog where other double-spaced clock wires crowd the spine, and trial A shows the
old repair's own routing doing the same. The repair stage now stops on such a net, so the run must be
mended at the place it names, not by dropping the rule.

Checks seen to fail
-------------------

The repair stage on the routed database of release 1.1 stops::

    eco: routed database, 0 of 169 trunk nets with pieces off M6-M7, 31 without the tree's rule
    Error: eco_top.tcl, 97 trunk nets without the tree's rule: core_clk core_clk_trunk0 ...

The power grid stage with ``clock_pin_step`` set to 2.368 um, which puts ``mgmt_clk`` at 78.224 um, stops::

    Error: pdn_top.tcl, 164 VDD strap on M6 at 78.04 um lies within 0.5 um of mgmt_clk

The script case ``route_audit_trunk_rule`` reads a small routed top whose second trunk net has lost its
rule. Every other rule of the audit passes on it::

    audit: pass clock trunk (every piece on M6-M7 or at a pin)
    audit:   without the tree's rule: clk_trunk
    audit: FAIL trunk rule (1 of 2 trunk nets without a rule of 2 times the spacing on M6-M7)
    audit: pass reserved tracks (no signal shape on a reserved M7 track)
    audit: pass padding (1 pin-dense instances, each with a free site on both sides)
    audit: FAIL

All 13 script cases failed as they must. The same file with the rule put back passed the audit.

Run time
--------

The top took 78 s from synthesis to GDS on 4 threads, and 80 s from the floorplan on for the fix. The build
ran from a copy of the repository whose ``build`` link pointed to its own folder, with ``BUILD=build``.
The stamps hash the paths of their inputs as well as their content, so an absolute ``BUILD`` makes every
slice stage run again.

On the base with spare cells
----------------------------

Built on commit ``57d92bc``, which adds the spare cells, the repair stage stopped on trunk nets that the
router had taken through M5 and M4 far from any pin: ``core_clk_quarter1`` and
``clknet_1_0__f_core_clk_gates_west`` in one build, ``core_clk_centre_east`` in the next. Each is a
one-track jog of an M6 wire, for example on ``core_clk_centre_east``::

    M6  (319.616 82.944) (330.412 82.976)
    M5, M4, M5 at x = 330.38 to 330.50 um
    M6  (330.476 83.008) (361.632 83.040)

West of the jog the trunk's track is shared with the spine's signals (``net3167``,
``clock_gate_cluster142`` and others run on the same M6 track between 255 and 319 um), and the global router
sees only whole tracks per routing cell, so the detailed router finds the track taken and changes track.
With the tracks around crowded and the rule's double spacing to keep, it goes down through M5 and M4,
where it is cheaper than up through M7 between the power straps.

Two changes mend it at its cause:

- Global routing lowers M6's capacity by 0.4 in a 6 um band through the spine's middle, where the trunk
  runs (``trunk_band_layer``, ``trunk_band_height`` and ``trunk_band_adjustment`` in the top settings), so
  the spine's signals leave tracks there for the trunk.
- Routing then looks for trunk nets with pieces off M6-M7 beyond 1 um of their pins and, if any, routes
  them again ahead of every other net and on their guides' layers, with the rule kept
  (``reroute_trunk_strays`` in ``flow/common.tcl``, used by the routing and the repair stages). Routing a
  net first and on its guides' layers is an option of the router, which the flow reaches through the
  hook ``route_first_options``. The same routing of the whole top in this way, without timing, had kept
  every trunk net on its layers but lost 37 ps of setup, so only the stray nets get it.

The repair stage still stops on a trunk net off its layers or without its rule after its own routing.
The build of the fix on the base with spares, with the slice views of that build, reported::

    route: 0 violations after detailed routing
    route: 0 trunk nets off M6-M7, routed again first:
    eco: routed database, 0 of 201 trunk nets with pieces off M6-M7, 0 without the tree's rule
    eco: after the repairs, 0 of 201 trunk nets with pieces off M6-M7, 0 without the tree's rule

and the audit passed at both levels. An earlier build with the band had one stray
(``core_clk_quarter2``), which the second routing put back on M6-M7. Timing of the base is given with its
sign-off run.

Not checked
-----------

- Sign-off was not run on the new top, so its DRC, LVS, timing and drop figures are not known.
- Flat timing, the floorplan margins, scan shift and the other project checks were not run on the new
  top.
- The slice has 24 of its 45 trunk nets without a rule. Its settings give no ``clock_rule_spacing``, so
  the audit does not ask for one there.
- The layouts of release 1.1 fail the audit as it now stands.
