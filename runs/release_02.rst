release_02: make signoff with the release bars on the release commit
=====================================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``a01eac4`` with an
empty ``build/``. It built both levels to GDS, the top through its repair stage on the routed database,
ran sign-off with the release bars on the slice and then the top, and ran the project's checks on the
final databases. Wall time 62.2 minutes (03:36 to 04:38), with 4 flow threads and sign-off at -j 8 for
the slice and -j 12 for the top. Nothing else ran on the machine until the top's sign-off had started.
The slice's and the top's sign-off runs of this run are named ``slice_signoff_04`` and
``top_signoff_04`` elsewhere.

Commit ``a01eac4`` holds the same RTL, constraints, flow scripts, tool scripts and sign-off configuration
as ``b96dbb1``, on which ``make_signoff_02`` ran. Between the two, only the Makefile's check recipes, the
documents and ``runs/`` changed.

Verdicts::

    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

Under the release bars no item may be open, and the ``record`` check compares each run's main figures
with ``runs/signoff.csv``, which ``make_signoff_02`` wrote. Both passed at both levels.

Comparison with make_signoff_02
-------------------------------

Each sign-off figure of both levels (96 at the slice and 104 at the top) was compared with those of
``make_signoff_02``. All are equal except the RTL simulation's run time (slice 37.0 s then, 30.8 s
now, and top 31.0 s then, 35.5 s now). The layouts therefore repeat exactly at 4 flow threads, and the
README's figures stand as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice``
     - ``aqm_top``
   * - Setup slack, SS
     - +61.8 ps
     - +27.6 ps (flat across both levels +7.1 ps)
   * - Hold slack, FF
     - +8.9 ps
     - +12.1 ps (flat across both levels +8.9 ps)
   * - Static IR drop, VDD and VSS
     - 0.199% and 0.233%
     - 0.634% and 0.792%, so 0.83% and 1.03% with the slice's
   * - Power on ``test=workload``, TT
     - 30.38 mW
     - 248.87 mW
   * - DRC
     - 0 judged markers in 36 of 104 windows
     - 0 judged markers in 181 of 901 windows
   * - Die area
     - 9,024.6 um2
     - 84,681 um2

Project scripts
---------------

Every script passed except the slice's starting utilization, the miss listed in ``signoff/pending``::

    scan: chain 0: 1535 clocks compared, 0 mismatches, marker bit after 747 clocks
    scan: chain 35: 2314 clocks compared, 0 mismatches, marker bit after 823 clocks
    scan: PASS (2 levels)
    reset: 26 control outputs over 401 cycles, 0 unknown samples
    reset: PASS (2 levels)
    floorplan: FAIL starting utilization 52.54% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8619.2 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.082 um (u_slice3 east), at most 12.0 um
    audit: pass reserved tracks (no signal shape on a reserved M7 track)
    audit: PASS
    flat: pass insertion 465.8 ps at u_pool.g_class[7].term[2]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 65.9 ps, from 399.9 ps at u_mgmt_if.u_inbound.read_gray[1]$_DFF_P_/CLK, at most 100 ps
    slvt: pass design aqm_top, 127967 cells: LVT 40223, RVT 79006, SLVT 8738 (6.8%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

``make signoff`` therefore ended with an error from ``check-floorplan``. The scan enable, timed by the
flow's final report at the 10 ns shift period, had a worst slew of 172.7 ps in the slice and 93.9 ps at
the top, and hold slack at FF of +41.1 ps and +72.7 ps.

Hand-off views
--------------

``make handoff`` then ran in the same checkout on this build (19 s, since ``make signoff`` had built the
views) and wrote the 26 files of ``build/handoff/MANIFEST.txt`` for both levels.

Not done
--------

Sign-off's DRC ran on a sample of windows at each level, as in every earlier run. The record does not
show that every window of either die is free of judged markers.
