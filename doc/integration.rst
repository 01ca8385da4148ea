Integration notes
=================

``aqm_top`` is a hard block of about 568 x 180 um that serves the eight egress pipes of the switch. Each pipe connects to its own slice through the ``p<i>_`` ports on the block edge that faces it, pipes 0 to 3 on the south edge and 4 to 7 on the north edge. The clocks, resets, management ports and scan ports are on the west edge around the middle. This page gives what the block needs from the chip and its neighbours, and what you receive at hand-off. The behaviour at every port is specified in *Interface and registers*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz
     - The block's own tree reaches every flop and macro within 600 ps of the block pin, with at most 100 ps of skew across both levels. The plan expects about 557 ps.
   * - ``mgmt_clk``
     - 250 MHz
     - Asynchronous to ``core_clk``. It feeds only the management logic at the west end.
   * - both, in scan shift
     - 100 MHz
     - Both clocks run at 10 ns while ``scan_en`` is high.

The traffic-manager blocks next to this one balance their own trees to the same 600 ps, so the port registers on both sides see the same edge. The hand-off Liberty gives the block's actual insertion. Where it is below 600 ps, add the difference in the chip tree ahead of the block pin, or carry it into the chip timing, because the descriptor and verdict budgets below assume balanced edges.

Port timing
-----------

Each budget is the part of the cycle that the logic and wires outside the block may use. For an input it runs from the clock edge to the block pin. For an output it runs from the block pin to the neighbour's register.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Ports
     - Clock
     - Direction
     - Outside the block
   * - ``p<i>_enq_valid``, ``p<i>_enq_data``, ``p<i>_deq_valid``, ``p<i>_deq_data``
     - core
     - in
     - 450 ps
   * - ``p<i>_enq_ready``, ``p<i>_deq_ready``
     - core
     - out
     - 450 ps
   * - ``p<i>_vrd_valid``, ``p<i>_vrd_data``
     - core
     - out
     - 400 ps
   * - ``mgmt_in_valid``, ``mgmt_in_data``, ``mgmt_out_ready``
     - mgmt
     - in
     - 2.0 ns
   * - ``mgmt_in_ready``, ``mgmt_out_valid``, ``mgmt_out_data``
     - mgmt
     - out
     - 2.0 ns

Every pipe port passes through a port buffer in the top straight to its slice, so all eight pipes have the same timing.

Traffic manager
---------------

Descriptors and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

``p<i>_enq_ready`` and ``p<i>_deq_ready`` are equal and follow a fixed pattern. They are low through a core reset and the 128-cycle clear that follows it, and then high in every cycle except one in ten, which is kept for the PI sweep. Nothing else lowers them, so each port takes exactly 900 descriptors in 1,000 cycles when you offer them, which covers the 893 million minimum frames a second of a 600 Gb/s pipe.

A verdict comes exactly four cycles after its descriptor was accepted, with ``vrd_valid`` high for that one cycle. The verdict port has no ready, so the traffic manager must take every verdict in the cycle it is valid.

Queue q of a pipe is numbered port x 8 + class, so its class is q[2:0]. The block serves queues 0 to 511 (``QUEUES``). A higher queue number is dropped and counted as an error.

Fields to carry
~~~~~~~~~~~~~~~

The traffic manager must store two fields of each verdict with the packet and return them in the packet's dequeue descriptor.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - From the verdict
     - Into the dequeue descriptor
     - Use
   * - ``vrd_data[21:2]``
     - ``deq_data[43:24]``
     - enqueue timestamp, time[23:4] in 16 ns units, for the sojourn
   * - ``vrd_data[22]``
     - ``deq_data[44]``
     - reset epoch, which marks dequeues of packets enqueued before a core reset

The sojourn is taken modulo 2^20 of 16 ns units and saturates at 0xFFFF units (about 1.05 ms). A packet that stays buffered longer than 2^20 units (about 16.8 ms) gets a wrong sojourn. The epoch is one bit, so a packet that stays buffered across two core resets carries the current epoch again and is counted. Drop or drain such packets after a core reset.

Software
--------

After power-up and after every core reset, every core register is at its default, and software must program the block before traffic is offered.

- Write each slice its own non-zero ``LFSR_SEED``, one slice at a time (targets 0 to 7, not 15). Every slice resets to the same seed, and slices that keep it draw the same random sequence. Write the seeds while no enqueue descriptors are offered, so the traffic manager should hold ``enq_valid`` low until software has finished.
- Program the class registers of every slice (``ALPHA``, ``BETA``, ``TARGET``, ``P_MAX``, ``MARK_LIMIT``, ``AVG_SHIFT``) and the pool thresholds and terms in the top.
- Leave ``PI_PERIOD`` at 8,000 cycles (8 us) unless there is a reason to change it. A sweep of 512 queues takes 5,120 cycles, and at most 5,280 while captures are waiting. A shorter period makes ticks fall inside a sweep, where they are counted in ``SWEEP_OVERRUNS`` and ignored, so keep the period above 5,300 cycles.
- Read a queue's records with one read of 7 words from word 0, or with a read of word 7, which also clears the dropped count, followed by a read of words 1 to 6. Word 0 or 7 captures a consistent snapshot, and words 1 to 6 read it.
- Take the data of a response only after its status word reads 0x00. Status 0x02 means that a core reset cut or dropped the request, and after it every register is at its default again.

