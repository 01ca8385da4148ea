drc_draws_07: DRC window draws over release 2.0's layouts, on a new machine
===========================================================================

This run set out to draw the 310 windows of the top's die that ``drc_draws_06`` had left undrawn on release
2.0's layouts, so that every window of both dies would be checked. The build machine had been replaced since
``drc_draws_06``, and with it the draw folders of that run, so ``make drc-coverage`` had nothing of them to
count. The layouts were rebuilt from a clean checkout of commit ``3e90802`` (release 2.0). Their final DEFs
are byte for byte those that the head builds for release 2.0 (slice ``c7fab102...``, top ``936a0bd6...``,
sha256), and the head's netlists are proved equal to release 2.0's RTL (``make equiv-release``).

Every draw ran the command that ``make drc-draws`` runs (``signoff run signoff/aqm_LEVEL.toml --only drc
--seed N -j J --out build/draws/LEVEL_sN``) in that checkout, from 19:20 to 23:50 UTC, on a machine that
the derivative's flow and sign-off runs shared.

Choice of seeds
---------------

Seeds were chosen by probing, as in ``drc_draws_06``: a draw at -j 1 was stopped as soon as its deck's first
window run began, and the clips it had written were placed on the window grid with ``place_window`` of
``scripts/drc_windows.py``. The probes of 55 slice seeds (1 to 40, and the 15 of ``drc_draws_06`` not among
them) showed that a seed draws the same windows as in ``drc_draws_06``. A smallest set of 16 probed seeds
covering all 104 windows was then drawn: 2, 12, 27, 30, 44, 62, 78, 100, 122, 152, 175, 547, 570, 572, 610
and 709. At the top, 24 seeds were probed (2000 to 2023). The two whose clips held the most of the 310
windows, 2003 and 2004, were drawn whole. Draws of 2001 and 2017 were started and stopped before they
ended, to leave the machine to the derivative's sign-off runs. They check nothing and are counted nowhere.

Verdicts and coverage
---------------------

Every finished draw passed, with no judged marker. A top draw took 5,302 s and 5,632 s at -j 4, and a slice
draw 1,780 s to 2,687 s at -j 1, both with the machine loaded.

::

    PASS  drc          3 of 3 items passed, 5632 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 115712 markers lie in 13 rules that stock blocks break too, and are not judged

The count was made with the script that ``make drc-coverage`` calls, over the 16 slice draws and the two top
draws::

    drc windows: die 120.96 x 72.63 um in 13 x 8 windows
    drc windows: 104 of 104 windows checked by at least one run
    drc windows: die 511.872 x 161.26 um in 52 x 17 windows
    drc windows: 276 of 884 windows checked by at least one run
    drc windows: aqm_slice (8 placed in build/top/final.def): 8785.3 of 8785.3 um2 checked at one level or the other (100.00%)

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds drawn
     - Judged markers
     - Stock markers in each draw
     - Windows checked
   * - ``aqm_slice``
     - 16, listed above
     - 0
     - 18,421 to 21,385 in 12 rules
     - 104 of 104
   * - ``aqm_top``
     - 2003 and 2004
     - 0
     - 107,296 and 115,712 in 13 rules
     - 276 of 884, of which 76 of the 310 that ``drc_draws_06`` left undrawn

What is still unchecked
-----------------------

Of the 310 windows of the top that ``drc_draws_06`` left undrawn, 234 are still undrawn, in every row but
the spine's. On this machine the 574 windows that ``drc_draws_06`` drew were not drawn again, so ``make
drc-coverage`` here shows 276 of the top's 884 windows, and 608 unchecked. ``drc_draws_06`` found no judged
marker in its 574, on layouts with the same DEFs. Reaching the 234 takes about 15 more top draws chosen from
more probes, each about 1.5 hours at -j 4 at this machine's load, which did not fit beside the derivative's
first pass. No judged marker was found, so no flow change was made and release 2.0's record
needs no note.
