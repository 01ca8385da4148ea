make_signoff_03: slice sized at 54% from the clock-gating netlist
==================================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``a3f433c``, SIGNOFF PASS at both
levels and every project script passing, so ``make signoff`` ended with status 0. The slice's and the
top's sign-off runs of this run are named ``slice_signoff_06`` and ``top_signoff_06`` elsewhere, and the
attempt before it on commit ``d6c5bc4`` ``slice_signoff_05`` and ``top_signoff_05``.

Cause
-----

Every earlier clean run (``make_signoff_02``, ``release_02``) failed one project check::

    floorplan: FAIL starting utilization 52.54% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8619.2 um2), target 54% within 0.5 points

The slice core had been sized from the first synthesis (1,844 um2 of cells) and then kept, and the
clock gating of the register banks (DR-25) removed 124 um2 of enable muxes. The requirement is a
starting utilization of 54%, and the outline joins the targets at RTL freeze. The RTL was frozen
again at commit ``8a3eeb9`` for DR-25, and the die-area goals of the limits files are upper bounds
(9,025 um2 for the slice and 84,681 um2 for the top), which a core sized from that netlist meets. Two
other ways of reaching 54% inside the old outline were set aside: wider core margins would leave the
same die with unused strips, and added logic would be a design change made for a figure.

Fix
---

``frozen_core_sites`` in ``flow/settings_slice.tcl`` goes from 2,265 to 2,204, the count that the
floorplan script derives from the frozen netlist at 54%::

    floorplan: the netlist asks for 2204 sites at 54%, the frozen outline has 2204
    floorplan: starting utilization 54.00%
    floorplan: core 119.016 x 70.470 um, die 120.960 x 72.630 um

