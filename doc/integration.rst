Integration notes
=================

``aqm_top`` is a hard block of 511.872 x 161.26 um that serves the eight egress pipes of the switch. Pipe i connects to the slice ``u_slice<i>`` through the ``p<i>_`` ports on the block edge that faces it. The clocks, resets, management ports and scan ports are on the west edge at the spine. This page gives what the block needs from the chip and its neighbours, and what you receive at hand-off. The behaviour at every port is specified in *Interface and registers*.

The figures on this page are those of release 2.0. They come from the build of commit ``3e90802``, whose layouts are those of run ``release_09``, and from the views that ``make handoff`` wrote on that build.

Pins
----

Every signal pin is on the south, north or west edge. The east edge has none, and the supply pins are on M9 over the whole block (see Power).

.. list-table::
   :header-rows: 1
   :widths: 10 12 54 12 12

   * - Edge
     - Layer
     - Ports
     - In
     - Out
   * - South
     - M5
     - ``p0_`` to ``p3_``, pipes 0 to 3 from west to east
     - 392
     - 108
   * - North
     - M5
     - ``p4_`` to ``p7_``, pipes 4 to 7 from west to east
     - 392
     - 108
   * - West
     - M4 (79), M6 (66)
     - ``core_clk``, ``mgmt_clk``, ``core_rst_n``, ``mgmt_rst_n``, ``mgmt_in_*``, ``mgmt_out_*``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 75
     - 70
   * - Total
     -
     -
     - 859
     - 286

Each pipe has 98 input pins (``enq_valid``, ``enq_data[47:0]``, ``deq_valid``, ``deq_data[47:0]``) and 27 output pins (``enq_ready``, ``deq_ready``, ``vrd_valid``, ``vrd_data[23:0]``). They sit on the block edge directly over the slice pins that they feed, and pipes i and i + 4 use the same span across, one on each edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pipes
     - Enqueue and verdict pins, x (um)
     - Dequeue pins, x (um)
   * - 0 and 4
     - 2.892 to 61.356
     - 63.468 to 121.836
   * - 1 and 5
     - 131.916 to 190.380
     - 192.492 to 250.860
   * - 2 and 6
     - 260.940 to 319.404
     - 321.516 to 379.884
   * - 3 and 7
     - 389.772 to 448.236
     - 450.348 to 508.716

The west pins lie between y = 74.70 and 86.56 um, within the height of the spine. ``core_clk`` is on M6 at y = 80.59 um, on the track through the middle of the clock trunk's row, and ``mgmt_clk`` is on M6 at y = 79.31 um. The edge is kept free of other pins for 0.5 um on either side of each clock pin, so that the trunk can leave both pins on M6 and M7 with its double spacing.

Port timing
-----------

Each budget is the part of the cycle that the logic and wires outside the block may use. Every budget counts from the clock edge as it reaches the block's registers, taken at their mean clock arrival (see Clocks). For an input it runs from that edge to the block pin. For an output it runs from the block pin to the neighbour's register. Every minimum is 0 ps, which means that the block meets hold with no delay outside it.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Ports
     - Clock
     - Direction
     - Outside the block (max)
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
   * - ``scan_en``, ``scan_in[34:0]``
     - core
     - in
     - 500 ps
   * - ``scan_out[34:0]``
     - core
     - out
     - 500 ps
   * - ``scan_in[35]``
     - mgmt
     - in
     - 2.0 ns
   * - ``scan_out[35]``
     - mgmt
     - out
     - 2.0 ns

At the 909 ps core period the budgets leave the block 459 ps for the descriptor inputs and the ready outputs, and 509 ps for the verdict outputs. The budgets are the same in both modes. In the functional mode the scan ports also get ten core cycles (9.09 ns) as a multicycle, within the 10 ns shift period, because they carry data only while ``scan_en`` is high. ``core_rst_n`` and ``mgmt_rst_n`` have no budget, because they are asynchronous. Inside the block each runs straight to its synchronizer, on a wire held to one functional core period (909 ps).

