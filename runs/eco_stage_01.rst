eco_stage_01: the metal-only ECO stage held to its rules
========================================================

Stage reached: the fixed ECO stage run on the base of release 1.2, in a copy of the build of run
``release_07`` on the commit of release 1.2's records, then sign-off's frozen, routing, timing and DRC
checks of the changed slice, its frozen and DRC checks at the top, the further DRC draws, and the project
checks that the stage needs. No base layout was built again.

A review of release 1.2's ECO found its function, patch and equivalence pairs sound, and seven gaps in how
the stage is held to its rules (review findings DR-41 to DR-47). The stage routed nets that the edit did
not touch and never compared wiring, its route was set up unlike the base's, ``make signoff`` did not run
the DRC coverage of the rerouted nets, the frozen tables kept too little, the comparison of base and ECO
had no case for a turned, restated, added or removed cell or a missing DEF, the spare check counted names
alone, and four records disagreed.

How it was run
--------------

The stamps of the base's stages hold the checkout's path and the changed flow files, so ``make`` would
have built the base again. The base's final databases were therefore marked old::

    make -o build/slice/final.odb -o build/top/final.odb eco THREADS=4

which ran synthesis of the changed slice, the ECO stage, the views, and both GDS streams, and nothing of
the base. The sub-make of ``make checks-eco`` does not inherit ``-o``, so the project checks ran as their
own targets with its settings, also marking ``6_detail_place.odb`` of both levels old: ``check-metal-only``,
``equiv-eco``, ``check-scan`` and ``check-audit`` on the ECO's slice database, ``check-slvt``,
``test-script-cases``, and ``drc-eco-coverage`` with ``ECO_SIGNOFF`` naming the folder of the sign-off runs
below. Sign-off ran only with ``--only`` and output folders of its own.

The changed base stages (the clock tree stages, the slice's global route and the final stages of both
levels) were run from ``6_detail_place.odb`` in a separate copy of each level's folder. The final DEF and
netlist of both levels came out equal to those of release 1.2, line for line, with every spare flop
dont_touch from its tree on and the new spare check passing::

    spares: 10 spare flops dont_touch
    final: 10 routing blockages removed
    spares: 220 cells planned in 10 groups, 0 used by an ECO
    spares: every spare kept as planned
    spares: 8 spare flops dont_touch
    spares: 176 cells planned in 8 groups, 0 used by an ECO

The route
---------

The stage now holds the clock trunk and puts the M5 keep-outs at the macro pin edges, as the base's
routing does, and opens the incremental route before the first pin moves. The router made the same route
as in release 1.2, through 2, 1, 0 and 0 violations, and still moved the two untouched nets at ``_12468_``.
Without a nets file the stage failed::

    route: 0 violations after detailed routing
    route: 40 nets with other wiring, 2 of them neither touched nor listed
    route: _04222_ moved by the router
    route: _04234_ moved by the router
    Error: eco_slice.tcl, 285 route: the router moved 2 nets that the edit did not touch

Holding every untouched net dont_touch during the route did not keep the router off them. Both feed pins
of ``_12468_`` next to its pins A1 and B2, which the patch moves to ``eco_limit_low_12`` and
``eco_limit_low_13``, and the router shifts their wires by 36 to 54 nm to reach those pins. The change
therefore lists both to move in ``eco/l4s_mark.nets``, and the stage then passed::

    eco: 2 nets listed to move and 0 to route again
    eco: 38 nets touched
    route: 0 violations after detailed routing
    eco: 0 instances added, removed, moved, resized or turned
    route: 40 nets with other wiring, 0 of them neither touched nor listed
    eco: 10 routing blockages removed
    spares: 10 spare flops dont_touch
    spares: 220 cells planned in 10 groups, 17 used by an ECO
    spares: every spare kept as planned
    eco: after: ss setup 43.1 ps, ff hold 9.5 ps

The base of release 1.2 was laid out before the clock tree stage held the spare flops, so its ten flops
are free, and the stage holds them before its spare check. The 17 used spares are those of its own list
(``eco_spares.rpt``). The route moves no net beyond the 38 touched and the 2 listed. The ECO's DEF,
netlist and parasitics equal those of release 1.2, and so do both GDS files, cell for cell and shape for
shape, so the ECO's timing and function are those of release 1.2.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_07``
     - ``eco_stage_01``
   * - Trunk nets held, macro pin keep-outs in the ECO route
     - none, none
     - 33, 10
   * - Touched nets routed again
     - 38
     - 38
   * - Nets with other wiring
     - 40, not compared by the stage
     - 40, compared: 38 touched and 2 listed to move
   * - Router violations
     - 0, counted only
     - 0, any one fails the stage
   * - Flow timing of the ECO, setup at SS and hold at FF (ps)
     - +43.1, +9.5
     - +43.1, +9.5
   * - Slice sign-off, setup at SS and hold at FF (ps)
     - +49.4, +9.2
     - +49.4, +9.2
   * - Slice frozen check
     - 7 items, logic not kept
     - 9 items, logic kept with 18 registers excepted
   * - Spares checked at the end of the stage
     - none
     - 220, each by master, dont_touch, tie and outputs, 17 used by the patch
   * - DRC windows of the nets with other wiring checked
     - 12 of 12, outside ``make signoff``
     - 12 of 12, in ``make checks-eco``
   * - Script cases
     - 28
     - 38

