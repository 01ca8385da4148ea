drc_draws_03: DRC window draws until the slice's layout is covered
==================================================================

Sign-off's DRC runs its deck on a sample of 10 um windows, 36 of the slice's 104 and 177 of the top's
884, and a seed draws others. Earlier records could only bound how much of each die the draws had
seen, because sign-off reports how many windows a draw checks and not which. Each draw does keep the
clip of every window that it checks (``drc/windowN.gds``, beside the deck's report and log), and
``scripts/drc_windows.py`` now places each clip on the die's window grid from the vias it holds. It
counts a clip only where the deck's report and finished log stand beside it, and fails on a clip that
fits no single window or repeats one within a draw. It judges no marker. The grid, the die split evenly into 13 x 8 windows at the slice and 52 x 17 at the
top, and the clips' margin of 0.6 um were read off the clips themselves, since sign-off's help gives
neither. Every clip of every draw fitted one window, and no draw repeated a window, which a wrong grid
would have broken.

The draws ran on the GDS of ``release_05`` (commit ``4d1e51b``), with the same command that ``make
drc-draws`` runs (``signoff run signoff/aqm_LEVEL.toml --only drc --seed N -j J --out ...``): the slice
with seeds 1 to 16 at -j 3, one after another, and the top with seeds 1 to 17 at -j 4, three or four
side by side. The draws ran from 12:20 to 16:10.

Verdicts
--------

Every draw passed, with no judged marker and the GDS held to the database::

    PASS  drc          3 of 3 items passed, 490 s
            note: the deck ran on 36 of the die's 104 windows; --seed draws others
            note: 20737 markers lie in 11 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Level
     - Draws, with the sign-off run's own
     - Judged markers
     - Stock markers in each draw
     - Time of a draw
   * - ``aqm_slice``
     - 17 (seeds 1 to 16)
     - 0
     - 19,577 to 22,433 in 10 or 11 rules
     - 420 to 544 s at -j 3
   * - ``aqm_top``
     - 18 (seeds 1 to 17)
     - 0
     - 111,337 to 116,869 in 12 rules
     - 2,278 to 2,694 s at -j 4

Seed 1 at the top gave the 114,277 stock markers of ``drc_draws_02``, so a seed draws the same windows
on the same layout.

Coverage
--------

``make drc-coverage`` counted the windows of both dies and mapped the top's windows into each of the
eight slice copies, the four mirrored ones included::

    drc windows: die 120.96 x 72.63 um in 13 x 8 windows
    drc windows: 88 of 104 windows checked by at least one run
    drc windows: die 511.872 x 161.26 um in 52 x 17 windows
    drc windows: 763 of 884 windows checked by at least one run
    drc windows: aqm_slice (8 placed in build/top/final.def): 8785.3 of 8785.3 um2 checked at one level or the other (100.00%)

No slice window was left with an unchecked part. The count took 15 minutes.

The draws favour windows with many cells. The 16 slice windows that no draw reached lie along the
west and east edges and in the south-west corner, over and beside the macros, and hold at most 17
placed logic cells each, 12 of them none, against 130 in the average window. A uniform draw of 36
windows in 104 would have missed a given window in all 17 draws with a chance of 0.07%. At the top,
the spine and the die edges were drawn in nearly every draw, and windows over the slices' interiors
least.

The slice's own draws and the top's draws over the eight copies have between them checked every part
of the slice's layout, its macro columns included. A slice shape outside the slice's own draws was
checked in a copy at the top, with the top's wiring over it.

What this does not show
-----------------------

121 of the top's 884 windows have not been drawn. They lie over the slices, away from the spine, where the
top adds its M7 wiring, its M8 and M9 grid and the vias down to the slices' supply pins. The top's
die is not shown to be free of judged markers in those windows.
