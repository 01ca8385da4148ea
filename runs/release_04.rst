release_04: make signoff with the release bars on the release 1.1 commit
========================================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``8f269bd`` with an
empty ``build/``. It built both levels to GDS, the top through its repair stage on the routed database,
ran sign-off with the release bars on the slice and then the top, and ran the project's checks on the
final databases. Every step passed, and ``make signoff`` ended with status 0. Wall time 60.2 minutes
(09:28 to 10:29), with 4 flow threads and sign-off at -j 8 for the slice and -j 12 for the top. DRC
draws of run ``drc_draws_02`` ran beside the top's sign-off on 3 cores. The slice's and the top's
sign-off runs of this run are named ``slice_signoff_08`` and ``top_signoff_09`` elsewhere.

Verdicts::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

The ``record`` check compared each level's main figures with ``runs/signoff.csv``, whose slice rows
come from ``slice_signoff_06`` (``make_signoff_03``) and whose top rows come from ``top_signoff_08``.

top_signoff_08
--------------

After ``release_03`` had shown that the top of ``make_signoff_03`` was stale, ``make views`` on that
build with the stamps of commit ``7c522c7`` ran the top again from its floorplan, and ``signoff run
signoff/aqm_top.toml -j 12 --record`` then judged it::

    SIGNOFF PASS aqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its worst setup path is in the time base (``u_time_base.tick_count[1]`` to ``u_time_base.tick``) and its
worst hold path in the management interface's pending headers, at the scan input. The top's repair
stage added 288 hold buffers and no slew buffer, and routed two trunk nets again, with no router
violation.

Comparison
----------

The final DEF and netlist of both levels in this run equal, byte for byte, those of the builds that
``slice_signoff_06`` and ``top_signoff_08`` judged. The GDS files differ only in their time stamps.
Each sign-off figure (96 at the slice and 104 at the top) equals that of those runs except the RTL
simulation's run time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice``
     - ``aqm_top``
   * - Setup slack, SS
     - +46.2 ps
     - +41.4 ps (flat across both levels +29.5 ps)
   * - Hold slack, FF
     - +8.6 ps
     - +11.6 ps (flat across both levels +9.2 ps)
   * - Static IR drop, VDD and VSS
     - 0.204% and 0.244%
     - 0.671% and 0.802%, so 0.88% and 1.05% with the slice's
   * - Power on ``test=workload``, TT
     - 30.40 mW
     - 248.97 mW
   * - DRC
     - 0 judged markers in 36 of 104 windows
     - 0 judged markers in 177 of 884 windows, 112,014 markers in 12 stock rules not judged
   * - Die area
     - 8,785.3 um2 (120.960 x 72.630 um)
     - 82,544 um2 (511.872 x 161.26 um)
   * - Routed cells
     - 13,547
     - 20,803, so 129,179 in the block

Against ``release_02`` (release 1.0), the top's setup slack is +41.4 ps against +27.6 ps, and flat
setup +29.5 ps against +7.1 ps. Flat insertion is 475.5 ps against 465.8 ps and skew 69.5 ps against
65.9 ps.

Project scripts
---------------

Every script passed::

    scan: chain 0: 1535 clocks compared, 0 mismatches, marker bit after 747 clocks
    scan: chain 32: 2105 clocks compared, 0 mismatches, marker bit after 1032 clocks
    scan: chain 35: 2314 clocks compared, 0 mismatches, marker bit after 823 clocks
    scan: PASS (2 levels)
    reset: 26 control outputs over 401 cycles, 0 unknown samples
    reset: 4 control outputs over 401 cycles, 0 unknown samples
    reset: PASS (2 levels)
    floorplan: pass starting utilization 54.00% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8387.1 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: 45 clock trunk nets from core_clk, 1501.922 um on M5-M6
    audit: 169 clock trunk nets from core_clk, mgmt_clk, 2608.472 um on M6-M7
    audit: PASS
    flat: pass setup ss worst slack 29.5 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 9.2 ps, total negative 0.0 ps
    flat: pass insertion 475.5 ps at u_spine_column2.slice_term_value[11]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 69.5 ps, from 406.0 ps at u_mgmt_if.u_inbound.read_gray[1]$_DFF_P_/CLK, at most 100 ps
    slvt: pass design aqm_top, 129179 cells: LVT 43284, RVT 78591, SLVT 7304 (5.7%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

The scan enable, timed by the flow's final report at the 10 ns shift period, had a worst slew of
153.4 ps in the slice and 91.4 ps at the top, setup slack at SS of 8,621.3 ps and 8,031.9 ps, and hold
slack at FF of +32.6 ps and +54.9 ps.

Hand-off views
--------------

``make handoff`` then ran in the same checkout on this build (10 s, since ``make signoff`` had built
the views) and wrote the 26 files of ``build/handoff/MANIFEST.txt`` for both levels. The top's Liberty
views equal those from which the integration notes take the insertion figures.

Not done
--------

Sign-off's DRC ran on a sample of windows at each level, as in every earlier run. Run
``drc_draws_02`` draws others, and neither shows that every window of either die is free of judged
markers.
