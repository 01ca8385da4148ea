drc_draws_06: DRC window draws over release 2.0's layouts
=========================================================

Release 2.0 replaces both layouts of release 1.2, so the draws of earlier records no longer count. This run
drew sign-off's DRC windows again on release 2.0's layouts, built at commit ``5a0c405``, until every window
of the slice's die had been checked, and drew as much of the top's die as the time allowed. The release run ``release_09`` (commit ``3e90802``, which changes no build input of ``5a0c405``) built
the same final DEFs byte for byte, and GDS files equal to these in every record but their time stamps. The GDS files
were:

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - sha256
   * - ``aqm_slice``
     - ``build/slice/final.gds``
     - ``bec3ccad73c1fdb37c7a2db16f8ac6e9472486738f059e4bb97c4b25f55ceef4``
   * - ``aqm_top``
     - ``build/top/final.gds``
     - ``8f832fa7a4d400a8f76b50505f99d81d82fcf2f0dbf1eed56f0be4db7325c717``

Every draw ran the command that ``make drc-draws`` runs (``signoff run signoff/aqm_LEVEL.toml --only drc
--seed N -j J --out build/draws2/LEVEL_sN``), each into a folder of its own under ``build/draws2``.
No top draw reported a missing input. The draws ran from 06:36 to 08:43 UTC, sized for 12 cores of a
machine that other sign-off runs shared.

Choice of seeds
---------------

The seeds were found by probing, as in ``drc_draws_04``. For each probed seed a ``--only drc`` run was
started at -j 1 in a folder of its own under ``build/draws2/probes``. It was stopped, with every process
that it had started, as soon as the deck's first window run began, since by then every clip of the draw
(``drc/windowN.gds``) has been written. The clips were placed on the window grid with ``place_window`` of
``scripts/drc_windows.py`` and then deleted. A slice probe took about 30 s and a top probe about 190 s.
Stopped probes checked nothing and are counted nowhere below. Their logs stay in ``build/draws2/probes``,
and the windows of every probe are in ``build/draws2/probes/windows.json``.

At the slice, 324 seeds between 1 and 711 were probed. Most of the die is drawn in nearly every probe. The
20 windows that the fewest probes held, 1 to 13 probes each, all lie in column 0 or 12 (the west and east
edges) or in the south row, where the slice has few or no signal wires. Column 12 row 0 and column 12 row
3 were each held by one probe only, and the probe of column 12 row 3 (seed 709) was among the last. The
rare windows set the size of the cover, so the draws were started in four groups while probing went on:

- seed 30, the only probe then holding two of the rarest windows, and seed 78, the only one holding column
  0 row 2;
- seeds 44, 105, 122 and 175, each then the only probe holding one window;
- seeds 547 and 570, then 2, 100, 152 and 572, then 610, 62, 113 and 586, each group taken
  from a smallest set of probes covering the windows that the draws already started did not, found by an
  exhaustive search over the 244, 266 and 291 probes finished at the time;
- seed 709, the only probe holding column 12 row 3.

The third of these groups was the whole of its smallest set, so after it only column 12 row 3, which no
probe had held yet, was missing. No search was made for a smaller cover over all 324 probes, because the
draws could not wait for probing to end.

At the top, 28 seeds were probed (1000 to 1021 and 1061 to 1066). Seed 1000 was started whole before any
probe had finished. Each later seed was the probe that added the most windows to the draws already
started, among the probes finished when it was picked: 1001, 1003, 1013, 1019, 1061 and 1064, in that
order. Because a top draw takes about half an hour at -j 4, only seven top draws fitted in the time.

The windows that each finished draw checked are exactly those that its probe had written, clip for clip,
at both levels.

Verdicts
--------

