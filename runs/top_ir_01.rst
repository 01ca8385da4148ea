top_ir_01: static drop of the top with the slices' own power
============================================================

Stage reached: power grid of ``aqm_top``, drawn again on a copy of the routed database of top_route_04
with a changed abstract of the slice, and sign-off's ``power`` and ``ir`` checks on that copy. The slice's
supply pins were changed in a copy of its routed database, and its ``grid``, ``macros``, ``power``,
``ir``, ``drc`` and ``lvs`` checks were run on that copy. Neither level has been placed or routed again
with the change.

In the whole sign-off run of the top, each slice counts with the 32.43 mW of its own run, and the drop
is far over the top's 2.4% share on both rails::

    Net              : VDD
    Worstcase IR drop: 1.31e-01 V
    Percentage drop  : 18.66 %
    Net              : VSS
    Worstcase IR drop: 1.54e-01 V
    Percentage drop  : 22.03 %

Both worst points are at ``u_slice7``. With the slices at 40.4 mW the same grid read 23.3% on VDD
(top_signoff_01).

Cause
-----

The solver draws a hardened block's current at the middle of each of its pin shapes. The slice gave each
supply pin as 42 whole M6 wires, 122 um long and 32 nm wide (11.9 ohm/um), so all of a slice's current
entered at its middle (x = 64 um for ``u_slice0``) and ran along the M6 wires to the nearest M7 cut. The
segments next to that column carry about 2 mA each::

    M6,62.8640,70.2880,M6,64.0470,70.2880,1.945e-03
    M6,62.8640,13.9680,M6,64.0470,13.9680,1.941e-03

The cuts from the top's M7 bundles to the pins were also short. pdngen draws only the outer two wires of
each M7 bundle, so the diagonal rule kept two cuts in each crossing of an M7 bundle with a pin bundle in
the south row. The mirrored north row's pin bundles lie on tracks 1 to 3 of a group on the top's M6 grid,
not 0 to 2, and the diagonal kept one. Counted in the DEF, that gave 336 cuts per rail and slice in the
south row and 168 in the north row.

Once the current is spread, the rest of the drop is in the M7 bundles, which carry each slice's current
up to 10 um to the nearest M8 strap of their net.

Fix
---

The slice gives each supply pin as pieces of its M6 wires, 2.56 um long, each overlapping the next by one
track (64 nm) so that every M7 wire of the top lands wholly on one piece. That makes 2016 pieces a net.
The wires, vias and GDS metal of the slice are unchanged, and so is its own drop.

The top changes in three ways:

- M7 bundles at a pitch of 5.12 um in place of 10.24 um.
- Cuts to the slices' pins on the outer two wires of each pin bundle, which are found as the pin cuts with
  no other pin cut one track above or below on the same M7 wire. This keeps four cuts in each bundle
  crossing in both rows (1344 per rail and slice), and no two kept pin cuts are closer than 128 nm.
- M8 straps at a pitch of 10 um in place of 20 um, still 1.6 um wide. M9 keeps its 20 um pitch, since
  the bumps lie on every second M9 strap of their rail.

The reserved M7 track of each group stays free, and M6 and M7 carry only minimum-width wires.

Trials
------

Each trial read the routed DEF of top_route_04 with a slice abstract, removed the supply wiring, ran the
trial's grid script in the place-and-route tool, and solved both rails with the script that sign-off's
``ir`` check wrote in the whole run (the same resistances, instance power and bump points). Cut counts
are per rail and slice, south row then north row.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice pins
     - M7 pitch (um)
     - Pin cuts
     - M8 pitch (um)
     - VDD drop
     - VSS drop
   * - as routed
     - whole wires
     - 10.24
     - 336 / 168
     - 20
     - 18.66%
     - 22.03%
   * - pins only
     - pieces
     - 10.24
     - 336 / 168
     - 20
     - 2.33%
     - 3.47%
   * - with M7 and cuts
     - pieces
     - 5.12
     - 1344 / 1344
     - 20
     - 1.18%
     - 1.81%
   * - with M8 as well
     - pieces
     - 5.12
     - 1344 / 1344
     - 10
     - 0.69%
     - 0.85%
   * - the same, slices at 40.4 mW
     - pieces
     - 5.12
     - 1344 / 1344
     - 10
     - 0.84%
     - 1.05%

Without the M8 change the worst point is in the south row (``u_slice1``, 12.7 mV on VSS), which the new
cut rule leaves as it was, so the top's straps and not the cuts limit the drop there. With the slices at 40.4 mW, a
trial with the M7 change, the old M8 straps and the north row's cuts still halved read 2.25% on VSS,
which leaves too little margin.

Results
-------

Sign-off's ``power`` and ``ir`` checks on the changed top, with the slices at their own run's power::

    note: each aqm_slice counts with the 32.43 mW of its own run
    pass drop/VDD: 0.688 % (at most 2.4), 4.82 mV at clkbuf_leaf_38_core_clk_top2 (335.556, 1.62)
    pass drop/VSS: 0.84657 % (at most 2.4), 5.93 mV at u_slice1 (196.645, 37.2)
    fail pending/*: nothing fails under the pending row aqm_top:ir: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop on VDD
     - 18.66% (131 mV at ``u_slice7``)
     - 0.688% (4.82 mV)
   * - Drop on VSS
     - 22.03% (154 mV at ``u_slice7``)
     - 0.847% (5.93 mV)
   * - Pin cuts per rail and slice, south / north
     - 336 / 168
     - 1344 / 1344
   * - Slice pin shapes per net
     - 42
     - 2016

Adding the slice's own 0.20% (VDD) and 0.33% (VSS) gives at most 1.2% per rail, inside the 3% budget.
The ``aqm_top:ir`` row of ``signoff/pending`` must be removed when the change is taken up. The change to the flow scripts and settings is kept as ``top_ir_01.diff`` beside this record (for ``patch -p1`` from the project's root), and is not yet applied to the flow, because neither level has been routed with it.

The slice's checks on its changed copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``grid``, ``macros``, ``lvs``
     - pass
   * - ``power``
     - pass, 32.43 mW
   * - ``ir``
     - pass, 0.203% on VDD and 0.326% on VSS, as before (limit 0.6%)
   * - ``drc``
     - pass, on 36 of the slice's 104 windows

The solver fed the slice over its 2016 pin shapes a net on M6, which cover the same wires as the whole
pins did, so its own drop did not move.

What was not checked
--------------------

The top was not routed again. Its copy holds the new M7 bundles and M8 straps on top of the old signal
wiring, where it may short to signal wires, which ``ir`` does not judge. Its routing, DRC, LVS and timing
must come from a run of the flow from the power grid on. The M7 supply wires over the slices double, where
the top's signals used 3.6% of M7. The changed grid script ran on a fresh floorplan of the top with the new
abstract and drew the same grid, with 1344 cuts per rail and slice in both rows and ``check_power_grid``
passing on both nets. The slice's pins were changed by script in its routed database, not by a run of its
flow from the power grid. Its changed grid script drew the same 2016 pieces a net on a fresh floorplan.
Only its slow-corner views were written again.
