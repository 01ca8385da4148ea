release_09: release 2.0 from a clean checkout
=============================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``3e90802`` with an
empty ``build/``, 54 minutes (07:34 to 08:28) with 4 flow threads and sign-off at -j 8 for the slice and
-j 12 for the top, while DRC window draws ran beside it. It built both levels to GDS, signed off the slice,
wrote its views from sign-off's parasitics, signed off the top and ran every project check on the final
databases. ``make signoff`` ended with status 0.

Verdicts::

    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

Under the release bars nothing was open. The lock compared equal with the limits that hold the core clock
at 909 ps, the record check found every figure within its tolerance of ``runs/signoff.csv``, the faults
check caught 13 of 13 faults at the slice and 10 of 10 at the top, and the top's levels check found the
slice's run PASS. The final DEFs equal, byte for byte, those of the build of ``5a0c405`` that wrote
``runs/signoff.csv``, and the GDS files equal them in every record but their time stamps, so the analyses,
the hand-off views, the pictures and the DRC draws made on that build hold for this run.

Project checks::

    scan: PASS (2 levels)
    reset: PASS (2 levels)
    lockstep: PASS (slice, time_base; seeds 1 2 3 4 5)
    pins: pass, all 268 pins as in the table    (slice)
    pins: pass, all 1145 pins as in the table   (top)
    floorplan: pass starting utilization 53.82% (10627 cells 1704.8 um2, macros 2809.0 um2, core 8387.1 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: PASS    (both levels)
    flat: pass setup ss worst slack 38.6 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.5 ps, total negative 0.0 ps
    flat: pass insertion 484.6 ps at u_pool.g_sum[1].sum[15]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 82.5 ps, from 402.0 ps at u_mgmt_if.u_outbound.storage[169]$_DFF_P_/CLK, at most 100 ps
    boundary: pass setup ss and hold ff: 1912 items each, none with the view's slack over the flat by more than 0.5 ps
    slvt: pass design aqm_top, 130348 cells: LVT 43643, RVT 79106, SLVT 7599 (5.8%)
    bumps: PASS signoff/aqm_top.toml matches the bump plan

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice``
     - ``aqm_top``
     - Flat
   * - Setup at SS (ps)
     - +46.5
     - +45.1
     - +38.6
   * - Hold at FF (ps)
     - +8.4
     - +9.6
     - +8.5 (both corners, and the fast corner alone)
   * - Insertion and skew (ps)
     -
     -
     - 484.6, 82.5
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.25%
     - 0.70%, 0.84%
     - 0.92%, 1.09% together
   * - Power at TT (mW)
     - 31.82
     - 260.20
     -
   * - Cells, synthesized and placed
     - 10,627 and 13,814
     - 8,358 and 19,836
     - 130,348 in the block
   * - SLVT share
     - 5.6%
     -
     - 5.8% of the block
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 30 of 30, 19 of 20
     -
   * - Stock DRC markers, not judged
     - 20,913
     - 113,118
     -

Against release 1.2 at 1.0 GHz (run ``release_07``) the flat setup margin went from +29.9 ps at 1,000 ps
to +38.6 ps at 909 ps, the top's hold from +3.7 to +9.6 ps, and the skew from 86.1 to 82.5 ps.

Analyses on the same layouts
----------------------------

``make analysis-hold-rc``, each level alone and with the fast corner alone::

    hold: slice_extracted worst slack 8.5 ps    hold: slice_scaled worst slack 8.6 ps
    hold: top_extracted worst slack 9.6 ps      hold: top_scaled worst slack 9.7 ps
    hold: flat_extracted worst slack 8.5 ps     hold: flat_scaled worst slack 8.6 ps

No path fails with every wire's R and C 10% lower. ``make analysis-macro-derate``: the SRAM derate costs
10.9 ps on the worst read path at SS (+427.8 against +438.7 ps) and at FF (+182.1 against +193.0 ps), and
5.0 ps on the worst write paths through the derated checks (+126.2 against +131.2 ps at SS, +19.0 against
+24.0 ps at FF). ``make handoff`` wrote the hand-off views into ``build/handoff``, and ``make gds-image`` and
``make image`` drew the pictures of the README and the plan.

Not checked
-----------

DRC ran on sign-off's sample of windows here. The further draws are in run ``drc_draws_06``: all 104 slice windows and 574 of the
top's 884, with 310 top windows over the slices not drawn. The deck has not run on either die whole.
