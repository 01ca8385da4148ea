slice_drc_01: M4 markers inside the slice's macro supply vias
============================================================

Stage reached: power grid of ``aqm_slice`` drawn again and routed to GDS, then the slice's and the top's
whole sign-off runs on the new GDS in two clean ``make signoff`` runs (``make_signoff_01`` and
``make_signoff_02``).

The top's whole run of top_signoff_02 found 5,351 markers of rule M4.W.3 ("M4 vertical width may not be an
even integer multiple of its minimum width") and 112 of M4.S.2 in its sampled windows, every one of them
inside a slice's metal. The slice's own run had passed, because it checks only a sample of its 10 um
windows and none of them held a marker.

Cause
-----

The macro grid joins each SRAM's M4 supply rails to the M5 straps. pdngen drew each via with an M4 pad as
high as the rail, 96 nm, which is four times the 24 nm minimum width, and the deck rejects any M4 edge of
an even multiple of it up to 480 nm. The macro has no layout, so in the GDS each pad stands alone, and
every pad broke the rule. Where a strap only grazes a rail end, pdngen used the kit's three-cut via
``VIA45_1_3_58_58`` instead, whose M4 pad is 186 x 96 nm and breaks the same rule.

Via definitions on the supply nets, from the routed DEF (M4 pad in nm):

.. list-table::
   :header-rows: 1

   * - Via
     - Before
     - After
   * - ``via4_5_216_96_*`` over the macro rails
     - two cut rows, ``ENCLOSURE 0 7 0 0``, pad 216 x 96, 2,640 placed
     - one cut row, ``ENCLOSURE 0 24 0 0``, pad 216 x 72, 2,640 placed
   * - ``VIA45_1_3_58_58`` at rail ends
     - pad 186 x 96, 88 placed
     - none placed
   * - ``via4_5_216_32_1_1_250_58`` in the core grid stacks
     - pad 216 x 24, 7,222 placed
     - unchanged
   * - ``VIA45`` in the core grid stacks
     - pad 46 x 24, 127 placed
     - unchanged

Fix
---

``flow/pdn_slice.tcl`` now trims, after pdngen, every via definition whose M4 pad is an even multiple of
24 nm high: the generated via loses 12 nm of enclosure on each side, which gives one cut row and a 72 nm
pad inside the 96 nm rail. The fixed three-cut vias that graze a rail end are removed. Each rail keeps
its vias under the straps that cross it fully, and the power grid check of the stage finds every shape
of both nets connected.

Results
-------

In the first clean ``make signoff`` (``make_signoff_01``) the top's run found no M4.W.3 marker in its
181 windows. It still found 102 markers of M4.S.2, every one at x = 98.856 um in its slice: the east
end of the pads under the strap at x = 98.748 um, 38 nm from the router's wires onto the M4 pins of
``u_dep0`` and ``u_dep1``, which sit on that side. The deck wants 40 nm. Those were the 112 M4.S.2
markers of ``top_signoff_02`` too.

The grid script now also removes the macro vias whose pad ends within 100 nm of a macro's side (88 in
the slice), and both nets stay connected. The result of the top's DRC on that GDS is in
``make_signoff_02``:

    PASS  drc          3 of 3 items passed, 2189 s
            note: the deck ran on 181 of the die's 901 windows; --seed draws others
            note: 119415 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Rule, markers in the top's sampled windows
     - ``top_signoff_02``
     - ``make_signoff_01``
     - ``make_signoff_02``
   * - M4.W.3
     - 5351
     - 0
     - 0
   * - M4.S.2
     - 112
     - 102
     - 0

The slice's own run samples 36 of its 104 windows, and the top's 181 of its 901. No run has checked
every window of the die. A run of the flow's deck over the whole slice GDS, outside sign-off, was
started and stopped unfinished after an hour, so it is not counted here.
