slice_place_01: first slice placement
=====================================

Stage reached: detailed placement of ``aqm_slice`` (9,203 logic cells, 2,988 flops, 20 clock gates and 10
macros in the netlist of the final run), with the target check.

The first run met timing at placement with 45 ps to spare, but the target check failed on two counts::

    check: FAIL pins core_clk (1 on the top edge between 49% and 51%, misplaced: core_clk)
    check: FAIL chain count (2 stitched, 4 planned)

Diagnosis
---------

``place_pin`` takes the pin's centre, so the clock pin drawn at the die edge stood half outside the die.
The chain count was a fault of the check: repair had put buffers on two scan inputs and inside one chain,
and the check followed only direct connections.

Fix
---

The clock pin is drawn inside the edge on the M5 track nearest the centre, and the check follows chains
and scan outputs through buffers and inverters. With the RTL as it stood at the end of the session the
slice placed as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_place_01
     - slice_place_02
   * - WNS at SS (ps)
     - +45
     - +35
   * - TNS (ps)
     - 0
     - 0
   * - die (um)
     - 105.2 x 83.4
     - 108.1 x 83.4
   * - utilization
     - 58.5%
     - 58.5%
   * - SLVT share
     - 8.1%
     - 5.9%
   * - global placement overflow
     - 0.099
     - 0.100

The worst path runs from the dequeue pipeline's stage-4 queue register through the class occupancy adder
(``u_deq.d4_queue`` to ``u_occupancy.g_class[4].bytes``), a chain of full adders. The accumulate paths
into the SRAM write data keep over 300 ps, since the write data is registered.

Unchecked: routing, clock tree, hold with a real tree, and IR drop. Padding holds on all 7,109 pin-dense
instances.