After a management reset alone the requests in flight are dropped without a response. A write among them may or may not have taken effect, so send those requests again.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Hold ``core_rst_n`` low for at least 3 core cycles and ``mgmt_rst_n`` for at least 3 management cycles, with the clocks running, because both are synchronized and every flop resets synchronously. At power-up assert both together. Each can also be asserted alone, and the table gives what you then see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Ports
     - Core reset alone
     - Management reset alone
   * - ``p<i>_enq_ready``, ``p<i>_deq_ready``
     - low through the reset and the 128-cycle clear
     - unchanged
   * - ``p<i>_vrd_valid``
     - low, and verdicts owed for descriptors accepted before the reset are never sent
     - unchanged
   * - ``p<i>_deq_data`` epoch
     - dequeues of packets enqueued before the reset are accepted, ignored and counted in ``DEQ_STALE``
     - unchanged
   * - ``mgmt_in_ready``
     - high only to take the rest of a request that the reset cut, and new requests wait until the reset ends
     - low while the management logic is in reset
   * - ``mgmt_out``
     - every request received in full and not yet answered gets a header and status 0x02, in order, and a response cut in mid-stream is completed with zero words and status 0x02
     - responses not yet sent are dropped
   * - State
     - core registers at their defaults, records cleared, time restarted at 0, epoch inverted
     - configuration registers, records and traffic unchanged

Scan
----

``scan_en`` high shifts every chain by one bit a clock, with both clocks at 100 MHz. In functional mode ``scan_en`` must be low. The flops are SDFH scan flops with an inverted output, so a chain may invert its data. Each chain holds at most 2,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 4i to 4i + 3
     - slice i (``u_slice<i>``), chains 0 to 3, core domain
   * - 32 to 34
     - top, core domain
   * - 35
     - top, management domain

Power
-----

The block's grid ends in wide M8 and M9 straps. The chip must place one bump of each rail every 40 um over the block, with 16 um pads over the M9 straps, because the static drop analysis feeds the grid only under those pads. The 3% static drop per rail is split into 2.4% from the bumps to the slice pins and 0.6% inside each slice. The drop in the chip's package and bumps is outside that budget.

The block draws about 250 mW, for about 2.5 W/mm2. That figure is an estimate, because it counts each SRAM macro at the 2 mW that the requirements assume and the macro's power model is typical only.

Routing over the block
----------------------

The block uses M1 to M7 for signals and M8 and M9 for power. Chip routing may use these tracks, which the block keeps free of metal of any kind:

- one M6 track in four over the eight slice areas,
- one M7 track in four over the whole block.

The hand-off LEF leaves these tracks out of its obstructions. Note that the M6 tracks are kept free only over the slices, and not across the channels and the spine.

Hand-off views
--------------

``make`` builds the hand-off views from a clean checkout into ``build/``: ``make final-slice views-slice`` for the slice and ``make final-top`` for the top. The status column says which exist so far. None is committed, since they are built.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - View
     - Levels
     - Content
     - Status
   * - GDS
     - ``aqm_top`` with the slices merged, and ``aqm_slice``
     - layout
     - built for both levels
   * - LEF
     - ``aqm_top``, ``aqm_slice``
     - outline, pins, supply pins, and obstructions with the reserved tracks left open
     - built for the slice; the top's is not built yet
   * - Liberty
     - ``aqm_top``, ``aqm_slice``, one file per corner (SS at 0.63 V and 100 C, and FF)
     - port timing and clock insertion
     - built for the slice at SS, TT and FF, one corner a session; the top's is not built yet
   * - Netlist
     - ``aqm_top``, ``aqm_slice``
     - Verilog with the scan chains stitched
     - built for both levels (``final.v``)
   * - SPEF
     - ``aqm_top``, ``aqm_slice``, per corner
     - parasitics
     - built for the slice at SS, TT and FF and for the top at SS and FF; the corners carry the same values, because the kit has one set of extraction rules
   * - SDC
     - one file per mode (``func`` and ``shift``)
     - clocks, port budgets and exceptions
     - committed in ``constraints/``
   * - Audit results
     - ``aqm_top``, ``aqm_slice``
     - the manufacturability audit of each routed database
     - run on both routed databases, clean