Every draw passed, with no judged marker and the GDS held to the database. The slice's draw of seed 30
and the top's draw of seed 1064 read::

    PASS  drc          3 of 3 items passed, 858 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 36 of the die's 104 windows; --seed draws others
            note: 19302 markers lie in 12 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL aqm_slice (not signed off): 1 passed; not run: lock, design, bench, ...

    PASS  drc          3 of 3 items passed, 873 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 116003 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL aqm_top (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds drawn
     - Judged markers
     - Stock markers in each draw
     - Time of a draw
   * - ``aqm_slice``
     - 30, 78, 44, 105, 122, 175, 547, 570, 2, 100, 152, 572, 610, 62, 113, 586 and 709 (17)
     - 0
     - 18,421 to 21,688 in 10 to 12 rules
     - 727 to 919 s at -j 1, up to six draws side by side; 425 s at -j 2 (seed 709)
   * - ``aqm_top``
     - 1000, 1001, 1003, 1013, 1019, 1061 and 1064 (7)
     - 0
     - 112,653 to 119,532 in 12 or 13 rules
     - 1,735 to 2,134 s at -j 4, up to three draws side by side; 873 s at -j 8 (seed 1064)

The machine was shared with other sign-off runs during the draws, so the times are longer than those of
``drc_draws_04`` for the same work.

Coverage
--------

``make drc-coverage`` counts the folders in ``build/draws``, so the count was made with the script that it
calls, over every finished draw folder of both levels, the slice's first::

    python3 scripts/drc_windows.py --list --within aqm_slice=build/top/final.def \
        build/draws2/slice_s30/drc build/draws2/slice_s78/drc ... build/draws2/slice_s709/drc \
        build/draws2/top_s1000/drc build/draws2/top_s1001/drc ... build/draws2/top_s1064/drc

with the folders in the order of the table above. It ended with status 0 after 3.5 minutes, and every
clip of every draw fitted one window::

    drc windows: build/draws2/slice_s30/drc: 36 windows of the 120.96 x 72.63 um die, 36 not in an earlier folder, lowest share 1.00
    drc windows: build/draws2/slice_s78/drc: 36 windows of the 120.96 x 72.63 um die, 17 not in an earlier folder, lowest share 1.00
    ...
    drc windows: build/draws2/slice_s709/drc: 36 windows of the 120.96 x 72.63 um die, 1 not in an earlier folder, lowest share 1.00
    drc windows: build/draws2/top_s1000/drc: 177 windows of the 511.872 x 161.26 um die, 177 not in an earlier folder, lowest share 0.99
    drc windows: build/draws2/top_s1001/drc: 177 windows of the 511.872 x 161.26 um die, 98 not in an earlier folder, lowest share 1.00
    ...
    drc windows: build/draws2/top_s1064/drc: 177 windows of the 511.872 x 161.26 um die, 41 not in an earlier folder, lowest share 1.00
    drc windows: die 120.96 x 72.63 um in 13 x 8 windows
    drc windows: 104 of 104 windows checked by at least one run
    drc windows: die 511.872 x 161.26 um in 52 x 17 windows
    drc windows: 574 of 884 windows checked by at least one run
    drc windows: aqm_slice (8 placed in build/top/final.def): 8785.3 of 8785.3 um2 checked at one level or the other (100.00%)

The new windows of the top's draws were 177, 98, 83, 69, 56, 50 and 41, in the order in which they were
started. Every window of the slice's die has been checked in the slice's own draws, with no judged marker.

What is still unchecked
-----------------------

310 of the top's 884 windows have not been drawn. They lie in every column of the die and in every row but
row 8, the spine. 224 of them lie wholly over a slice copy and the other 86 partly, so every window of the
spine row and every window off the slices has been checked. ``--list`` names each of them, and by row they are::

    row 16, 13 windows: columns 2, 11, 14, 22 to 23, 25, 30, 33, 37, 40 to 42, 48
    row 15, 22 windows: columns 1, 11 to 14, 17, 22 to 23, 26 to 30, 37 to 38, 40, 42, 44 to 45, 47 to 48, 51
    row 14, 20 windows: columns 2 to 3, 5, 8 to 9, 12 to 13, 16 to 17, 21, 24, 31, 35 to 37, 39, 43 to 45, 51
    row 13, 26 windows: columns 0 to 2, 5 to 8, 11 to 12, 14 to 16, 19, 24 to 25, 27, 31, 33, 36, 39, 42, 44, 46, 48 to 50
    row 12, 27 windows: columns 0, 2 to 6, 8 to 11, 13, 16, 19, 21 to 25, 29, 32, 35, 37 to 39, 49 to 51
    row 11, 20 windows: columns 0 to 2, 4, 7, 9 to 10, 15, 20 to 22, 24 to 25, 34, 36, 39 to 41, 44, 51
    row 10, 21 windows: columns 0, 6, 9, 11, 13, 19 to 20, 28 to 29, 31, 34 to 36, 38 to 39, 41 to 42, 45, 48 to 49, 51
    row  9,  6 windows: columns 1, 40 to 41, 45, 47, 49
    row  7,  8 windows: columns 2, 24, 44, 47 to 51
    row  6, 18 windows: columns 1 to 2, 4 to 5, 9, 12 to 13, 15 to 16, 19, 25, 30, 33, 37, 41, 43, 45, 49
    row  5, 25 windows: columns 0, 3 to 4, 6 to 8, 10, 12 to 16, 18, 23 to 24, 29, 31, 34, 39 to 40, 43, 45 to 46, 49 to 50
    row  4, 22 windows: columns 1, 3, 5, 9 to 10, 12, 15 to 16, 18, 20 to 22, 25, 28, 31 to 32, 35, 37, 39, 42 to 43, 45
    row  3, 27 windows: columns 0, 3, 5, 7, 9 to 11, 15 to 18, 20 to 21, 24, 28 to 29, 33, 35, 37 to 41, 43 to 45, 51
    row  2, 26 windows: columns 1 to 3, 6 to 9, 11 to 12, 16, 18 to 19, 21, 23, 25, 30, 32 to 33, 37, 40 to 42, 45 to 46, 49, 51
    row  1, 17 windows: columns 3, 6, 11, 17 to 18, 25, 27, 29, 31 to 32, 37 to 38, 40, 43, 45, 48, 50
    row  0, 12 windows: columns 1 to 3, 9, 14, 16, 22, 24, 40 to 41, 48 to 49

In these windows the top's own M7 wiring, its M8 and M9 grid and its vias down to the slices' supply pins
have not been checked, and the top's die is not shown to be free of judged markers there. The slices' own
layout under them is checked in the slice's draws. The 28 top probes together hold 842 of the 884 windows,
and the best of them would add 38 more, so reaching the rest takes many more draws chosen from far more
probes, as the 16 draws of ``drc_draws_04`` did for release 1.1.

What this does not show
-----------------------

The deck sees each window with only the shapes within 0.6 um of it, so a rule that reaches farther is not
judged in full. No draw has run the deck on either die whole, since sign-off runs it on windows only. The
draws do not judge the stock rules, whose markers are counted above, nor antenna, for which the kit gives
no rules.
