q768_first_pass_01: first full pass of the 768-queue derivative
================================================================

This run took the derivative's two levels, ``aqm_slice_q768`` and ``aqm_top_q768``, from their first synthesis
through floorplan, placement, scan, clock trees, routing and GDS, and signed off both in both modes with
every project check on their databases. It ran ``make signoff-q768`` on commit ``f580f48`` with an empty
``build/q768``, in 70 minutes on a machine that DRC draws and other runs shared. The RTL is that of commit
``50f355c``, where the derivative's RTL is frozen (the plan's RTL freeze of the derivative). The same stages,
run one by one before the Makefile took the derivative, gave the same final DEFs byte for byte.

Verdicts
--------

::

    SIGNOFF FAIL aqm_slice_q768 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL aqm_top_q768 (not signed off): 28 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt

Every check of the slice passed but ``record``, which needs a row of ``runs/signoff.csv`` for the level and
has none before a first run with ``--record``. The top failed hold at FF, ``levels`` (because the slice's run
ended in FAIL) and ``record``. The top's hold miss::

    FAIL  slack        34 of 36 items passed, 119 s
            fail hold/func/FF: -0.005213 ns (at least 0), p7_enq_data[4] to u_slice7/enq_data[4]; 86 of 8862 endpoints miss, by 0.1689 ns in all
            fail hold/shift/FF: -0.005213 ns (at least 0), p7_enq_data[4] to u_slice7/enq_data[4]; 86 of 8862 endpoints miss, by 0.1689 ns in all

The project's checks on the final databases::

    scan: PASS (2 levels)
    reset: PASS (2 levels)
    lockstep: PASS (slice_q768; seeds 1 2 3 4 5)
    pins: pass, all 268 pins as in the table        (slice)
    pins: pass, all 143 pins as in the table        (top, west edge)
    floorplan: pass starting utilization 54.00% (11399 cells 1780.6 um2, macros 5617.9 um2, core 13701.4 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: PASS (both levels)
    flat: FAIL hold ff worst slack -9.9 ps, total negative -623.6 ps
    flat: pass insertion 536.7 ps at u_pool.g_sum[4].sum[15]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 58.5 ps, from 478.2 ps at u_pool.column_sum_local[109]$_DFF_P_/CLK, at most 100 ps
    boundary: FAIL hold ff: 1912 items, 8 with the view's slack over the flat by more than 0.5 ps; largest +2.10 ps at in u_slice7/tb_time[23]
    slvt: pass design aqm_top_q768, 140857 cells: LVT 49635, RVT 80298, SLVT 10924 (7.8%), 160 macros or blocks
    bumps: PASS signoff/aqm_top_q768.toml matches the bump plan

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
     - +62.9 ps
     - +46.1 ps
   * - Hold at FF
     - +8.9 ps
     - -5.2 ps (86 endpoints, -168.9 ps in all)
     - -9.9 ps (-623.6 ps in all)
   * - Clock insertion, block pin to sinks
     - 169.8 ps at SS from the slice pin, 22.0 ps of skew
     - 470.4 ps at the top's sinks, 55.1 ps of skew
     - 536.7 ps, 58.5 ps of skew
   * - Power in the workload
     - 46.16 mW (39.96 mW of macros)
     - 374.95 mW for the block
     -
   * - Static IR drop
     - 0.36% (limit 0.6%)
     - 0.87% (limit 2.4%)
     -
   * - Cells
     - 11,399 synthesized, 15,281 placed
     - 8,380 synthesized, 18,609 placed
     - 140,857 with eight slices
   * - SLVT
     - 7.8%
     - 7.4%
     - 7.8%
   * - Die
     - 148.608 x 95.580 um, 14,204 um2
     - 622.464 x 207.160 um, 128,950 um2
     -
   * - DRC windows drawn by sign-off
     - 36 of 150, no judged marker, 21,354 stock markers
     - 265 of 1,323, no judged marker, 160,913 stock markers
     -
   * - Router violations
     - 0
     - 0
     -
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.8%, 98.5%
     -
   * - Mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 30 of 30, 18 of 20
     -
   * - Planted faults caught
     - 14 of 14 (DR-51 among them)
     - 10 of 10
     -

The clock figures meet the derivative's budget (review finding DR-50): 536.7 ps of insertion against 594 ps
derated and 600 ps, and 58.5 ps of skew against 83 ps and 100 ps.

First placement
---------------

With ideal clocks at SS the slice placed at +52.6 ps and the top at +65.7 ps, within 5% of the period. The
macro read to its register had +325 ps (release 2.0's slice at the same stage: +455 ps), so the 64-bit read
select costs about 130 ps and needs no RTL change. The write address into the macros had +348 ps and the
drop-probability write mask +152 ps. ``scripts/channel_density.tcl`` on the placed slice gave these densities
of standard cells in the channels between macro columns, west to east:

.. list-table::
   :header-rows: 1

   * - Channel
     - ``aqm_slice_q768``
     - Release 2.0's region at the same place in the data flow
   * - Arrival pair 0 and 1
     - 4.5%
     - 21.1% (arrival quad)
   * - Arrival pair 2 and 3
     - 29.7%
     -
   * - Verdict
     - 40.1%
     - 48.2%
   * - Sweep
     - 41.8%
     - 48.7%
   * - Departure pair 0 and 1
     - 29.9%
     - 23.6% (departure quad)
   * - Departure pair 2 and 3
     - 7.2%
     -

The hold repair after the slice's clock tree and global route added 1,336 buffers, against 1,401 in release
2.0's slice, so the shared write nets did not need hold buffers placed by hand (review finding DR-48). The
top added 6,200 hold buffers in all, most of them on the port-to-slice nets.

Cause of the hold misses
------------------------

Each top miss runs from a pipe input port through its port buffer to a slice pin, for example
``p7_enq_data[4]`` through ``input4017`` to ``u_slice7/enq_data[4]``. The port's launch is taken at the mean
arrival of the top's registers (268 ps here), and the slice's pin asks 61.6 ps of hold after its clock pin
(213 ps) by the slice's view from sign-off's parasitics. The top's repair ran against the flow's own slice
views and parasitics with a 5 ps margin, and the flow's final report gives +10.0 ps of hold, while sign-off
finds these paths 5.2 ps short and flat timing, where each slice copy is timed by its own netlist, 9.9 ps
short. Release 2.0's top ends at +9.6 ps of hold at FF. The fix for the next pass is at the top's repair:
time the port-to-slice paths at FF by the slice views from sign-off's parasitics, one corner a session, and
hold them with a margin that covers the boundary check's largest difference (2.1 ps). No RTL change is needed.

What was not run or is open
---------------------------

- ``record`` fails at both levels until a whole run with ``--record`` writes the derivative's rows into
  ``runs/signoff.csv``, and ``levels`` at the top follows the slice's verdict.
- The hold misses above (``signoff/pending``).
- The derivative's DRC was drawn only on sign-off's own sample of windows.
- The hand-off views and ``make handoff`` serve release 2.0 only.