Sign-off
--------

``--only frozen,drc,routing,timing`` on ``aqm_slice_eco`` passed every part (11 checks), with the figures
of ``release_07``: setup +49.4 ps at SS, hold +9.2 ps at FF, 0 router violations, no judged DRC marker in
the 36 sampled windows and 21,863 stock markers::

    PASS  frozen       9 of 9 items passed, 50 s
            pass logic: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: logic: frozen.except allows 18 changes

With ``logic`` kept and no exceptions the same check failed, which shows that it sees the change::

    FAIL  frozen       7 of 8 items passed, 45 s
            fail logic: 18 changes: u_enq.e4_count_add (its logic differs from spare_enq0_10.Y, spare_enq0_7.Y
            and 14 more on), ...

At the top, sign-off took neither start that would let its frozen check fail. The base's database gave
``openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129``, and the base's DEF
gave ``frozen.start is the final layout itself``. The top keeps its start from the base's netlist, which
its copied DEF always matches, and ``scripts/metal_only.py`` alone holds the top. ``--only frozen,drc`` on
``aqm_top_eco`` passed, with no judged marker in 177 sampled windows and 112,845 stock markers, as in
``release_07``.

DRC windows and project checks
------------------------------

The draws of seeds 1 and 3 on the changed slice (``make drc-draws DRAW_CONFIG=aqm_slice_eco DRAW_SEEDS="1
3" DRAW_CORES=4``) passed in 243 s and 265 s, and ``make drc-eco-coverage`` over these runs and the two
sign-off runs read every window checked::

    drc windows: 40 changed nets touch 12 of the 104 windows of the 120.96 x 72.63 um die, 12 checked in its own runs, 0 only at the top and 0 by no run
    drc windows: PASS

With an empty folder of draws it failed, as ``make signoff`` without its draws would::

    drc windows: column 4 row 5, 2 changed nets (_02811_ _02812_): UNCHECKED
    drc windows: column 5 row 3, 6 changed nets (_02807_ _02808_ _02809_ _02810_ _02813_ _02815_): UNCHECKED
    drc windows: FAIL

The sign-off runs of ``release_07`` leave the same two windows unchecked. The record of ``drc_draws_05``
names column 4 row 3 in place of column 4 row 5, and on this build column 4 row 3 lies in sign-off's own
sample.

The project checks passed on the ECO's databases::

    metal only: DEF: 23 nets with other wiring (21 of them with other connections), 17 added, 0 removed (allowed)
    metal only: PASS in 33.0 s     (slice)
    metal only: PASS in 109.2 s    (top, the eight slice copies included)
    Verdict: EQUIVALENT            (four jobs: base and ECO, each RTL to synthesized to routed)
    scan: PASS (2 levels)          (the ECO's slice and the base top)
    audit: PASS                    (both levels, the ECO's slice database)
    slvt: PASS

Checks seen to fail
-------------------

Besides the stage without its nets file, sign-off's frozen check without exceptions and the coverage
without draws above, each new check was seen to fail on a bad input in ``tests/cases`` (``make
test-script-cases``, 38 passed, 0 failed):

- ``eco_route_violations``: a router report with one short, after an empty report passed.
- ``eco_route_moved``: an untouched net moved by one track, after a change of the touched net alone passed.
- ``eco_route_unmoved``: a net listed to move whose wiring stayed the same.
- ``spare_check``: on the placed slice, a spare of another master, a spare input off its tie net and a
  spare flop without dont_touch, after the placed spares and a spare named as used passed.
- ``metal_only_turned``, ``metal_only_status``, ``metal_only_added``, ``metal_only_removed``,
  ``metal_only_cut_def`` and ``metal_only_no_def``, which the comparison of base and ECO already caught.

Not checked
-----------

Sign-off ran only in parts: the function checks, equiv, rtl, LVS, power, IR drop, faults and the record
check did not run, nor did the top's timing. Flat timing and the boundary check were not run again, since
they read a whole sign-off's netlists and parasitics, and the ECO's layouts equal those of ``release_07``.
The reset simulation, floorplan margins and bump points, which read no ECO layout, were not run again.
The changed clock tree and final stages were run in a copy of the build and not through ``make``, and no
clean ``make signoff`` ran on the changed flow, so the draws that it now makes are not yet timed within it.