Every pipe port passes through a port buffer in the top straight to its slice, and all eight pipes have the same timing.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - the slices and the spine logic
   * - ``mgmt_clk``
     - 4.0 ns
     - asynchronous to ``core_clk``, feeds only the management logic at the west end through a separate small tree
   * - both, in the shift mode
     - 10 ns
     - while ``scan_en`` is high

Inside the block every path between the two clocks is held to one functional core period (909 ps), with no hold check.

The hand-off Liberty of the top carries the insertion of both trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. The table gives those values for a rising edge at 0 ps input transition, and the registers' mean clock arrival, which the session that wrote each view printed. All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``core_clk`` mean
     - ``mgmt_clk`` min
     - ``mgmt_clk`` max
     - ``mgmt_clk`` mean
   * - SS, 0.63 V, 100 C
     - 351.6
     - 443.3
     - 395.0
     - 134.0
     - 172.1
     - 152.2
   * - TT, 0.70 V, 25 C
     - 263.1
     - 325.4
     - 297.1
     - 100.3
     - 125.1
     - 111.3
   * - FF, 0.77 V, 0 C
     - 213.1
     - 271.3
     - 242.3
     - 80.5
     - 100.4
     - 88.1

The port budgets count from the mean arrival, and the traffic-manager blocks and the management host balance their trees to it. Their registers on these ports must see each edge one mean arrival after it reaches the block's clock pin, which is 395.0 ps for ``core_clk`` at SS. Drive the block's pin that much ahead of the neighbours' registers in the chip tree, or carry the difference into the chip timing, because the budgets above assume balanced edges.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Inside the block each reset is synchronized to its own clock and passed to the other domain by a request and acknowledge. Once the acknowledge is back, the management reset is held for four more management cycles and the core reset for eight more core cycles, and each then ends when its pin is high. Keep both clocks running through a reset of either domain, because each domain waits for the other's acknowledge.

Hold ``core_rst_n`` low for at least 3 core cycles and ``mgmt_rst_n`` for at least 3 management cycles. At power-up assert both together, and space resets that are meant to act alone as *Interface and registers*, Resets, states. A core reset that falls too close to a management reset joins it into a power-up, which clears ``MALFORMED`` and sets the epoch to 0 instead of inverting it, and two core resets too close together act as one and invert the epoch once. A slice enters reset between 3 and 10 core cycles after ``core_rst_n`` falls at the pin, so descriptors may still be accepted and verdicts returned in those cycles. The table gives what you then see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Ports
     - Core reset alone
     - Management reset alone
   * - ``p<i>_enq_ready``, ``p<i>_deq_ready``
     - low through the reset and the 128-cycle clear that follows it
     - unchanged
   * - ``p<i>_vrd_valid``
     - low, but for the verdict due in the cycle in which the slice enters reset, which is still sent (*Interface and registers*, Enqueue)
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

The two state machines of the reset controller, ``core_state`` and ``mgmt_state`` in ``aqm_reset_ctrl``, have no reset. From any start they settle through their handshake while both clocks run. In a four-state simulation of the netlist that starts them unknown, no reset and no case default resolves them, so they stay unknown, and with them every ready, valid and data output of the top. Such a simulation must set each of them to a legal code at time 0. The RTL resolves an unknown state through the case default.

Reset epoch
~~~~~~~~~~~

The block stamps a one-bit epoch into every verdict (``vrd_data[22]``) and compares the epoch of every dequeue descriptor (``deq_data[44]``) with the current one. Every core reset alone inverts it, and a power-up sets it to 0. A dequeue with the other epoch belongs to a packet enqueued before the last core reset, so it changes no record and is counted in ``DEQ_STALE``.

Because the epoch is one bit, it tells apart only the current epoch and the one before it. The traffic manager must keep two rules for the records to stay sound:

- Dequeue or discard every packet whose verdict was returned before a core reset, and finish before you pull ``core_rst_n`` low for the next core reset. A packet that stays buffered across two core resets carries the current epoch again, and its dequeue is applied to the cleared records of a queue that never admitted it.
- Start empty after a power-up. The epoch is then set to 0 and not inverted, so a packet from before the power-up may look current.

