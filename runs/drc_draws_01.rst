drc_draws_01: further DRC window draws on the release layouts
=============================================================

Sign-off's DRC runs the deck on a sample of 10 um windows: 36 of the slice's 104 and 181 of the top's
901. Without a seed every run draws the same windows (``make_signoff_02`` and ``release_02`` found the same 21,497 stock markers in the slice), so the DRC result covers only that sample. To
check more of each die, the DRC check alone was run again with other draws (``signoff run ... --only drc
--seed N``, each with its own output folder) on the GDS that run ``release_02`` built from commit
``a01eac4``. The slice took seeds 1 to 10 at -j 3 to -j 7, and the top seeds 1 and 2 at -j 14.

Every draw passed, with no judged marker. A typical verdict::

    PASS  drc          3 of 3 items passed, 1607 s
            note: the deck ran on 181 of the die's 901 windows; --seed draws others
            note: 117914 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Level
     - Draws, with the run's own
     - Windows checked in each
     - Judged markers
     - Stock markers in each draw
   * - ``aqm_slice``
     - 11 (seeds 1 to 10)
     - 36 of 104
     - 0
     - 19,627 to 22,538 in 11 or 12 rules
   * - ``aqm_top``
     - 3 (seeds 1 and 2)
     - 181 of 901
     - 0
     - 117,335 to 119,415 in 13 rules

Each draw also held the GDS to the database: no wire, via, pin or cell differs.

What this does not show
-----------------------

Sign-off reports how many windows a draw checks, not which ones, and draws can overlap. The slice's 11
draws made 396 window checks on a die of 104 windows, and the top's 3 made 543 on 901, but the number of
distinct windows that were checked is not known. No run has therefore shown that every window of either
die is free of judged markers.
