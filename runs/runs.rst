Runs
====

Each row is one run of the flow or of sign-off, and its record holds the cause, the fix and the full
figures. Setup figures are at the SS corner (0.63 V, 100 C).

Placement rows (``*_place_*`` and ``slice_aspect_01``) are timed with ideal clocks, so their hold figures
are indicative only. Their overflow is the global placer's final density overflow, and DRC was not run.

Route rows (``*_route_*``) are timed after the clock tree, with propagated clocks and extracted
parasitics, setup at SS and hold at SS and FF. Their overflow counts the global router's overflowing
gcell edges, and DRC counts the detailed router's violations. The trial ``slice_route_01`` stopped before
extraction, so its timing figures are not extracted ones.

Sign-off rows (``*_signoff_*``) give sign-off's own figures, also with propagated clocks
and extracted parasitics: the worst slack over both modes at SS and FF, and the markers of its DRC deck.

Area is the placed design area, macros and hardened slices included, except in the sign-off rows from
``slice_signoff_02`` and ``top_signoff_02`` on, the ``make_signoff``, ``release``, ``q768_first_pass``, ``q768_signoff``, ``gating_01`` and
``drc_draws`` rows, and ``top_ir_01``, where it is the die area. The runs that time
nothing (``power_grid_01``, ``equiv_slice_01``, ``top_ir_01``, ``drc_draws_01`` to ``drc_draws_08``) show n/a for timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - power_grid_01
     - slice
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ``power_grid_01.rst``
   * - slice_place_01
     - slice
     - detailed placement
     - +45
     - 0
     - -7
     - 0.099
     - not run
     - 4886
     - ``slice_place_01.rst``
   * - top_place_01
     - top
     - detailed placement
     - -157
     - -7964
     - +34
     - 0.099
     - not run
     - 74493
     - ``top_place_01.rst``
   * - top_place_02
     - top
     - detailed placement
     - -85
     - -425
     - +34
     - 0.099
     - not run
     - 74493
     - ``top_place_01.rst``
   * - slice_place_02
     - slice
     - detailed placement
     - +35
     - 0
     - +7
     - 0.100
     - not run
     - 5040
     - ``slice_place_01.rst``
   * - slice_aspect_01
     - slice
     - detailed placement
     - +72
     - 0
     - +7
     - 0.100
     - not run
     - 5034
     - ``slice_aspect_01.rst``
   * - top_place_03
     - top
     - detailed placement
     - +66
     - 0
     - +34
     - 0.099
     - not run
     - 75017
     - ``top_place_01.rst``
   * - equiv_slice_01
     - slice
     - equivalence of the stitched netlist with the RTL, in two steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``equiv_slice_01.rst``
   * - slice_route_01
     - slice
     - detailed route (trial)
     - +38
     - 0
     - +10
     - 7 to 22 route edges
     - 935
     - 5253
     - ``slice_route_01.rst``
   * - slice_route_02
     - slice
     - final, GDS and views
     - +53
     - 0
     - +8
     - 0 route edges
     - 0
     - 5111
     - ``slice_route_01.rst``
   * - top_route_01
     - top
     - final and GDS
     - +116
     - 0
     - +8
     - 0 route edges, 0 in the spine
     - 0
     - 75294
     - ``top_route_01.rst``
   * - top_route_02
     - top
     - final and GDS
     - +123
     - 0
     - +7
     - 0 route edges, 0 in the spine
     - 0
     - 74900
     - ``top_route_01.rst``
   * - slice_signoff_01
     - slice
     - whole sign-off of slice_route_02, failed on structure, gatesim, ir and record
     - +61.7
     - n/a
     - +8.7
     - 0 route edges
     - 0
     - n/a
     - ``slice_signoff_01.rst``
   * - slice_route_03
     - slice
     - final, sign-off layout checks
     - +89
     - 0
     - +2
     - 0 route edges
     - 0
     - 5110
     - ``slice_signoff_01.rst``
   * - top_route_03
     - top
     - final and GDS
     - +123
     - 0
     - +7
     - 0 route edges, 0 in the spine
     - 0
     - 74925
     - ``top_route_01.rst``
   * - slice_route_04
     - slice
     - final, sign-off layout checks
     - +56
     - 0
     - +7
     - 0 route edges
     - 0
     - 5103
     - ``slice_signoff_01.rst``
   * - top_route_04
     - top
     - final and GDS
     - +123
     - 0
     - +10
     - 0 route edges, 0 in the spine
     - 0
     - 75105
     - ``top_route_01.rst``
   * - top_signoff_01
     - top
     - whole sign-off of top_route_04
     - +131
     - 0
     - +8
     - n/a
     - 5463 markers in 2 rules, all inside the slices
     - 75105
     - ``top_signoff_01.rst``
   * - slice_signoff_02
     - slice
     - sign-off, SIGNOFF PASS
     - +56.4
     - 0
     - +7.3
     - 0 route edges
     - 0
     - 9025
     - ``slice_signoff_02.rst``
   * - top_signoff_02
     - top
     - sign-off, SIGNOFF OPEN (ir, drc)
     - +131.5
     - 0
     - +8.5
     - 0 route edges, 0 in the spine
     - 5463 markers in 2 rules, all inside the slices
     - 84681
     - ``top_signoff_02.rst``
   * - top_ir_01
     - top
     - power grid trial and sign-off ir on a copy
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 84681
     - ``top_ir_01.rst``
   * - slice_drc_01
     - slice
     - power grid changed, both levels routed, DRC in the whole runs
     - n/a
     - n/a
     - n/a
     - n/a
     - M4.W.3 none (was 5351); M4.S.2 102 at the top in make_signoff_01, then fixed
     - 9025
     - ``slice_drc_01.rst``
   * - gating_01
     - both
     - clock gating trials routed, flat timing and audit
     - +7.1 (flat)
     - 0
     - +8.9 (flat, FF)
     - 0 route edges
     - not run
     - 84681
     - ``gating_01.rst``
   * - make_signoff_01
     - both
     - clean make signoff, slice PASS, top FAIL (drc, clocks)
     - +56.6
     - 0
     - +5.9
     - 0 route edges
     - 102 markers of M4.S.2, inside the slices
     - 84681
     - ``make_signoff_01.rst``
   * - slice_signoff_03
     - slice
     - sign-off in make_signoff_02, SIGNOFF PASS
     - +61.8
     - 0
     - +8.9
     - 0 route edges
     - 0 (36 of 104 windows)
     - 9025
     - ``make_signoff_02.rst``
   * - top_signoff_03
     - top
     - sign-off in make_signoff_02, SIGNOFF PASS
     - +27.6
     - 0
     - +12.1
     - 0 route edges, 0 in the spine
     - 0 (181 of 901 windows)
     - 84681
     - ``make_signoff_02.rst``
   * - make_signoff_02
     - both
     - clean make signoff, SIGNOFF PASS at both levels, floorplan utilization miss
     - +7.1 (flat)
     - 0
     - +8.9 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 84681
     - ``make_signoff_02.rst``
   * - release_01
     - both
     - sign-off with the release bars on the build of make_signoff_02
     - +61.8 / +27.6
     - 0
     - +8.9 / +12.1
     - 0 route edges
     - 0 judged markers
     - 84681
     - ``release_01.rst``
   * - slice_signoff_04
     - slice
     - sign-off in release_02, release bars, SIGNOFF PASS
     - +61.8
     - 0
     - +8.9
     - 0 route edges
     - 0 (36 of 104 windows)
     - 9025
     - ``release_02.rst``
   * - top_signoff_04
     - top
     - sign-off in release_02, release bars, SIGNOFF PASS
     - +27.6
     - 0
     - +12.1
     - 0 route edges, 0 in the spine
     - 0 (181 of 901 windows)
     - 84681
     - ``release_02.rst``
   * - release_02
     - both
     - clean make signoff with the release bars on a01eac4, SIGNOFF PASS at both levels, floorplan utilization miss
     - +7.1 (flat)
     - 0
     - +8.9 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 84681
     - ``release_02.rst``
   * - drc_draws_01
     - both
     - DRC alone, 10 more draws of slice windows and 2 of top windows on the release_02 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw
     - 9025 / 84681
     - ``drc_draws_01.rst``
   * - slice_signoff_05
     - slice
     - sign-off of the slice sized at 54% (d6c5bc4), SIGNOFF PASS
     - +49.2
     - 0
     - +8.6
     - 0 route edges
     - 0 (36 of 104 windows)
     - 8785
     - ``make_signoff_03.rst``
   * - top_signoff_05
     - top
     - sign-off on d6c5bc4, FAIL electrical (port_buffers, mgmt_in_data[30]), stopped
     - not kept
     - not kept
     - not kept
     - 0 route edges
     - not run
     - 82544
     - ``make_signoff_03.rst``
   * - slice_signoff_06
     - slice
     - sign-off in make_signoff_03, SIGNOFF PASS
     - +46.2
     - 0
     - +8.6
     - 0 route edges
     - 0 (36 of 104 windows)
     - 8785
     - ``make_signoff_03.rst``
   * - top_signoff_06
     - top
     - sign-off in make_signoff_03, SIGNOFF PASS, on a stale top placement (see release_03)
     - +66.6
     - 0
     - +9.8
     - 0 route edges, 0 in the spine
     - 0 (177 of 884 windows)
     - 82544
     - ``make_signoff_03.rst``
   * - make_signoff_03
     - both
     - make signoff on a3f433c with the slice at 54%, SIGNOFF PASS at both levels, every project script passing; the top was stale (see release_03)
     - +39.6 (flat)
     - 0
     - +9.2 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``make_signoff_03.rst``
   * - slice_signoff_07
     - slice
     - sign-off in release_03, release bars, SIGNOFF PASS
     - +46.2
     - 0
     - +8.6
     - 0 route edges
     - 0 (36 of 104 windows)
     - 8785
     - ``release_03.rst``
   * - top_signoff_07
     - top
     - sign-off in release_03, stopped before a verdict
     - not kept
     - not kept
     - not kept
     - 0 route edges
     - not run
     - 82544
     - ``release_03.rst``
   * - release_03
     - both
     - clean make signoff with the release bars on 766bcbc, stopped: the clean top differed from make_signoff_03's
     - +29.5 (flow, top)
     - 0
     - n/a
     - 0 route edges
     - not run
     - 82544
     - ``release_03.rst``
   * - top_signoff_08
     - top
     - sign-off with --record on the top rebuilt with the stamps of 7c522c7, SIGNOFF PASS
     - +41.4
     - 0
     - +11.6
     - 0 route edges, 0 in the spine
     - 0 (177 of 884 windows)
     - 82544
     - ``release_04.rst``
   * - slice_signoff_08
     - slice
     - sign-off in release_04, release bars, SIGNOFF PASS
     - +46.2
     - 0
     - +8.6
     - 0 route edges
     - 0 (36 of 104 windows)
     - 8785
     - ``release_04.rst``
   * - top_signoff_09
     - top
     - sign-off in release_04, release bars, SIGNOFF PASS
     - +41.4
     - 0
     - +11.6
     - 0 route edges, 0 in the spine
     - 0 (177 of 884 windows)
     - 82544
     - ``release_04.rst``
   * - release_04
     - both
     - clean make signoff with the release bars on 8f269bd, SIGNOFF PASS at both levels, every project script passing
     - +29.5 (flat)
     - 0
     - +9.2 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``release_04.rst``
   * - drc_draws_02
     - both
     - DRC alone, 4 more draws of slice windows and 1 of top windows on the release 1.1 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw
     - 8785 / 82544
     - ``drc_draws_02.rst``
   * - slice_signoff_09
     - slice
     - sign-off in release_05, release bars, SIGNOFF PASS
     - +46.2
     - 0
     - +8.6
     - 0 route edges
     - 0 (36 of 104 windows)
     - 8785
     - ``release_05.rst``
   * - top_signoff_10
     - top
     - sign-off in release_05, release bars, SIGNOFF PASS
     - +41.4
     - 0
     - +11.6
     - 0 route edges, 0 in the spine
     - 0 (177 of 884 windows)
     - 82544
     - ``release_05.rst``
   * - release_05
     - both
     - clean make signoff with the release bars on 4d1e51b on a new machine, SIGNOFF PASS at both levels, every project script passing, figures as release_04
     - +29.5 (flat)
     - 0
     - +9.2 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``release_05.rst``
   * - drc_draws_03
     - both
     - DRC alone, 16 more draws of slice windows and 17 of top windows on the layouts of release_05, coverage counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; every part of the slice, 763 of 884 top windows
     - 8785 / 82544
     - ``drc_draws_03.rst``
   * - drc_draws_04
     - top
     - DRC alone, 16 more draws of top windows on the layouts of release_05, with seeds chosen to reach the 121 windows not yet drawn, coverage counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 884 of 884 top windows
     - 82544
     - ``drc_draws_04.rst``
   * - flat_paths_01
     - both
     - analysis on the layouts of release_05: ten worst flat paths, top by the views against flat at 1,912 boundary items, views guarded and flat budgets from the top's registers
     - +29.5 (flat)
     - 0
     - +9.2 (flat, FF)
     - n/a
     - n/a
     - 82544
     - ``flat_paths_01.rst``
   * - trunk_rule_01
     - top
     - final-top with the release 1.1 slice, then on the base with spares: clock pins on M6, rule on every trunk net, M6 room in the spine, strays routed again
     - +53.1 (flow)
     - 0
     - +16.2 (flow)
     - 0 route edges
     - 0 router violations
     - 82544
     - ``trunk_rule_01.rst``
   * - drc_unjudged_01
     - both
     - reading of sign-off's DRC outputs of release_05: stock-rule markers by rule, antenna not judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,280 and 112,014 stock markers, not judged
     - 8785 / 82544
     - ``drc_unjudged_01.rst``
   * - macro_derate_01
     - slice
     - analysis on the layout of release_05: worst paths through the SRAM with and without its derate
     - +46.1
     - 0
     - +8.6 (FF)
     - n/a
     - n/a
     - 8785
     - ``macro_derate_01.rst``
   * - hold_rc_01
     - both
     - analysis on the layouts of release_05: hold at FF with wire R and C 10% lower, slice, top and flat
     - n/a
     - n/a
     - +8.7, +11.3, +8.7 (FF, scaled)
     - n/a
     - n/a
     - 8785 / 82544
     - ``hold_rc_01.rst``
   * - mutants_02
     - both
     - sign-off mutants, bench and coverage with the two new assertions; faults planting the survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants_02.rst``
   * - l4s_bench_01
     - both
     - sign-off design and bench of the ECO's bench on the RTL of release 1.1: 7 of 11 runs fail; with the RTL change all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``l4s_bench_01.rst``
   * - eco_slice_01
     - slice
     - metal-only ECO on the routed base: 17 spare gates, 38 touched nets routed again and 2 untouched nets moved by the router, four equivalence proofs
     - +38.8 (flow)
     - 0
     - +9.1 (flow, FF)
     - n/a
     - 0 router violations
     - 8785
     - ``eco_slice_01.rst``
   * - base_signoff_01
     - both
     - clean make signoff-base on 2d093a0 with --record: the base with spares, SIGNOFF PASS at both levels, every project script passing
     - +21.6 (flat)
     - 0
     - +4.1 (top, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``base_signoff_01.rst``
   * - eco_signoff_01
     - both
     - make signoff with --record after base_signoff_01: the ECO applied and signed off at both levels (the top again after its frozen start was changed), every project script passing
     - +21.6 (flat)
     - 0
     - +4.0 (top, FF)
     - 0 route edges
     - 0 judged markers
     - 8785 / 82544
     - ``eco_signoff_01.rst``
   * - drc_draws_05
     - slice
     - DRC alone, 2 more draws of the ECO's slice, so that every window of the 40 nets with other wiring is checked
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers; 12 of 12 windows of rerouted nets
     - 8785
     - ``drc_draws_05.rst``
   * - release_06
     - both
     - make signoff with the release bars on bb6a0c7, stopped during the slice's sign-off when the views were found kinder than flat on sign-off's parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 82544
     - ``release_06.rst``
   * - base_signoff_02
     - both
     - clean make signoff-base signoff with --record on 92d75f9, the top timed by views from sign-off's parasitics: the base PASS at both levels; the ECO slice's faults failed on a full disk and the top's levels with it; every project script passing
     - +29.9 (flat)
     - 0
     - +3.7 (top, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``base_signoff_02.rst``
   * - release_07
     - both
     - clean make signoff with the release bars on 1bc633f: base built, ECO applied, SIGNOFF PASS for aqm_slice_eco and aqm_top_eco, every project script passing
     - +29.9 (flat)
     - 0
     - +3.7 (top, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``release_07.rst``
   * - grade_timing_01
     - both
     - analysis at 909 ps on the routed databases of release 1.2 (run release_07): setup endpoints by cone at the slice, the top by the views and flat, hold at FF
     - -41.7 / -61.1 / -61.1 (flat)
     - -1344 / -529 / -11174 (flat)
     - +9.2 / +4.1 / +5.3 (flat, FF)
     - n/a
     - n/a
     - 8785 / 82544
     - ``grade_timing_01.rst``
   * - eco_stage_01
     - slice
     - the fixed ECO stage on the base of release 1.2: route set up as the base's, 38 touched nets routed again and 2 listed nets moved, every other net's wiring unchanged, the spares checked; the same layout as release_07; sign-off in parts and the stage's project checks
     - +49.4 (slice)
     - 0
     - +9.2 (slice, FF)
     - n/a
     - 0 judged markers; 12 of 12 windows of rerouted nets
     - 8785
     - ``eco_stage_01.rst``
   * - grade_signoff_01
     - both
     - release 1.2's RTL with the L4S rule laid out afresh at 909 ps (840b007) and signed off: every check but record passed at both levels, every project script passing
     - +42.1 (flat)
     - 0
     - +7.2 (flat, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``grade_signoff_01.rst``
   * - release_08
     - both
     - clean make signoff with the release bars on cb5891a, stopped during the slice's sign-off because the retimed netlist had moved the pins
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 82544
     - ``release_08.rst``
   * - drc_draws_06
     - both
     - DRC alone on release 2.0's layouts (5a0c405), 17 draws of slice windows and 7 of top windows, with seeds chosen from stopped probes to reach windows not yet drawn, coverage counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 104 of 104 slice windows, 574 of 884 top windows
     - 8785 / 82544
     - ``drc_draws_06.rst``
   * - release_09
     - both
     - clean make signoff with the release bars on 3e90802: SIGNOFF PASS for aqm_slice and aqm_top at 909 ps, every project script passing, pins as in release 1.2
     - +38.6 (flat)
     - 0
     - +8.4 (slice, FF)
     - 0 route edges
     - 0 judged markers
     - 82544
     - ``release_09.rst``
   * - q768_first_pass_01
     - both (derivative)
     - make signoff-q768 on f580f48: first full pass of aqm_slice_q768 and aqm_top_q768 at 909 ps; slice fails record alone, top fails hold at FF (-5.2 ps), levels and record
     - +46.1 (flat)
     - 0
     - -9.9 (flat, FF)
     - 0 router violations
     - 0 judged markers
     - 14204 / 128950
     - ``q768_first_pass_01.rst``
   * - drc_draws_07
     - both
     - further DRC draws on release 2.0's layouts rebuilt on a new machine: 16 slice draws (all 104 windows) and top seeds 2003 and 2004 (276 of 884 windows here, 76 of the 310 left by drc_draws_06)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - 8785 / 82544
     - ``drc_draws_07.rst``
   * - release20_head_01
     - both
     - make signoff on 3a7b627: release 2.0's levels rebuilt at the head, netlists and DEFs byte for byte release 2.0's, SIGNOFF PASS for aqm_slice and aqm_top, every project script passing
     - +38.6 (flat)
     - 0
     - +8.4 (slice, FF)
     - 0 route edges
     - 0 judged markers
     - 8785 / 82544
     - ``release20_head_01.rst``
   * - q768_signoff_02
     - both (derivative)
     - make signoff-q768 SIGNOFF_FLAGS=--record on 1f3b175: the top rebuilt with its input hold counted from the fast corner's register; SIGNOFF PASS for aqm_slice_q768 and aqm_top_q768, first rows in runs/signoff.csv; every project script passing but the boundary check (8 items, view up to 2.09 ps kinder at tb_time[23])
     - +27.0 (flat)
     - 0
     - +8.8 (flat, FF)
     - 0 router violations
     - 0 judged markers
     - 14204 / 128950
     - ``q768_signoff_02.rst``
   * - drc_draws_08
     - top
     - further DRC draws on release 2.0's top: seeds 2001, 2005 to 2008, 2014, 2017 to 2019 and 2021 to 2023 (758 of 884 windows here, 259 of the 310 left by drc_draws_06)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - 82544
     - ``drc_draws_08.rst``