Traffic manager
---------------

``p<i>_enq_ready`` and ``p<i>_deq_ready`` are equal and follow a fixed pattern. They are low through a core reset and the clear that follows it, and then high in every cycle except one in ten, which is kept for the PI sweep. Nothing else lowers them, so each port takes exactly 900 descriptors in 1,000 cycles when you offer them. At 1.1 GHz that is 990 million descriptors a second, which covers the 893 million minimum frames a second of a 600 Gb/s pipe.

A verdict comes exactly four cycles after its descriptor was accepted, with ``vrd_valid`` high for that one cycle. The verdict port has no ready, so the traffic manager must take every verdict in the cycle it is valid.

Packets whose ECN field has bit 0 set (ECT(1) and CE, the L4S identifier) have a verdict rule of their own. Such a packet that meets congestion is marked while p_eff is below 0xFFFF, whatever the MARK_LIMIT of its class, and dropped only at p_eff = 0xFFFF (*Interface and registers*, Enqueue step 4). Release 2.0 has this rule in its RTL, as release 1.2 had it by a metal-only change. Release 1.1 drops such a packet above MARK_LIMIT, as it does an ECT(0) packet.

Queue q of a pipe is numbered port x 8 + class, which makes its class q[2:0]. The block serves queues 0 to 511 (``QUEUES``). A higher queue number is dropped and counted as an error.

The traffic manager must store two fields of each verdict with the packet and return them in the packet's dequeue descriptor.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - From the verdict
     - Into the dequeue descriptor
     - Use
   * - ``vrd_data[21:2]``
     - ``deq_data[43:24]``
     - enqueue timestamp, time[23:4] in units of 16 cycles, for the sojourn
   * - ``vrd_data[22]``
     - ``deq_data[44]``
     - reset epoch (see Reset epoch)

The sojourn is taken modulo 2^20 units of 16 cycles and saturates at 0xFFFF units (about 0.95 ms at 1.1 GHz, 1.05 ms at 1.0 GHz). A packet that stays buffered longer than 2^20 units (about 15.3 ms at 1.1 GHz) gets a wrong sojourn.

Software
--------

After power-up and after every core reset, every core register is at its default, and software must program the block before traffic is offered.

- Write each slice its own non-zero ``LFSR_SEED``, one slice at a time (targets 0 to 7, not 15). Every slice resets to the same seed, and slices that keep it draw the same random sequence. Write the seeds while no enqueue descriptors are offered, so the traffic manager should hold ``enq_valid`` low until software has finished.
- Program the class registers of every slice (``ALPHA``, ``BETA``, ``TARGET``, ``P_MAX``, ``MARK_LIMIT``, ``AVG_SHIFT``) and the pool thresholds and terms in the top.
- Time counts core cycles, so every figure given in cycles follows the clock. ``PI_PERIOD`` resets to 8,000 cycles, which is the 8 us sweep at 1.0 GHz. At 1.1 GHz write 8,800 for the same 8 us, and scale every target that you give in cycles by 1.1, a ``TARGET`` of 0x0080 (2,048 cycles, 2.05 us at 1.0 GHz) becoming 0x008D for about the same time. A sweep of 512 queues takes 5,120 cycles, and at most 5,280 while captures are waiting. A shorter period makes ticks fall inside a sweep, where they are counted in ``SWEEP_OVERRUNS`` and ignored, so keep the period above 5,300 cycles.
- Read a queue's records with one read of 7 words from word 0, or with a read of word 7, which also clears the dropped count, followed by a read of words 1 to 6. Word 0 or 7 captures a consistent snapshot, and words 1 to 6 read it.
- Take the data of a response only after its status word reads 0x00. Status 0x02 means that a core reset cut or dropped the request, and after it every register is at its default again.

After a management reset alone the requests in flight are dropped without a response. A write among them may or may not have taken effect, so send those requests again.

Scan
----

