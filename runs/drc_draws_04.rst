drc_draws_04: DRC window draws over the rest of the top
=======================================================

After ``drc_draws_03``, 121 of the top's 884 windows of 10 um had not been drawn. They lie over the
slices, away from the spine, and hold few of the top's own signal wires, which sign-off's draw
favours, so a draw takes about 12 of them and a seed picked at random adds only a few new ones.

Choice of seeds
---------------

Sign-off writes the clip of every window that a draw will check (``drc/windowN.gds``) within a few
minutes of its start, before the deck runs on any of them. For each of the seeds 2000 to 2095, a
``--only drc`` run was started in a folder of its own, stopped once its clips were written, and its
clips were placed on the window grid with the placing code of ``scripts/drc_windows.py``. These
stopped runs checked nothing and are not counted anywhere below. Seed 1000, whose draw was run
whole from the start, and 15 of the probed seeds together reach all 121 windows, and those 16 draws
were run to the end. The seeds were picked one at a time, each adding the most missing windows, and
once five draws were under way a randomized search of the probed seeds chose the other eleven. No
exhaustive search for a smaller set was made.

For each of the 15 probed seeds, the windows that the finished draw checked are exactly those that its
stopped start had written, clip for clip.

The draws ran on the GDS of ``release_05`` (commit ``4d1e51b``), with the command that ``make drc-draws``
runs: seeds 1000, 2002, 2009, 2017, 2018, 2026, 2032, 2044, 2054, 2055, 2057, 2062, 2064, 2069, 2070
and 2082, from 16:42 to 20:45.

Verdicts
--------

Every draw passed, with no judged marker and the GDS held to the database::

    PASS  drc          3 of 3 items passed, 2690 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 116940 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Judged markers
     - Stock markers in each draw
     - Time of a draw
   * - ``aqm_top``
     - 16
     - 0
     - 109,408 to 119,919 in 12 rules
     - 2,504 to 3,417 s, at -j 4 (seeds 1000, 2002 and 2044) or -j 3, up to five draws side by side

Coverage
--------

``make drc-coverage`` counted the windows of both dies over every sign-off run and draw in
``build/draws``, those of ``drc_draws_03`` included::

    drc windows: build/draws/top_s1000/drc: 177 windows of the 511.872 x 161.26 um die, 59 not in an earlier folder, lowest share 0.99
    drc windows: build/draws/top_s2002/drc: 177 windows of the 511.872 x 161.26 um die, 19 not in an earlier folder, lowest share 1.00
    ...
    drc windows: build/draws/top_s2082/drc: 177 windows of the 511.872 x 161.26 um die, 8 not in an earlier folder, lowest share 1.00
    drc windows: die 120.96 x 72.63 um in 13 x 8 windows
    drc windows: 88 of 104 windows checked by at least one run
    drc windows: die 511.872 x 161.26 um in 52 x 17 windows
    drc windows: 884 of 884 windows checked by at least one run
    drc windows: aqm_slice (8 placed in build/top/final.def): 8785.3 of 8785.3 um2 checked at one level or the other (100.00%)

Every clip of every draw fitted one window, and the count ended with status 0 after 14 minutes. The
new-window counts above follow the folders in the order of their names, which mixes the draws of both
records, so they do not split the 121 windows that were missing among the new draws. Every window of
the top's die has now been checked by at least one draw, with no judged marker in any of them, and
with it the top's M7 wiring, its M8 and M9 grid and the vias down to the slices' supply pins over
every slice.

What this does not show
-----------------------

The deck sees each window with the shapes within 0.6 um of it, so a rule that reaches farther is not
judged in full. No draw has checked the top's whole die in one deck run, since sign-off runs the deck on
windows only. The slice's windows are as in ``drc_draws_03``: 88 of its own 104, and the rest of its layout in the top's copies.
