q768_signoff_02: the derivative signed off at both levels, with its top's input hold repaired
=============================================================================================

This run signed off the derivative's two levels, ``aqm_slice_q768`` and ``aqm_top_q768``, in both modes,
wrote their first rows into ``runs/signoff.csv`` and ran every project check on their databases. It ran
``make signoff-q768 SIGNOFF_FLAGS=--record`` on commit ``1f3b175`` with ``signoff/pending`` removed (its
four rows were the first pass's misses, which this run was to close), in 80 minutes on a machine that DRC
draws shared. The slice's layout is the first pass's (run ``q768_first_pass_01``): none of its stages' inputs
changed, so ``make`` kept it (final DEF sha256 ``6520af8c...``). The top was built again from its floorplan
with the flow change of ``1f3b175`` (final DEF sha256 ``f686821c...``).

Verdicts
--------

::

    SIGNOFF PASS aqm_slice_q768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aqm_top_q768: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable because the run wrote its figures into ``runs/signoff.csv`` (18 for the slice,
19 for the top). No release bars were applied (no ``--release``), and the derivative's die-area goals are not
yet in its locked limits, so ``goals`` judged only the bench's throughput.

The project's checks on the final databases::

    scan: PASS (2 levels)
    reset: PASS (2 levels)
    lockstep: PASS (slice_q768; seeds 1 2 3 4 5)
    pins: pass, all 268 pins as in the table        (slice)
    pins: pass, all 143 pins as in the table        (top, west edge)
    floorplan: pass starting utilization 54.00% (11399 cells 1780.6 um2, macros 5617.9 um2, core 13701.4 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: PASS (both levels)
    flat: pass setup ss worst slack 27.0 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.8 ps, total negative 0.0 ps
    flat: pass insertion 526.1 ps at u_pool.g_sum[7].sum[15]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 47.1 ps, from 479.0 ps at u_slice3/u_enq.e2_term[3]$_DFF_P_/CLK, at most 100 ps
    boundary: pass setup ss: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps
    boundary: FAIL hold ff: 1912 items, 8 with the view's slack over the flat by more than 0.5 ps; largest +2.09 ps at in u_slice7/tb_time[23] (view 109.54, flat 107.45)
    slvt: pass design aqm_top_q768, 141013 cells: LVT 49552, RVT 80632, SLVT 10829 (7.7%), 160 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top_q768.toml matches the bump plan

``make signoff-q768`` ended with status 2, because the boundary check failed.

The change
----------

The first pass's top missed hold at FF by 5.2 ps on 86 paths from pipe input ports through their port
buffers to the slice pins. The constraints count the port budgets from the register nearest the registers'
mean clock arrival. Sign-off times FF alone and takes the register nearest the fast corner's mean; the flow's
stages after the tree time both corners in one session, where the constraints take one register for both,
the one nearest the two means at once. Timed on the first pass's final top with the flow's extraction, that
register (``spare_spine2_19``) had its clock at 282.4 ps at FF, against 263.0 ps at the register nearest the
fast corner's mean, so the flow read ``p7_enq_data[4]`` to ``u_slice7/enq_data[4]`` at +17.6 ps, and -1.7 ps
counted from the fast corner's register, where sign-off read -5.2 ps.

Commit ``1f3b175`` adds ``flow/hold_budgets.tcl``: after the tree, in the clock tree, routing, routed-repair
and final stages of the top, each minimum input delay is set again from the register nearest the fast
corner's mean, and ``input_hold_margin`` is taken off it. The derivative's top settings turn it on with 7 ps.
A first try with a 12 ps margin on every path of the routed top instead took 2,017 hold buffers in the
routed repair and left the top's setup at +31.4 ps; the input margin alone took 1,053 there. Release 2.0's top
leaves the setting off, and rebuilt from its clock tree with the new scripts its final DEF is byte for byte
release 2.0's (sha256 ``936a0bd6...``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice_q768``
     - ``aqm_top_q768``
     - Flat across both levels
   * - Setup at SS
     - +65.6 ps
     - +27.3 ps (first pass +62.9 ps)
     - +27.0 ps (first pass +46.1 ps)
   * - Hold at FF
     - +8.9 ps
     - +9.8 ps; the port-to-slice paths +23.0 ps at least (first pass -5.2 ps)
     - +8.8 ps (first pass -9.9 ps)
   * - Clock insertion, block pin to sinks
     - 169.8 ps at SS from the slice pin, 22.0 ps of skew
     - 465.5 ps at the top's sinks, 43.9 ps of skew
     - 526.1 ps, 47.1 ps of skew
   * - Power in the workload
     - 46.16 mW (39.96 mW of macros)
     - 374.91 mW for the block
     -
   * - Static IR drop
     - 0.36% (limit 0.6%)
     - 0.87% (limit 2.4%)
     -
   * - Cells
     - 11,399 synthesized, 15,281 placed
     - 8,380 synthesized, 18,765 placed
     - 141,013 with eight slices
   * - SLVT
     - 7.8%
     - 6.8%
     - 7.7%
   * - Die
     - 148.608 x 95.580 um, 14,204 um2
     - 622.464 x 207.160 um, 128,950 um2
     -
   * - DRC windows drawn by sign-off
     - 36 of 150, no judged marker, 21,354 stock markers
     - 265 of 1,323, no judged marker, 160,633 stock markers
     -
   * - Mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 30 of 30, 18 of 20
     -
   * - Planted faults caught
     - 14 of 14 (DR-51 among them)
     - 10 of 10
     -

The top's least setup path is now ``u_pool.total_term[0]`` to ``u_pool.term_value[8]``, whose launch clock
comes through a clock gate about 84 ps after its capture clock at SS and which ends in two hold buffers of the
flow's repairs; flat timing reads the same path at +27.0 ps. The clock figures stay within the derivative's
budget (review finding DR-50): 526.1 ps of insertion against 594 ps derated and 600 ps, and 47.1 ps of skew
against 83 ps and 100 ps.

The boundary miss
-----------------

``scripts/boundary_slack.tcl`` holds every path across a slice boundary to a view that is no kinder than
flat timing by more than 0.5 ps. At hold at FF it fails on one pin in each of the eight slices,
``tb_time[23]`` into ``u_deq.d1_now[19]``, where the slice view from sign-off's parasitics is 1.09 to 2.09 ps
kinder than flat timing; the first pass failed on eight items too, the largest also at
``u_slice7/tb_time[23]`` (+2.10 ps). Those paths have
98 to 184 ps of hold slack by either reading, so no hold is at risk, but the view is not the bound that the
check requires on that pin. It stays a listed miss.

Read after the run: every other input of the slice enters through a port buffer at its pin (for example
``input1146`` on ``tb_time[22]``), but ``tb_time[23]`` drives ``rebuffer924``, a buffer that timing repair put
at (84.3, 38.9) um, 56.7 um from the pin at the die's north edge. The view gives that pin 10.8 fF of input
capacitance against about 1 fF at its neighbours, and models the long wire's delay inside the slice as one
lumped load, where flat timing reads its distributed resistance and capacitance. The fix this points to is
a port buffer kept at every slice input through the repairs, which needs the slice built again and is not
done in this run.

What was not run or is open
---------------------------

- The boundary check's eight items above.
- The derivative's die-area goals are not in its locked limits yet, so no ``--release`` run was made.
- The derivative's DRC was drawn only on sign-off's own sample of windows.
- The hand-off views and ``make handoff`` serve release 2.0 only.