The block has 36 scan chains. ``scan_en`` high shifts every chain by one bit a clock, with both clocks at 10 ns. In the functional mode ``scan_en`` must be low. Each chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops in each chain
   * - 4i to 4i + 3
     - slice i (``u_slice<i>``), its chains 0 to 3
     - ``core_clk``
     - 716
   * - 32 and 33
     - top
     - ``core_clk``
     - 966
   * - 34
     - top
     - ``core_clk``
     - 965
   * - 35
     - top
     - ``mgmt_clk``
     - 823

The longest chain takes 966 shift cycles, 9.66 us at the shift rate. The spare flops of both levels join no chain. The scan flops are ASAP7's SDFH cells, whose output is QN, so every flop inverts the bit it passes on. A chain of 965 or 823 flops (chains 34 and 35) therefore gives out the complement of what went in, and a chain of 716 or 966 flops gives it out as it went in. You must allow for that in every shift pattern.

Power
-----

The supply pins are the top's M9 straps, 1.6 um wide and running the full height of the block. The hand-off LEF gives them as one pin ``VDD`` (``USE POWER``) and one pin ``VSS`` (``USE GROUND``), each a set of strap rectangles.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Pin
     - Straps
     - Strap centres, x (um)
     - Span, y (um)
   * - ``VDD``
     - 25
     - 12.216, then every 20 um to 492.216
     - 0.261 to 160.929
   * - ``VSS``
     - 26
     - 2.216, then every 20 um to 502.216
     - 0.261 to 160.929

The static drop analysis assumes one bump of each rail every 40 um, with a 16 um pad over every second M9 strap of its rail. Each bump feeds its strap at nine points 2 um apart under the pad, and not along the whole strap. The chip must place its bumps as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - 12.216, then every 40 um to 492.216
     - 20.63, 60.63, 100.63, 140.63
     - 52
     - 468
   * - ``VSS``
     - 22.216, then every 40 um to 502.216
     - 40.63, 80.63, 120.63
     - 39
     - 351

The VSS row at 80.63 um lies on the middle of the block's height, in the spine, and the VDD rows sit half a bump pitch off, so the pads stay apart. The 819 feed points stand in the ``[power]`` table of the top's sign-off configuration, generated by ``scripts/bump_sources.py`` from this bump plan, and ``make check-bumps`` fails when they differ from it. If the chip places its bumps otherwise, change the plan in that script, rewrite the points with ``--write``, and run the drop analysis again, because the drop figures hold only for the plan they were computed with.

The static drop is held to 3% per rail in all. A slice takes 0.6% of it inside its grid, and the top takes 2.4% from the bumps to the slice pins. The drop in the chip's package and bumps is outside that budget. The sign-off of release 2.0 (run ``release_09``) measured VDD 0.22% in a slice and 0.70% at the top, and VSS 0.25% and 0.84%, so 0.92% and 1.09% in all. The drop was computed at the power of the sign-off workload at TT with the core clock at 1.1 GHz, 31.82 mW in each slice and 260.20 mW for the whole block.

Routing over the block
----------------------

The block uses M1 to M7 for signals and M8 and M9 for power. Chip routing may use only the reserved tracks, which the block keeps free of metal of any kind.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Layer
     - Reserved
     - Tracks
     - Direction
   * - M7
     - one track in four over the whole block, from x = 0.208 um on a 0.064 um pitch
     - 1,999
     - vertical
   * - M6
     - one track in four over each of the eight slices
     - 283 a slice, 2,264 in all
     - horizontal

Note that the M6 tracks are kept free only over the slices, and not across the channels and the spine.

The hand-off LEF of each level leaves these tracks open in its obstructions. The slice's abstract that the flow writes for building the top keeps them closed, to keep the top's router off them. Take both LEFs from the hand-off folder, and never the slice's LEF from its build folder. The reserved-track reports of the hand-off check every reserved track against the LEF with 0.048 um of clearance.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Report
     - Tracks open
     - Result
   * - ``aqm_top``
     - 1,999 of 1,999 M7 tracks, and 283 of 283 M6 tracks over each of ``u_slice0`` to ``u_slice7``
     - PASS
   * - ``aqm_slice``
     - 283 of 283 M6 tracks
     - PASS

