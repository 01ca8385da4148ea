slice_signoff_02: the slice signed off
======================================

Stage reached: two whole sign-off runs of ``aqm_slice`` on its final layout of 124.3 x 72.6 um (run
``slice_route_04``, ``build/slice/final.def`` and ``final.gds``), the first with ``--record``.

The first run passed every check but ``record``::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row aqm_slice:record: remove the row
    SIGNOFF FAIL aqm_slice (not signed off): 28 passed; failed: record

It wrote the slice's figures to ``runs/signoff.csv``, so the row that waited for them had nothing left
under it. With the row removed, the second run gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup slack, worst mode and corner
     - +56.4 ps
     - 0
   * - Hold slack, worst mode and corner
     - +7.3 ps
     - 0
   * - Power in the workload's traffic window
     - 32.4 mW
     -
   * - Static IR drop
     - VDD 0.20%, VSS 0.33%
     - 0.6%
   * - Cells after synthesis
     - 12,193
     - 72,000 (1.5 times 48,000)
   * - Die and core
     - 9,024.6 and 8,619.2 um2
     -
   * - Enqueues and dequeues per 1,000 cycles
     - 900 and 900
     - 900

Not checked here: the drop inside the slice when the top feeds it (the top's ``ir`` is open), and the
DRC markers that the top's run finds inside the slices' metal in windows that this run does not sample
(see ``signoff/pending``). ASAP7 has no antenna rules.
