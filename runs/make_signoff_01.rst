make_signoff_01: first make signoff from a clean checkout
=========================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``dce8078`` with an
empty ``build/``, which built both levels to GDS, ran sign-off on the slice and then the top, and ran
the project's checks on the final databases. Wall time 61.5 minutes (4 flow threads, sign-off at -j 8
for the slice and -j 12 for the top).

Verdicts::

    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL aqm_top (not signed off): 28 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, record

The two failures of the top::

    FAIL  drc          3 of 4 items passed, 2096 s
            fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (365.35, 71.52) in aqm_top, ...
            note: the deck ran on 181 of the die's 901 windows; --seed draws others
    FAIL  clocks       14 of 16 items passed, 678 s
            fail slew/func/TT: 79.006 ps (at most 60), u_pool.total_limit[2]$_DFF_P_/CLK; 429 of 3919 pins over

M4.W.3 no longer appears (``slice_drc_01``). Every M4.S.2 marker lies at x = 98.856 um in its slice, the
east end of the M4 pads under the strap at x = 98.748 um, 38 nm from the router's wires onto the pins of
``u_dep0`` and ``u_dep1``. The clock slew came from cluster drivers of up to 48 registers taken along
the rows below the top's clock gates (``gating_01``).

Everything else passed: at the top IR drop 0.633% VDD and 0.792% VSS with the slices at 30.38 mW each,
setup +56.6 ps and hold +5.9 ps, LVS, crossings, equivalence, gate-level simulation, coverage, mutants,
levels, goals and faults (6 of 6), block power 248.7 mW.

The project's checks on the final databases::

    scan: chain 32: 2105 clocks compared, 0 mismatches, marker bit after 1032 clocks
    scan: chain 35: 2314 clocks compared, 0 mismatches, marker bit after 823 clocks
    scan: PASS (2 levels)
    reset: 26 control outputs over 401 cycles, 0 unknown samples
    reset: PASS (2 levels)
    flat: pass hold ff worst slack 6.8 ps, total negative 0.0 ps
    flat: pass insertion 465.8 ps at u_pool.total[7]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 68.7 ps, from 397.1 ps at u_mgmt_if.u_outbound.storage[184]$_DFF_P_/CLK, at most 100 ps
    floorplan: FAIL starting utilization 52.54% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8619.2 um2), target 54% within 0.5 points
    audit: PASS (both levels)
    slvt: pass design aqm_top, 128557 cells: LVT 40024, RVT 79591, SLVT 8942 (7.0%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

The slice's utilization miss stopped ``check-floorplan`` before the top's channels were measured; both
levels now run whatever the first gives.

Fixes that followed: the slice drops the macro vias whose pad ends within 100 nm of a macro's side
(88 vias), clusters below the top's gates take at most 16 registers from west to east, and the top's
repair stage on the routed database repairs hold on extracted wires and routes stray trunk nets again.
The next clean run is ``make_signoff_02``.
