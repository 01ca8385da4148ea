equiv_slice_01: equivalence of the stitched slice
=================================================

Stage reached: equivalence of ``aqm_slice`` after scan swap, global placement and stitching, with
``scan_en`` held at 0.

The first job compared the RTL's reference with the stitched netlist directly, from a reset of three
cycles. On one RTL version it passed in 72 s. On the next it ran out of its budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1234 s;
    no-proof no relation between the registers was found

Allowing registers without a reset to power up freely after it (``unset_registers: chosen_after_reset``)
did not change that (1,254 s). A register-by-register job fails at once, since the reference has unnamed
registers that no flop of the netlist pairs with.

Diagnosis
---------

The same reference against the synthesized netlist proved equal in 35 s, and the synthesized netlist
against the stitched one, register by register, in 2 s. So the search fails only where both distances are
bridged in one job, not on a fault of the flow.

Fix
---

``make equiv-slice`` runs the two steps: the reference against the netlist that the floorplan read, then
that netlist against the stitched one. The second step needs ``control_rule: off`` because every scan input
is a new reader of a flop output.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - RTL against stitched netlist
     - INCONCLUSIVE
     - 1,254 s (budget)
   * - RTL against synthesized netlist
     - EQUIVALENT
     - 35 s
   * - synthesized against stitched netlist
     - EQUIVALENT
     - 2 s

Unchecked: the detailed-placement netlist, whose repair rebuilds logic cones, and the top.
