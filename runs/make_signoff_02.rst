make_signoff_02: make signoff from a clean checkout
===================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``b96dbb1`` with an
empty ``build/``. It built both levels to GDS (the top through its repair stage on the routed database),
ran sign-off on the slice and then the top, and ran the project's checks on the final databases. Wall
time 72.4 minutes, with 4 flow threads and sign-off at -j 8 for the slice and -j 12 for the top; CI
ran beside it for half of that time. The slice's and the top's sign-off runs of this run are named
``slice_signoff_03`` and ``top_signoff_03`` elsewhere.

Verdicts::

    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable because the run wrote its figures to ``runs/signoff.csv`` (``--record``);
the committed file holds them. The top's repair stage added no slew buffer, 757 hold buffers and routed
one trunk net again, with no router violation.

Figures
-------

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
   * - Power on ``test=workload``, TT
     - 30.38 mW
     - 248.9 mW for the block, the slices at 30.38 mW each
   * - Die area
     - 9,024.6 um2
     - 84,681 um2
   * - Synthesized cells (sign-off's count, buffers and ties aside)
     - 10,721
     - 9,097 in the top's own netlist
   * - DRC
     - no judged marker in 36 of 104 windows
     - no judged marker in 181 of 901 windows, slices included; 119,415 markers in 13 stock rules not judged
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 99.8% and 98.2%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Faults of the review's fixes caught
     - 10 of 10
     - 6 of 6

Static IR drop by rail, each level's worst point, against the requirement's 3% in all:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (share 0.6%)
     - Top, slices at their own power (share 2.4%)
     - Sum (limit 3%)
   * - VDD
     - 0.199%
     - 0.634% (4.43 mV at ``u_slice2``)
     - 0.83%
   * - VSS
     - 0.233% (1.63 mV at ``u_dep0.u_macro``)
     - 0.792% (5.54 mV at ``u_slice1``)
     - 1.03%

The slice's VSS drop was first given here as 0.207%, which was a transcription error. Sign-off's report of
this run reads 0.233% (1.63 mV), and ``release_02`` repeats it.

Scan enable at the shift rate
-----------------------------

Sign-off holds ``scan_en`` constant in both modes, so its tree is timed only by the flow, against the
flow constraints' ten-cycle multicycle (10 ns). From ``final_scan_enable.rpt`` of each final stage::

    aqm_slice: 3079 endpoints, worst slew 172.7 ps at u_pi.delay[0]$_DFF_P_/SE
    aqm_slice: setup slack at SS 8636.9 ps, hold slack at FF 41.1 ps
    aqm_top:   4008 endpoints, worst slew 93.9 ps at rebuffer2749/A
    aqm_top:   setup slack at SS 7806.9 ps, hold slack at FF 72.7 ps

The kit's slew limit is 320 ps, so the worst ``scan_en`` slew keeps 147 ps in hand.

Project checks on the final databases
-------------------------------------

Short excerpts of each script's output in the run's log::

    scan: chain 0: 1535 clocks compared, 0 mismatches, marker bit after 747 clocks
    scan: chain 32: 2105 clocks compared, 0 mismatches, marker bit after 1032 clocks
    scan: chain 35: 2314 clocks compared, 0 mismatches, marker bit after 823 clocks
    scan: PASS (2 levels)
    reset: 26 control outputs over 401 cycles, 0 unknown samples
    reset: 4 control outputs over 401 cycles, 0 unknown samples
    reset: PASS (2 levels)
    flat: pass setup ss worst slack 7.1 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.9 ps, total negative 0.0 ps
    flat: pass insertion 465.8 ps at u_pool.g_class[7].term[2]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 65.9 ps, from 399.9 ps at u_mgmt_if.u_inbound.read_gray[1]$_DFF_P_/CLK, at most 100 ps
    flat: PASS
    floorplan: FAIL starting utilization 52.54% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8619.2 um2), target 54% within 0.5 points
    audit: PASS (aqm_slice: 47 trunk nets on M5-M6, 283 reserved M6 tracks, 6166 padded instances)
    audit: PASS (aqm_top: 186 trunk nets on M6-M7, 2051 reserved M7 tracks, 6364 padded instances)
    slvt: pass design aqm_top, 127967 cells: LVT 40223, RVT 79006, SLVT 8738 (6.8%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

Every chain of both levels shifted its marker through with no mismatch: four chains of 747 flops in
the slice, three of 1,032 and one of 823 at the top. The reset simulation found no unknown control
output after reset at either level.

Not run or not met
------------------

- The slice's starting utilization is 52.54% against 54%, because the outline is held at its
  RTL-freeze size and the clock gating removed the enable muxes. It stands in ``signoff/pending``, and
  ``make signoff`` therefore ends with an error from ``check-floorplan``.
- In this run the slice's utilization miss stopped ``check-floorplan`` before the top's channels; the
  Makefile was then changed to run both, and the top's channels pass on the same floorplan
  (widest die-edge channel 2.08 um, spine and channels unchanged).
- Sign-off's DRC samples windows (36 of 104 in the slice, 181 of 901 at the top). No run has checked
  every window.
- This run wrote its figures with ``--record``, so it could not apply the release bars, which compare
  with the record. They were applied afterwards on this run's build (``release_01``).
