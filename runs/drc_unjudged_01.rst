drc_unjudged_01: DRC markers that sign-off does not judge in release 1.1
=========================================================================

Sign-off's DRC check runs the kit's deck of 258 rules on a sample of 10 um windows of each level's GDS.
Some of those rules are stock rules, which the kit's own stock blocks break as well. Sign-off
counts and lists the markers of stock rules but does not judge them, so only a marker of another rule can
fail the check. This record gives the stock markers by rule for the layouts of release 1.1, read from the
DRC outputs of ``slice_signoff_09`` and ``top_signoff_10`` in run ``release_05`` (commit ``4d1e51b``,
whose code is that of ``8f269bd``). No tool was run for it. At the top, ``release_04`` gave the same
112,014 markers in 12 rules on the same layout.

Reports
-------

Each level's ``drc`` check passed, with these items and notes::

    aqm_slice  deck   ran 258 rules; markers in build/signoff/aqm_slice/drc/violations.txt
               note:  the deck ran on 36 of the die's 104 windows; --seed draws others
               note:  21280 markers lie in 11 rules that stock blocks break too, and are not judged
    aqm_top    deck   ran 258 rules; markers in build/signoff/aqm_top/drc/violations.txt
               note:  the deck ran on 177 of the die's 884 windows; --seed draws others
               note:  112014 markers lie in 12 rules that stock blocks break too, and are not judged

The check's figures are ``drc_violations`` 0 at both levels and ``drc_stock_markers`` 21,280 at the
slice and 112,014 at the top. The table counts the lines of each level's ``violations.txt`` by rule,
and each column adds up to that level's ``drc_stock_markers``.

Markers by rule
---------------

.. list-table::
   :header-rows: 1

   * - Rule
     - ``aqm_slice``
     - ``aqm_top``
   * - GATE.S.1
     - 88
     - 869
   * - LIG.LISD.S.7
     - 630
     - 2,172
   * - LIG.S.4-5
     - 1,662
     - 7,259
   * - M1.S.2
     - 1,656
     - 7,271
   * - M4.S.3
     - 23
     - 60
   * - M4.S.4
     - 9
     - 42
   * - M4.S.5
     - 533
     - 2,935
   * - M5.S.5
     - 120
     - 624
   * - V0.S.1
     - 209
     - 718
   * - V2.M3.AUX.2
     - 12,498
     - 44,595
   * - V5.M6.AUX.2
     - 3,852
     - 18,232
   * - V7.M8.AUX.2
     - 0
     - 27,237
   * - Total
     - 21,280 in 11 rules
     - 112,014 in 12 rules

The counts cover only the windows that sign-off drew, 36 of 104 at the slice and 177 of 884 at the top,
and the top's windows over the slices include the slices' own layout. V7.M8.AUX.2 appears at the top
alone, because the slice's layout ends at M6 and the top adds M7 to M9.

Antenna
-------

Antenna is not judged at either level. The ``antenna`` check of both reports has no item and the note
"the kit has no antenna rules", and both verdicts list it as not applicable. The kit's technology LEF
(``asap7_tech_1x_201209.lef``) gives no antenna ratio for any routing or cut layer, and its cell and
SRAM LEFs give no gate or diffusion area for any pin. Neither sign-off nor the router has a limit to
check against, and the router's antenna reports for the slice are empty. The DRC deck holds no antenna
rule either, so no wire of either level has been checked for antenna charge.

Not checked
-----------

The deck has not run on either die whole, and the further draws of ``drc_draws_03`` and ``drc_draws_04``
are not counted by rule here. The deck's own report of each window clip (``windowN.lyrdb``) holds more
markers than ``violations.txt`` lists, 28,894 at the slice and 164,252 at the top, in more categories.
This record takes sign-off's listing and figures as they are and does not compare the clips' reports
with them marker by marker.
