drc_draws_05: DRC over every net that the ECO routed again
==========================================================

Stage reached: two further DRC draws of the ECO's slice (``make drc-draws DRAW_CONFIG=aqm_slice_eco
DRAW_SEEDS="1 3" DRAW_CORES=8``, 5 minutes) in the build of run ``eco_signoff_01``, and the coverage of the
rerouted nets (``make drc-eco-coverage``).

``scripts/drc_windows.py --changed`` compares the nets of the base's and the ECO's slice DEF. 40 nets have
other wiring, and their shapes touch 12 of the slice's 104 windows (columns 4 and 5, rows 0 to 5, in the
verdict region). After the sign-off runs alone the script reported::

    drc windows: 40 changed nets touch 12 of the 104 windows of the 120.96 x 72.63 um die, 9 checked in its own runs, 1 only at the top and 2 by no run
    drc windows: FAIL

The two windows left were column 4 row 3 and column 5 row 3. Both draws passed::

    PASS  drc          3 of 3 items passed, 134 s      (seed 1)
    PASS  drc          3 of 3 items passed, 159 s      (seed 3)

and the coverage then read::

    drc windows: 40 changed nets touch 12 of the 104 windows of the 120.96 x 72.63 um die, 12 checked in its own runs, 0 only at the top and 0 by no run
    drc windows: PASS

No judged marker was found in any window of a rerouted net. The stock-rule markers that sign-off counts
and does not judge were 20,564 and 21,421 in the two draws. The deck sees each window with only the shapes
within 0.6 um of it, so a rule that reaches further than that across a window's edge is not covered.

The same two draws on the build of run ``release_07``, whose layouts equal these DEF for DEF, passed again
(129 s and 139 s), and ``make drc-eco-coverage`` there read 12 checked of 12 and PASS.
