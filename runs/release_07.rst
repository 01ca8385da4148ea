release_07: release 1.2 from a clean checkout
=============================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``1bc633f`` with an
empty ``build/``, 29 minutes (01:49 to 02:18) with 4 flow threads and sign-off at -j 8 for the slice and
-j 12 for the top, and nothing else running. It built the base to GDS, applied the metal-only ECO to the
routed slice, signed off the changed slice, wrote its views from sign-off's parasitics, signed off the top
that holds it, and ran every project check on the ECO's databases. ``make signoff`` ended with status 0.

Verdicts::

    SIGNOFF PASS aqm_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aqm_top_eco: 32 passed; not applicable: antenna, rebuilt

Under the release bars nothing was open. The lock compared equal, the record check found every main
figure within 2% of ``runs/signoff.csv``, the frozen checks passed at both levels, the faults check caught
12 of 12 faults at the slice and 7 of 7 at the top on the ECO's sources, and the top's levels check found
the slice's run PASS. The base's layouts and the ECO's equal, DEF for DEF, those of runs
``base_signoff_02`` and ``eco_signoff_01``.

Project checks::

    scan: PASS (2 levels)
    reset: PASS (2 levels)
    floorplan: pass starting utilization 54.01% (10724 cells 1720.9 um2, macros 2809.0 um2, core 8387.1 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: pass trunk rule (every trunk net has a rule of 2 times the spacing on M6-M7)
    audit: PASS    (both levels)
    flat: pass setup ss worst slack 29.9 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.8 ps, total negative 0.0 ps
    flat: pass insertion 504.6 ps at u_pool.g_sum[0].sum[16]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 86.1 ps, from 418.5 ps at u_mgmt_if.u_outbound.storage[462]$_DFF_P_/CLK, at most 100 ps
    boundary: pass setup ss: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps; largest -0.79 ps
    boundary: pass hold ff: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps; largest -0.76 ps
    slvt: PASS
    bumps: PASS signoff/aqm_top.toml matches the bump plan
    metal only: PASS in 32.6 s    (slice)
    metal only: PASS in 85.0 s    (top)
    Verdict: EQUIVALENT    (four jobs: base and ECO, each RTL to synthesized to routed)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice_eco``
     - ``aqm_top_eco``
     - Flat
   * - Setup at SS (ps)
     - +49.4
     - +38.1
     - +29.9
   * - Hold at FF (ps)
     - +9.2
     - +3.7
     - +8.8 (+5.3 with the fast corner alone)
   * - Static IR drop, VDD and VSS
     - 0.24%, 0.24%
     - 0.67%, 0.80%
     - 0.92%, 1.05% together
   * - Power (mW)
     - 30.45
     - 249.63
     -
   * - Cells, synthesized and placed
     - 10,786 and 13,846
     - 9,102 and 21,039
     - 131,807 in the block
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     -
   * - Stock DRC markers, not judged
     - 21,863
     - 112,845
     -

Analyses on the same outputs
----------------------------

``make analysis-hold-rc HOLD_RC_SLICE=aqm_slice_eco HOLD_RC_TOP=aqm_top_eco`` with the views from sign-off's
parasitics, each level alone and with the fast corner alone::

    hold: slice_extracted worst slack 9.2 ps    hold: slice_scaled worst slack 8.4 ps
    hold: top_extracted worst slack 4.1 ps      hold: top_scaled worst slack 5.3 ps
    hold: flat_extracted worst slack 5.3 ps     hold: flat_scaled worst slack 8.4 ps

No path fails with every wire's R and C 10% lower. The flat worst hold path with the fast corner alone is
``p2_enq_valid`` into ``u_slice2/u_enq.e1_desc``, an input whose budget counts from the register nearest
the mean clock arrival of that corner. ``flat_timing.tcl`` loads both corners and reads +8.8 ps there.

``make analysis-macro-derate HOLD_RC_SLICE=aqm_slice_eco``: the SRAM derate costs 10.9 ps on the worst read
path at SS (+519.3 against +530.2 ps) and at FF (+193.3 against +204.2 ps), and 5.0 ps on the worst write
paths through the derated checks (+131.4 against +136.4 ps at SS, +17.7 against +22.7 ps at FF).

``make handoff-eco`` then wrote the hand-off views of release 1.2 into ``build/handoff_eco``, and ``make
gds-image`` drew the README's picture from ``build/eco/top/final.gds``.

Not checked
-----------

DRC ran on sign-off's sample of windows, with the two draws of ``drc_draws_05`` repeated on this build for
the ECO's rerouted nets. The deck has not run on either die whole.
