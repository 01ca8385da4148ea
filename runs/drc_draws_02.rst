drc_draws_02: further DRC window draws on the release 1.1 layouts
=================================================================

Sign-off's DRC runs the deck on a sample of 10 um windows: 36 of the slice's 104 and, on the narrower
block, 177 of the top's 884. Without a seed every run draws the same windows. To check more of each
die, the DRC check alone was run again with other draws (``signoff run ... --only drc --seed N``, each
with its own output folder) on the GDS of the build that ``slice_signoff_06`` and ``top_signoff_08``
judged. Its final DEFs equal those of ``release_04`` byte for byte, and its GDS files differ from
that run's only in their time stamps. The slice took seeds 1 to 4 at -j 3, one after another, and the
top seed 1 at -j 12.

Every draw passed, with no judged marker::

    PASS  drc          3 of 3 items passed, 1150 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
            note: 114277 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Level
     - Draws, with the run's own
     - Windows checked in each
     - Judged markers
     - Stock markers in each draw
   * - ``aqm_slice``
     - 5 (seeds 1 to 4)
     - 36 of 104
     - 0
     - 19,674 to 21,280 in 11 rules
   * - ``aqm_top``
     - 2 (seed 1)
     - 177 of 884
     - 0
     - 112,014 and 114,277 in 12 rules

Each draw also held the GDS to the database: no wire, via, pin or cell differs.

What this does not show
-----------------------

Sign-off reports how many windows a draw checks, not which ones, and draws can overlap. The slice's
five draws made 180 window checks over its 104 windows, and the top's two made 354 over its 884, so at
most 40% of the top's windows were seen. Neither die is shown to be clean in every window.