Manufacturability audit
-----------------------

The hand-off audits both routed databases against the project's manufacturability rules, and a failed audit stops the hand-off. Both pass.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Level
     - Clock trunk
     - Reserved tracks
     - Padding
   * - ``aqm_top``
     - 108 trunk nets of ``core_clk`` and ``mgmt_clk``, 2,769.7 um, every piece on M6 or M7 or at a pin, and every net with the tree's double-spacing rule (64 nm on M6 and M7, twice the layers' own)
     - no signal shape on the 1,999 reserved M7 tracks
     - a free site on both sides of all 5,829 pin-dense instances
   * - ``aqm_slice``
     - 39 trunk nets of ``core_clk``, 1,332.2 um, every piece on M5 or M6 or at a pin
     - no signal shape on the 283 reserved M6 tracks
     - a free site on both sides of all 6,139 pin-dense instances

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, in the folders ``aqm_top`` and ``aqm_slice``, from the routed slice and the routed top. ``MANIFEST.txt`` beside the two folders lists every file with the stage that made it and its SHA-256, and the target fails if either folder holds a file that the list does not name. It also fails when the manufacturability audit of either level fails, and when the slice's abstract, written again with the reserved tracks closed, differs from the one that the top was built with. None of the views is committed, since they are built. The target builds no view other than these.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - View
     - ``aqm_top``
     - ``aqm_slice``
     - Content
   * - GDS
     - ``aqm_top.gds``, with the slices merged
     - ``aqm_slice.gds``
     - layout
   * - LEF
     - ``aqm_top.lef``
     - ``aqm_slice.lef``
     - outline, signal and supply pins, and obstructions with the reserved tracks left open
   * - Liberty
     - ``aqm_top_ss.lib``, ``aqm_top_tt.lib``, ``aqm_top_ff.lib``
     - ``aqm_slice_ss.lib``, ``aqm_slice_tt.lib``, ``aqm_slice_ff.lib``
     - port timing and clock insertion in the functional mode with ``scan_en`` low, one corner a file. The slice's views are timed with sign-off's parasitics, the ones that the top's sign-off read, and make every boundary check and clock-to-output arc 1 ps worse than the layout gives. Each view of the top is timed with the slice's view of the same corner
   * - Netlist
     - ``aqm_top.v``
     - ``aqm_slice.v``
     - Verilog with the scan chains stitched
   * - SPEF
     - ``aqm_top_ss.spef``, ``aqm_top_tt.spef``, ``aqm_top_ff.spef``
     - ``aqm_slice_ss.spef``, ``aqm_slice_tt.spef``, ``aqm_slice_ff.spef``
     - parasitics from the kit's one set of extraction rules, one corner a file
   * - SDC
     - ``aqm_top_func.sdc``, ``aqm_top_shift.sdc``
     - ``aqm_slice_func.sdc``, ``aqm_slice_shift.sdc``
     - clocks, port budgets and exceptions of each mode, written as plain SDC from the committed constraints on the routed layout
   * - Reserved tracks
     - ``aqm_top_reserved_tracks.rpt``
     - ``aqm_slice_reserved_tracks.rpt``
     - the check of the reserved tracks in the LEF
   * - Audit
     - ``aqm_top_route_audit.rpt``
     - ``aqm_slice_route_audit.rpt``
     - the manufacturability audit of the routed database

The committed constraints place the port budgets at the registers' mean clock arrival with a procedure of the sign-off installation. The hand-off SDC files are those constraints resolved on the routed layout and written as plain SDC, so each budget names its reference register clock pin (``-reference_pin``) and any timer can read them.

Both levels carry spare cell groups for later metal-only changes (*Design plan*, Spare cells). Each slice has 13 groups (286 cells). Five of them surround the registers whose next state the enqueue verdict decides, three surround the registers that feed the verdict's comparator, and one each sits at the dequeue pipeline, the class occupancy, the PI datapath, the register block and the west arrival channel. The top has eight groups (176 cells) along the spine. Release 2.0 is a new base layout and uses none of them.