The macros keep their places relative to the quads, so the verdict region loses 1.296 um and the sweep
region 1.998 um (the plan's floorplan section). The top is sized from its slices and becomes
511.872 x 161.26 um. The bump plan gives the same 52 VDD and 39 VSS bumps on the narrower die, and
``scripts/bump_sources.py --check`` passes with no change to the feed points.

The first sign-off of the narrowed design (commit ``d6c5bc4``, with ``--record``) passed at the slice
(setup +49.2 ps, hold +8.6 ps) and failed one item at the top::

    FAIL  electrical   12 of 13 items passed, 111 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mgmt_in_data[30]

Global placement had put a timing buffer on that port's net, ``buffer_ports`` added the port buffer in
front of it, and setup repair at detailed placement then took out both (404 buffers removed in that
pass) and left the port on a NOR2. The earlier layouts passed only because no port buffer happened to
be removed. ``flow/detail_place.tcl`` now marks every buffer that stands alone on a port's net
do-not-touch right after ``buffer_ports`` (241 in the slice, 1,135 at the top), so that no later
repair can take one out. The top run was stopped after that failure, and both levels were rebuilt from
detailed placement (commit ``a3f433c``).

Verdicts::

    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable because the run wrote its figures to ``runs/signoff.csv``, which commit
``766bcbc`` holds. The flow stages of this run reused the build that an empty ``build/`` had started
on ``d6c5bc4``, rebuilt from detailed placement.

That reuse left the top stale. Its global placement had been timed with the slice view of
``d6c5bc4``, and the top's placement stages did not stamp the slice's views, so they were not run
again (run ``release_03``). The slice of this run is the one that a clean build gives, and its figures
stand. The top's figures below belong to a layout that no clean build of ``a3f433c`` gives, and
``top_signoff_08`` replaces them. The top's repair stage added 278 hold buffers, no slew buffer, and routed one trunk
net again, with no router violation.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_02`` slice
     - ``make_signoff_03`` slice
     - ``release_02`` top
     - ``make_signoff_03`` top
   * - Die (um)
     - 124.254 x 72.630
     - 120.960 x 72.630
     - 525.12 x 161.26
     - 511.872 x 161.26
   * - Die area (um2)
     - 9,024.6
     - 8,785.3
     - 84,681
     - 82,544
   * - Starting utilization
     - 52.54%
     - 54.00%
     - n/a
     - n/a
   * - Setup slack, SS (ps)
     - +61.8
     - +46.2
     - +27.6
     - +66.6
   * - Hold slack, FF (ps)
     - +8.9
     - +8.6
     - +12.1
     - +9.8
   * - Static IR drop, VDD and VSS
     - 0.199%, 0.233%
     - 0.204%, 0.244%
     - 0.634%, 0.792%
     - 0.671%, 0.802%
   * - Power on ``test=workload``, TT (mW)
     - 30.38
     - 30.40
     - 248.87
     - 249.22
   * - Wire length (um)
     - 106,075
     - 105,022
     - 181,065
     - 177,702
   * - DRC windows, judged markers
     - 36 of 104, 0
     - 36 of 104, 0
     - 181 of 901, 0
     - 177 of 884, 0
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The top's worst setup path is the shared pool's sum in both runs (``u_pool.slice_total`` to
``u_pool.g_sum[*].over``), which keeps 66.6 ps in hand on the narrower die against 27.6 ps before.
Which change of the placement gave the gain was not traced. The top's drop rose a little on both rails,
which keep the 3% with room:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (share 0.6%)
     - Top, slices at their own power (share 2.4%)
     - Sum (limit 3%)
   * - VDD
     - 0.204% (1.43 mV at ``u_dp0.u_macro``)
     - 0.671% (4.70 mV at ``u_slice1``)
     - 0.88%
   * - VSS
     - 0.244% (1.70 mV at ``_11971_``)
     - 0.802% (5.61 mV at ``u_slice1``)
     - 1.05%

Scan enable at the shift rate
-----------------------------

From ``final_scan_enable.rpt`` of each final stage, against the flow constraints' ten-cycle multicycle::

    aqm_slice: 3079 endpoints, worst slew 153.4 ps at u_regs.g_count[3].u_gate_count.u_icg/SE
    aqm_slice: setup slack at SS 8621.3 ps, hold slack at FF 32.6 ps
    aqm_top:   4008 endpoints, worst slew 84.0 ps at rebuffer2945/A
    aqm_top:   setup slack at SS 8210.0 ps, hold slack at FF 45.6 ps

Project checks on the final databases
-------------------------------------

::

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
    audit: 214 clock trunk nets from core_clk, mgmt_clk, 2744.252 um on M6-M7
    audit: PASS
    flat: pass setup ss worst slack 39.6 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 9.2 ps, total negative 0.0 ps
    flat: pass insertion 485.7 ps at u_pool.g_class[3].limit[16]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 79.7 ps, from 406.0 ps at u_mgmt_if.u_inbound.read_gray[0]$_DFF_P_/CLK, at most 100 ps
    slvt: pass design aqm_top, 129452 cells: LVT 43363, RVT 78739, SLVT 7350 (5.7%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

Flat skew rose from 65.9 ps to 79.7 ps and insertion from 465.8 ps to 485.7 ps, both within their
limits of 100 ps and 600 ps. The top's H-tree taps moved with the slice columns, and the tree builder
balanced the gated branches again.

Not run or not met
------------------

- The top's figures of this run, the top's drop and flat timing included, are of the stale top
  described above and are replaced by those of ``top_signoff_08`` and ``release_04``.

- The two outlines are smaller than those written into the limits files' comments at the first freeze
  (124.254 x 72.630 um and 525.1 x 161.3 um). The checked goals are upper bounds and pass.
- Sign-off's DRC samples windows (36 of 104 in the slice, 177 of 884 at the top). No run has checked
  every window.
- A first attempt with the release bars on ``d6c5bc4`` was stopped during the slice's sign-off,
  because the ``record`` check would have compared with the figures of the wider slice. It decided
  nothing.
