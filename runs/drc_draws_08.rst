drc_draws_08: further DRC window draws over release 2.0's top
=============================================================

This run went on drawing the windows of release 2.0's top die that no draw had reached, on the layouts that
``drc_draws_07`` rebuilt from a clean checkout of commit ``3e90802`` (final DEFs byte for byte the head's
release 2.0 DEFs: slice ``c7fab102...``, top ``936a0bd6...``, sha256). Every draw ran the command that
``make drc-draws`` runs (``signoff run signoff/aqm_top.toml --only drc --seed N -j J --out
build/draws/top_sN``) in that checkout, from 00:32 to 05:24 UTC, at -j 6 two at a time and then at -j 5
three at a time, on a machine that the derivative's sign-off run and a CI run shared for part of the time.

Seeds
-----

Seeds were chosen from the probes of ``drc_draws_07`` (seeds 2000 to 2023: a draw at -j 1 stopped when its
deck's first window run began, its clips placed on the window grid by ``place_window`` of
``scripts/drc_windows.py``), greedily by the unchecked windows each probe held. Twelve top seeds were drawn
whole: 2001, 2005, 2006, 2007, 2008, 2014, 2017, 2018, 2019, 2021, 2022 and 2023. Eight more seeds, 2024 to
2031, were probed for the next draws.

Verdicts and coverage
---------------------

Every draw passed, with no judged marker. Each ran the deck on 177 of the die's 884 windows and took 1,958 to
3,312 s; each found 111,417 to 124,520 markers in 12 or 13 rules that stock blocks break too, which are not
judged. ``make drc-coverage`` in that checkout stops, because its folder holds no sign-off run of the slice
(``no window clips in build/signoff/aqm_slice/drc``), so the count was made with the script that it calls,
over the 16 slice draws of ``drc_draws_07`` and the 14 top draws of both runs::

    drc windows: die 120.96 x 72.63 um in 13 x 8 windows
    drc windows: 104 of 104 windows checked by at least one run
    drc windows: die 511.872 x 161.26 um in 52 x 17 windows
    drc windows: 758 of 884 windows checked by at least one run
    drc windows: aqm_slice (8 placed in build/top/final.def): 8785.3 of 8785.3 um2 checked at one level or the other (100.00%)

Of the 310 windows that ``drc_draws_06`` had left undrawn, 259 are now drawn and 51 are not.

What is still unchecked
-----------------------

126 of the top's 884 windows are not checked by any draw on this machine; ``drc_draws_06`` drew some of
them on the old machine, whose folders are gone. The probes hold 108 of the 126: greedily, seeds 2026, 2029,
2020, 2025, 2013, 2000, 2027, 2016, 2015, 2012, 2002, 2009, 2024, 2030, 2010, 2011, 2028 and 2031 reach
them, and the other 18 need more probes. A top draw takes about 6 core-hours (about 35 minutes at -j 6 on
an idle machine, 52 to 55 minutes at -j 5 three at a time), so the remaining draws did not fit in this run.
No judged marker was found, so no flow change was made and release 2.0's record needs no note.
