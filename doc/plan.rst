Design plan
===========

Fulnek-AQM tracks the occupancy and sojourn time of every queue in a 4.8 Tb/s switch and gives each enqueued packet a verdict to admit, drop or ECN-mark it. The switch has eight 600 Gb/s egress pipes. Each pipe is served by its own copy of the hardened partition ``aqm_slice``, and the eight copies sit in two rows on either side of a spine that holds the top logic of ``aqm_top``. The design is built on ASAP7 for a 1.1 GHz core clock (909 ps), which also serves the 1.0 GHz part, with 80 SRAM macros. It was first estimated at about 204,000 placed cells (eight slices of 24,000 and 12,000 in the top), and is about half of that as built (see Sizes at first synthesis).

A pipe of 600 Gb/s carries at most 893 million minimum frames a second (84 bytes on the wire). A slice accepts a descriptor in nine cycles of ten and keeps the tenth for the PI sweep, so each of its two descriptor ports takes 990 million a second at 1.1 GHz and 900 million at 1.0 GHz.

What you see at the ports and in the registers is specified in *Interface and registers*, and this plan does not repeat its field layouts. The plan gives the structure behind that behaviour, with the floorplan, the clock and power plans, and the budgets. Figures that rest on the SRAM's typical-only timing and power model are marked as estimates.

Levels and fixed names
----------------------

The locked limits and the sign-off configuration use these names, so keep them in every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Partition
     - ``aqm_slice``, configuration ``signoff/aqm_slice.toml``, design ``designs/aqm_slice.json``
   * - Top level
     - ``aqm_top``, configuration ``signoff/aqm_top.toml``, design ``design.json``
   * - Partition instances
     - ``u_slice0`` to ``u_slice7``, for pipes 0 to 7
   * - Core clock
     - port and SDC clock ``core_clk``, 1.0 ns, at both levels
   * - Management clock
     - port and SDC clock ``mgmt_clk``, 4.0 ns, top only, asynchronous to ``core_clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift with every clock at 10 ns)
   * - Resets
     - ``core_rst_n`` and ``mgmt_rst_n``, active low
   * - Scan
     - ``scan_en``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]`` at each level
   * - SRAM
     - ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port), behind the wrapper ``aqm_sram_128x64``

Slice
-----

Memories
~~~~~~~~

A slice contains ten ``fakeregfile_128x64`` macros. Both port clocks of every macro run on ``core_clk``, each gated by its own port enable in the wrapper. Queue q is kept in bank q[1:0] at row q[9:2]. Its traffic class is q[2:0], because the pipe numbers its queues as port x 8 + class.

.. list-table::
   :header-rows: 1
   :widths: 22 16 40 22

   * - Memory
     - Instances
     - Word (64 bits)
     - Written by
   * - Arrival records
     - ``u_arr0`` to ``u_arr3``
     - admitted bytes 28, admitted packets 20, dropped packets 16
     - enqueue pipeline
   * - Departure and delay records
     - ``u_dep0`` to ``u_dep3``
     - departed bytes 28, departed packets 20, delay average 16
     - dequeue pipeline
   * - Drop probability
     - ``u_dp0``, ``u_dp1``
     - two queues, each with p 16 and last delay 16
     - PI sweep

The drop-probability bank is chosen by q[1] and the half-word by q[0]. The sweep writes one queue's half through the write mask and leaves the neighbour's half as it is.

Byte and packet counts wrap at their width. A 28-bit byte count covers 256 MiB, far more than one pipe's buffer share, so occupancy taken as admitted bytes minus departed bytes modulo 2^28 stays exact. The dropped-packet count saturates instead (see Record readout).

After ``core_rst_n`` the slice clears every row of all ten macros in parallel, which takes 128 cycles. Both descriptor ports keep ``ready`` low until the clear is done.

Slot schedule
~~~~~~~~~~~~~

A counter modulo 10, started by the slice's reset, divides time into nine descriptor slots and one sweep slot (slot 9). In the sweep slot ``enq_ready`` and ``deq_ready`` are low, so each pipeline accepts at most 900 descriptors in 1,000 cycles. The sweep slot carries a PI update, a record capture, or nothing. Which of these takes it is set out under PI sweep.

Enqueue pipeline
~~~~~~~~~~~~~~~~

The enqueue pipeline has four stages after the cycle ``c`` in which a descriptor is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - E1
     - c + 1
     - The descriptor is registered, the queue number is checked against ``QUEUES``, and row q[9:2] of drop-probability bank q[1] is read.
   * - E2
     - c + 2
     - The drop-probability word is registered and the half for q[0] is selected. The LFSR gives its draw, and the pool term T of the class is folded into two bounds on p, draw - T for congestion and the mark limit less T for marking. The arrival record is read from bank q[1:0].
   * - E3
     - c + 3
     - p is compared with the two bounds, which gives exactly the verdict of p_eff = min(p + T, 0xFFFF) against the draw and the mark limit with no adder ahead of the compare, and the verdict code is chosen. The arrival record arrives, is merged with the updates ahead of it, and is registered.
   * - E4
     - c + 4
     - The verdict register drives ``vrd_valid`` and ``vrd_data``. The accumulate stage adds the verdict's deltas to the record and writes it back. The class occupancy gains the length of an admitted or marked packet.

The verdict therefore comes exactly four cycles after acceptance, within the eight that the requirements allow, and verdicts leave in the order of acceptance.

The LFSR is 32 bits and advances 16 steps for every accepted descriptor through a leap-forward network, so that two successive draws share no bit. Each bit of the next state is one XOR tree over the state bits that 16 steps make it depend on, and a constant function works the taps out. Its seed is a slice register, and software must give each slice a seed of its own. A packet that meets congestion is marked instead of dropped when its ECN field is not 0 and p_eff is at or below the mark limit of its class. A queue number at or above ``QUEUES`` gets a drop, changes no record, and is counted as a range error. The LFSR still advances for it.

Dequeue pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - D1
     - c + 1
     - The descriptor is registered with ``tb_time[23:4]`` of cycle c. The queue number and the epoch are checked, and the sojourn s is formed.
   * - D2
     - c + 2
     - The departure record is read from bank q[1:0].
   * - D3
     - c + 3
     - The record arrives, is merged with the updates ahead of it, and is registered.
   * - D4
     - c + 4
     - Bytes, packets and the delay average are accumulated and written back. The class occupancy loses the length.

The sojourn is (now - enqueue timestamp) modulo 2^20 in 16 ns units, saturated to 16 bits. The delay average moves by (s - avg) >> k, with k set per class, rounded away from zero. A 16-bit average has no fraction bits, and without that rounding it stops up to 2^k units short of a steady sample. With it, the average moves at least one unit toward the sample whenever the two differ and reaches it exactly.

A dequeue whose epoch bit differs from the current ``tb_epoch`` belongs to a packet enqueued before the last core reset. It changes no record and no occupancy, and is counted in ``DEQ_STALE``. A queue number at or above ``QUEUES`` is counted as a range error in the same way.

Collision merge and the accumulate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Updates to one queue can arrive in consecutive cycles, and the pipeline never stalls for them. A record is read in E2 and its word is registered in E3. The update's new word is formed by the adders in E4 into the forwarding register ``newest``, and the macro is written from that register in the following cycle. A read returns the word from before any write on the same clock edge, so when an update's word is registered, the three updates accepted one, two and three cycles before it have not yet landed in the macro.

In E3 the update compares its queue number with those three. The update one cycle ahead is compared while its result is still being formed in E4, so only its match is registered, and its result is taken from ``newest`` in the next cycle. The results two and three updates ahead are in ``newest`` and ``older`` during E3 itself, so E3 selects between them and the macro's word, newest match first, and registers the choice as ``merged``. E4 then picks between ``newest`` and ``merged`` and forms the whole update on the word it picked, so every candidate is a complete result and never a delta added to an older word (review finding DR-38). The clear of the dropped count and the clear of an empty queue's average act after that select.

The loop from ``newest`` through the two-way operand select and the 28-bit add (or the delay-average step) back into ``newest`` closes in one cycle, so back-to-back updates to one queue run at full rate. The byte add takes the 14-bit length on the low half and carry-selects the upper 14 bits, since the length never reaches them. The write to the macro comes one cycle after the add. That keeps the adders out of the path to the macro's write pins, whose hold buffers add delay, at the cost of forwarding a third result. The first synthesis had put the dequeue loop straight into the write pins at about 790 ps of logic, which is why the write was moved. The delay average is formed without a subtract ahead of the shift: the sample and the average are split at bit k, so the rounded step comes from their high parts and a carry. The sweep slot and record captures pass through the same merge as pseudo-updates, so they see every descriptor accepted before their slot.

For the 909 ps grade the merge moved from a four-way select in E4 to this form. Computing the whole update on all four candidates side by side and selecting after the adders would have cost 172 um2 of synthesized cells, beyond the outline's room (review finding DR-37). The form above instead removed 43.8 um2 (1,744.7 to 1,700.9 um2, 134 flops fewer) and raised the dequeue merge at placement from +50.9 to +70.9 ps and the enqueue merge from +81.7 to +188.0 ps. Placement slack on these cones moves by up to 30 ps with changes of the netlist that do nothing logically, so each form was compared over three such variants.

Class occupancy
~~~~~~~~~~~~~~~

The slice keeps a 28-bit byte count for each of the 8 classes. An admitted or marked packet adds its length and a dequeue subtracts its length, and both apply when they fall in the same cycle. The enqueue pipeline sends the class already decoded from a register of its own, and each length is zero unless its update is valid, so the adders start from registers. The count saturates at zero, which sets the sticky ``ERROR_FLAGS[0]``, and at 2^28 - 1. The slice presents the count of class ``tb_time[2:0]`` on ``pool_occ_bytes`` in every cycle, so all eight slices present the same class together and no class number needs to travel with it.

PI sweep
~~~~~~~~

The top raises ``tb_tick`` every ``PI_PERIOD`` cycles (8,000 by default, which is 8 us). A tick that finds the sweep idle starts it, and the sweep updates one queue in each sweep slot from queue 0 upward. A tick that comes while a sweep runs is counted in ``SWEEP_OVERRUNS`` and otherwise ignored.

The sweep slot travels both pipelines as a pseudo-update with no delta. It reads the departure record with its delay average d through the dequeue merge, the arrival record through the enqueue merge, and p and d_old from the drop-probability word. When admitted bytes equal departed bytes the queue is empty. Then d is taken as 0, and the pseudo-update clears the stored average in D4. Without this, an empty queue keeps its last delay and its p keeps rising. The sweep then forms p + alpha(d - target) + beta(d - d_old), scaled and clamped to [0, p_max] of the class as *Interface and registers* gives it, and writes p and d into the queue's half-word. Alpha, beta, target, p_max, the mark limit and k are registers for each class.

The new p is written a fixed L = 8 cycles after the sweep slot. For a sweep slot in cycle s the work is spread as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work for the sweep slot
   * - s
     - The slot is taken, and no descriptor is accepted.
   * - s + 1
     - E1 and D1. The drop-probability word (p and d_old) is read.
   * - s + 2
     - E2 and D2. The word is registered and the arrival and departure records are read.
   * - s + 3
     - E3 and D3. Both records are merged and registered.
   * - s + 4
     - E4 and D4. The empty test chooses d, an empty queue's average is cleared, and the differences d - target and d - d_old are registered.
   * - s + 5
     - The products with alpha and beta are registered.
   * - s + 6
     - The sum is scaled and registered.
   * - s + 7
     - p + delta is formed and registered with its sign and its bits above 16, and p_max, sampled in s + 6, is carried beside it.
   * - s + 8
     - The sum is clamped to [0, p_max] on its way to the write port, and the drop-probability word is written at the edge that ends the cycle.

A descriptor accepted in cycle c reads its drop-probability word at the edge that ends c + 1. The descriptor accepted in cycle s + 7 reads on the same edge as the write and still gets the old p, and the one accepted in s + 8 reads one edge later and gets the new p. So the new p holds from acceptance cycle s + 8 on, which is the L that the specification and the reference model use.

Captures during a sweep
~~~~~~~~~~~~~~~~~~~~~~~

A record capture (see Record readout) takes the next sweep slot while the sweep is idle. While a sweep runs, a waiting capture takes the slot that follows every 31 sweep slots given to the sweep, and the sweep resumes in the slot after. Without that rule a short ``PI_PERIOD`` starts each sweep as soon as the last one ends, no sweep slot is ever idle, and configuration responses, which come back in order, stop for good.

The rule lengthens a sweep by at most one slot in 32. A sweep of 512 queues takes at most 512 + 16 = 528 sweep slots (5,280 cycles), and one of 768 at most 768 + 24 = 792 (7,920 cycles). The first sweep slot comes at most 10 cycles after the tick, so a sweep of 768 queues ends by 7,930 cycles after its tick and writes its last p 8 cycles later, before the next tick at the default period.

Record readout
~~~~~~~~~~~~~~

A read of word 0 or word 7 of a queue captures both of its records and its drop-probability half-word into a holding register of 160 bits. The capture is a pseudo-update in a sweep slot, so the merge makes it exact. Word 7 also clears the dropped-packet count in the same step. Reads of words 1 to 6 return the holding register at once without a slot, so you read a consistent snapshot with word 0 (or 7) followed by words 1 to 6. Captures wait until the clear after reset has finished.

The dropped-packet count saturates at 0xFFFF. At line-rate drops a 16-bit count would wrap in 73 us (65,536 drops at 893 million a second), while a full readout of 768 queues through the management port takes about 232 us (29 periods of 8,000 cycles of 1 ns). Only about 27 captures fit in such a period: the 24 slots inside the sweep and about one in three of the 8 sweep slots after it, since the top runs one access at a time (*Interface and registers*, Records).

Register access
~~~~~~~~~~~~~~~

The top reaches the slice registers over the ``cfg_`` interface, with at most one access outstanding to each slice. Every access is answered with four bytes on ``cfg_rsp_data``, least significant first. Register reads and writes finish within 16 cycles, and captures wait for their sweep slot.

Top
---

The top holds the units that the eight slices share, along the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Domain
     - Function
   * - ``aqm_mgmt_if``
     - mgmt
     - Management ports, packet framing, the status word of every response, and a 16-entry asynchronous FIFO in each direction with Gray-coded pointers through ``aqm_sync``.
   * - ``aqm_cfg_engine``
     - core
     - Request decoding, slice and top register access, counter readout and response assembly.
   * - ``aqm_time_base``
     - core
     - The 24-bit time in cycles, the PI tick from ``PI_PERIOD``, and the broadcast of time, tick and epoch.
   * - ``aqm_pool``
     - core
     - Per-class sums of the eight slices' occupancy, the comparison with the class and pool thresholds, and the pool term broadcast.
   * - ``aqm_reset_ctrl``
     - both
     - Reset synchronizers, stretching, the request and acknowledge handshake between the domains, and the epoch bit.

Configuration path
~~~~~~~~~~~~~~~~~~

``aqm_mgmt_if`` counts the words of each inbound packet from its header, so packet boundaries are known in the management domain even while the core is in reset. Complete requests cross to ``aqm_cfg_engine``, which turns each word of a slice request into one ``cfg_`` access and sends back the header and any read data. The management side appends the status word to every response. It also keeps the header of every request received in full and not yet answered, so that after a core reset it can answer each of them, in order, with a header and status 0x02. A response cut by a core reset is completed with zero words and ends with status 0x02, so the host never takes filler for data.

Pool and time base
~~~~~~~~~~~~~~~~~~

``aqm_pool`` adds the eight occupancy words of the current class in a pipelined tree and compares the sum with the class threshold. The total over the classes is formed on the way, as the class sums of one round of classes 0 to 7 pass, and compared with the pool threshold at the start of the next round, so no adder starts at the gated class-sum registers. The selected class term is registered together with its class number and broadcast with it, so a term always leaves with the class it was selected for (review finding DR-36). The class term lags occupancy by about 20 cycles and the pool's total term by about 34, within the 64 that the specification allows. ``aqm_time_base`` counts time from 0 after each core reset and raises the tick. The tick's compare is registered a cycle early from the next count and the next ``PI_PERIOD``, a write in flight included, so it starts at ungated registers and ticks in exactly the cycles of a compare made in place (review finding DR-40). Time, tick, epoch, pool term and the slices' reset reach every slice through the same number of register stages, so every slice sees the same time in the same cycle.

Resets and the epoch
~~~~~~~~~~~~~~~~~~~~

Each reset is synchronized to its own clock and passed to the other domain by request and acknowledge. Once the acknowledge is back, the management reset is held for four more management cycles and the core reset for eight more core cycles. With the handshake, each reset lasts at least four management cycles in all. When either domain enters reset, the inbound FIFO is closed and both FIFO pointers are frozen before either side clears, and the pointers are cleared only after both sides have acknowledged. Release runs in the reverse order. During a core reset ``mgmt_in_ready`` opens only to take the tail of a packet that the reset cut, which is discarded.

The epoch bit is held in ``aqm_reset_ctrl`` and must survive a core reset. It is cleared at a power-up, when the two stretched resets overlap in the core domain (``power_up``), and inverted by every core reset alone. How close the pins must fall to count as one power-up is in *Interface and registers*, Resets. The slices stamp it into each verdict and compare it with each dequeue, so a dequeue of a packet enqueued before a core reset cannot make an empty queue look non-empty and drive its p toward p_max.

Spine
-----

The spine is 12 um high and runs the full width of the block between the two rows. ``aqm_mgmt_if`` and ``aqm_cfg_engine`` sit at its west end, next to the management and clock pins, and ``aqm_pool`` and ``aqm_time_base`` sit at its center. The top's 12,000 cells take about 1,600 um2, about a quarter of the spine's 6,800 um2, and the rest of the spine is left to routing.

A run from the west end to the farthest column is about 500 um. The 500 ps that a spine port leaves outside the slice would then have to cover clock-to-output, that wire with its repeaters and the derate, which is too tight. Configuration requests and responses of the two east columns therefore pass a register at the center. Time, tick, epoch, pool term and reset are launched from the center and pass one register at each column, so every slice sees them after the same number of stages.

Configuration requests use one bus for all slices (write, address and data) with a valid for each slice. Responses return one byte a cycle, which is enough because a management word arrives at most every 4 ns. The first adder level of ``aqm_pool`` is placed at columns 1 and 2, so the only occupancy words that cross the cut between columns 0 and 1 are those of the two column-0 slices. That cut is the busiest.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets across the cut between columns 0 and 1
     - Nets
   * - Request bus (1 + 16 + 32) and six slice valids
     - 55
   * - Responses of six slices (valid and byte)
     - 54
   * - Top register access to the center units (valid and byte response)
     - 10
   * - Occupancy of the two column-0 slices (2 x 28)
     - 56
   * - Pool term and class to column 0
     - 19
   * - Time, tick and epoch to column 0
     - 26
   * - Scan chains of six slices in and out, and ``scan_en``
     - 49
   * - Top chains crossing the cut, and the core reset
     - 7
   * - Total
     - about 276

The spine has 437 horizontal tracks in 12 um (250 on M4 at 48 nm and 187 on M6 at 64 nm). After the H-tree trunk and its spacing, the power connections and the pin access of the spine's own cells, about 330 remain, so the busiest cut uses about 84% of them. The top's global route must show no overflow in the spine.

Floorplan
---------

Slice
~~~~~

The slice size was first derived from the estimate of 24,000 cells, then recomputed from the first synthesis, and last from the netlist of the clock-gating freeze (see Sizes at first synthesis and RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - First estimate
     - First synthesis
     - Clock-gating freeze
   * - Cells
     - 3,120 um2 (24,000 at about 0.13 um2)
     - 1,846 um2
     - 1,720 um2
   * - Macros, 10 x 8.36 x 33.6 um
     - 2,809 um2
     - 2,809 um2
     - 2,809 um2
   * - Core at 54% utilization
     - 10,980 um2
     - 8,620 um2
     - 8,387 um2
   * - Outline
     - 135 x 82 um
     - 124.3 x 72.6 um (9,024 um2)
     - 121.0 x 72.6 um (8,785 um2)

The height follows from two macros stacked (67.2 um) against the spine edge, 3.24 um of rows under the stacks for the macro halo and the outer pins' escape, and about 1 um of margin on each side. The width is the area divided by that height. The descriptor and verdict port logic sits at the outer ends of the regions between the stacks, which reach from the spine edge to the outer edge. A first drawing kept a 14 um band of rows along the outer edge for it, which made the slice 108.1 x 83.4 um and the block 2.5:1 (run ``slice_aspect_01``).

The arrangement below is that of the south-row slice, with its outer edge to the south. From west to east the slice holds the regions below, whose widths are taken from the floorplan as placed and add up to the 120.960 um die.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Region
     - Width (um)
     - Content
   * - Margin
     - 0.972
     -
   * - Arrival quad
     - 32.714
     - ``u_arr0`` to ``u_arr3`` in two stacks of two, pin edges facing a 15.994 um channel with the read registers, merge and adders of the enqueue accumulate stage
   * - Verdict region
     - 18.100
     - E1 to E4 control, LFSR and verdict logic
   * - Drop-probability stack
     - 8.360
     - ``u_dp0`` and ``u_dp1`` stacked, pins facing west toward the verdict logic
   * - Sweep region
     - 27.118
     - PI datapath, class registers, occupancy counts and register access, near the spine edge
   * - Departure quad
     - 32.714
     - ``u_dep0`` to ``u_dep3`` as the arrival quad, with the dequeue accumulate stage in its channel
   * - Margin
     - 0.982
     - 0.972 um outside the core and 0.010 um of core rows east of the quad
   * - Die
     - 120.960
     -

The macros are placed on the 54 nm site grid, which makes each quad channel 15.994 um and leaves 0.010 um of core east of the departure quad.

.. image:: images/slice_routed.png
   :width: 640
   :alt: aqm_slice after routing

The picture shows the routed slice of release 2.0 (commit ``3e90802``, the layout of run ``release_09``) in the south-row orientation, with the supply wiring hidden: the arrival quad at the west, the two drop-probability macros in the middle and the departure quad at the east, each quad's channel between its two stacks.

Macros use R0 and MY only, because their signal pins are on M4 along one vertical edge. In each quad the west stack is MY and the east stack R0, so both pin edges face the channel. The hold buffers and the padded scan flops and adders of the accumulate stage also go into the channels, and the 16 um width leaves room for them.

Enqueue and verdict pins are on the outer edge under the west half, and dequeue pins under the east half. The spine-edge pins (``cfg_``, ``pool_``, ``tb_``, scan and reset) are grouped in about 56 um at the middle of the north edge, with ``core_clk`` at its center. The spine port registers sit below those pins, in the verdict and sweep regions. The pin placer chose each pin's place within its edge span for release 1.2's netlist. From release 2.0 on, the floorplan places every pin that it does not compute from the pin table written from release 1.2's layout (``flow/pins_slice.txt``), since the placer would follow a changed netlist and move them, and ``make check-pins`` holds the final layout to that table.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Across (west to east)
     - um
   * - Two margins of 2 um
     - 4
   * - Four slices of 121.0 um
     - 483.8
   * - Three channels of 8 um
     - 24
   * - Width
     - 511.9
   * - **Down (south to north)**
     -
   * - Two margins of 2 um
     - 4
   * - Two rows of 72.6 um
     - 145.3
   * - Spine
     - 12
   * - Height
     - 161.3

The block is 511.9 x 161.3 um, 3.2:1, once its width is rounded up to the 192 nm grid on which the slices sit. The south row (pipes 0 to 3, west to east) is placed R0 and the north row (pipes 4 to 7) MX, so every slice has its outer edge on the block edge that faces its pipe, and its spine edge on the spine. Each pipe's block pins sit directly over its slice's pins. ``core_clk``, ``mgmt_clk``, both resets, the management ports and the scan ports are on the west edge around the spine. The west pins keep the places of release 1.2 through the pin table ``flow/pins_top.txt``, as the slice's do. The 8 um channels hold the top's power connections between slices, and every channel, the spine included, stays within the 12 um limit.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change after tape-out can be made in the metal layers alone. The spares come in groups of 22 cells. Each group holds one tie-low cell, to which every input of the group is tied, and the mix below, whose outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cells (RVT unless named)
     - In a group
     - Serves
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - polarity, and a driver for a new load
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2, 2, 4, 1
     - simple gating of a register's next state, one AND for each bit of a gated field
   * - ``AND4x1``
     - 2
     - wide decodes (a 16-bit compare with a constant takes five, four on the bits and one on their outputs, with an inverter on each bit that must be 0, so three groups)
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1, 1, 1
     - and-or terms, and a two-way select built from ``AO22x1`` and an inverter
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - comparisons and parity
   * - ``SDFHx1`` (LVT)
     - 1
     - a new state bit, scan-capable like every functional flop
   * - ``TIEHIx1``
     - 1
     - a new constant 1
   * - ``TIELOx1``
     - 1
     - the group's tie

A group takes 2.32 um2. The logic spares and the tie net are dont_touch, so that no repair resizes, removes or buffers them. The spare flop takes its clock from the functional clock net, like any other register, and is therefore balanced by the tree builder. The tree builder stops on a dont_touch flop, so the spare flop is made dont_touch by the clock tree stage right after its tree is built, and it stays so through the final stage. Its data, scan-in and scan-enable inputs are tied low and it joins no scan chain. The groups are placed after global placement, at anchors found from the placement, and legalized with the rest. They are then locked.

The final stage of each level and the ECO stage check every spare against the plan, and fail on any spare that is missing or not in the plan, whose master is not the one that the mix puts at its index, or that is not dont_touch. A spare's inputs must be on its group's tie net (the flop's clock on the clock tree of ``core_clk``) and its outputs must be open. Only the spares that the ECO stage lists as used by its patch may be connected otherwise.

The slice has 13 groups (286 cells, 30.2 um2, about 2% of its 14,000 routed cells and 1.4% of its 2,200 um2 of placed cells). A change of the enqueue verdict rule reaches the code, the record deltas and the class occupancy, which are about twenty registers whose next state the verdict decides. Five groups therefore surround the centroid of those registers (the verdict, ``e4_length_add``, ``e4_count_add``, ``e4_drop_add``, ``e3_ecn`` and ``e3_in_range``), at 5 um spacing in the verdict region, which gives 20 AND2 gates, 10 AND4 and 20 NAND and NOR gates within about 10 um of them. The change of release 1.2 needed the comparator's inputs rather than those registers, so three more groups surround the registers that feed the verdict's comparator (``e3_draw_bound`` and ``e3_mark_bound``), at 5 um spacing, enough for one 16-bit compare with a constant or 12 gated bits. One group each sits at the centroid of the dequeue pipeline, the class occupancy, the PI datapath, the register block and the west arrival channel. The top has eight groups (176 cells, 18.6 um2), one at each eighth of the spine's length on its center line, so every column of slices has two within reach.

Release 1.2's change took 17 cells of the enqueue groups: the inverter ``spare_enq1_0``, the OR gate ``spare_enq3_11`` and 15 of the 16 AND2 gates of ``spare_enq0`` to ``spare_enq3``. On its layout the five groups had left 5 of their 20 AND2 gates, 4 of 5 OR2, 9 of 10 inverters and every other cell, and the other groups were untouched. Release 2.0 is a new base layout with the L4S rule in its RTL, so all of its spares are free.

The slice's starting utilization counts the synthesized cells and the macros at the floorplan, where the spares are not yet placed: 54.01% in release 1.2 (1,720.9 um2 and 2,809 um2 over 8,387 um2 of core). With the spares it is 54.29%, within the 0.5 points that the target check allows, so the outline and the die areas stay as they are.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 changes the enqueue verdict (L4S marking, *Interface and registers*, Enqueue step 4) after the base was laid out, as it would be changed after tape-out. The base's RTL, bench and scripts stay as they are, and ``make`` rebuilds the base's databases from them. The change is two patches in ``eco/`` (the model and bench, then the RTL), which ``make eco-src`` applies to a copy. On the base's routed slice, ``scripts/eco_patch.py`` finds the nets that the new next-state functions need by random simulation of the routed netlist against the RTL's signals, and maps the difference onto spare gates. ``flow/eco_slice.tcl`` wires the chosen spares, moves the comparator's limit inputs, and routes only the touched nets again. No cell is added, removed, moved, resized or turned, and the stage fails if one is. The top's own layout does not change: its GDS is streamed again with the changed slice in place.

The ECO's route is set up as the base's routing stages set theirs: the same signal and clock layers and layer adjustments on the reserved track grid, the clock trunk held to M5 and M6, and the M5 keep-outs at the macro pin edges, which are removed again before the layout is written. The incremental global route is opened before the first pin is rewired, so that it sees every net that the edit changes. The stage fails if the detailed router leaves a violation or stops, and it compares every net's wiring with the base's. A net that the edit did not touch may change only if the change lists it in its nets file in ``eco/`` (one net a line, ``move`` or ``route``, and the reason). The router may shift a net listed to ``move`` to make way for the new wires, and the stage fails if such a net keeps its wiring. A net listed to ``route`` is taken up and routed again with the touched nets. The L4S change lists two nets to move, ``_04222_`` and ``_04234_``, which reach pins of one comparator cell beside two moved pins and shift by 36 to 54 nm (run ``eco_stage_01``). Its 38 touched nets are routed again, so 40 nets have other wiring.

The change reaches 18 registers (``verdict[1:0]``, ``e4_count_add``, ``e4_drop_add`` and ``e4_length_add[13:0]``). The base's comparator ``p_eff <= MARK_LIMIT`` already exists, so the patch does not build ``p_eff = 0xFFFF``. It feeds the comparator a limit of 0xFFFE for ECT(1) and CE instead: 15 AND gates and one OR gate force the limit bits from ECN bit 0, and an inverter gives that bit's true polarity from its flop's QN. These 17 gates lie on the limit's path, which has slack, and not on the verdict's critical path. A patch of 7 gates that builds ``p_eff = 0xFFFF`` from five AND4 spares missed setup by 46.5 ps, because it sat on that path (run ``eco_slice_01``).

A metal-only change leaves every layer below M1 as it was. ``scripts/metal_only.py`` compares the base and the ECO at each level, in the DEF (the same instances of the same masters at the same places, orientations and status) and in the GDS, where these layers must be unchanged over the whole die, the slices included at the top:

.. list-table::
   :header-rows: 1

   * - Layer (GDS number)
     - Content
   * - WELL (1/0, 1/251)
     - n-well
   * - FIN (2/0), ACTIVE (11/0)
     - fins and active
   * - GATE (7/0), DUMMY (8/0), GCUT (10/0)
     - gates, dummy gates and gate cut
   * - NSELECT (12/0), PSELECT (13/0)
     - n+ and p+ select implants
   * - SLVT (97/0), LVT (98/0), SRAMVT (110/0)
     - threshold implants
   * - SDT (88/0), LISD (17/0), LIG (16/0)
     - source-drain trench contact and the local interconnect
   * - V0 (18/0)
     - contact from the local interconnect to M1
   * - P_SUB (3/251)
     - substrate pin and label
   * - BOUNDARY (100/0), DIEAREA (235/0)
     - cell and die outlines, which follow the cells and the die

M1 to M9 and V1 to V9 may differ. The ECO's sign-off configurations add a frozen table. At the slice the ports, pins, outline, placement, clock tree, base layers and logic must equal the routed base's, where only the 18 changed registers may compute another next state. At the top the check cannot fail: sign-off neither takes the top's DEF, a copy of the base's, as its own start nor reads the base's database, so it starts from the base top's netlist and compares a copy of the same layout. The top is therefore held by ``scripts/metal_only.py`` alone.

Sign-off's DRC samples windows, and the windows of the rerouted nets must all be checked. ``make signoff`` adds the draws on the changed slice that reach them (seeds 1 and 3 for the L4S change, run ``drc_draws_05``), and the ECO's project checks (``make checks-eco``) end with ``make drc-eco-coverage``, which fails on any window of a net with other wiring that no sign-off run or draw of the ECO checked.

Clock plan
----------

The top builds an H-tree on M6 and M7 along the spine. It runs from the west pin to the spine's center (about 260 um), on to the quarter points (about 130 um), and then to the eighth points (about 65 um), which lie over the column centers and feed the north and south slices of each column. Every slice clock pin is thus about 450 um of trunk from the root. That takes at least four buffer stages. The clock buffers are LVT (BUFx12f), because LVT is named first in synthesis, and the trunk is planned at about 230 ps at SS. RVT buffers would need 270 to 290 ps and push the total past 600 ps.

Inside a slice the tree builder builds the tree with the clock gates inside it, so gated branches are balanced with the rest. The nets from the pin to the cluster drivers are held to M5 and M6. A trunk built by hand with the builder run only below its taps leaves the gated branches unbalanced, by more than the slice's share of the skew. Macro clock pins are balanced with the flops and get no tree of their own. The top's own sinks are balanced to the mean of the slice sinks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Insertion (ps)
     - Skew (ps)
   * - Block pin to slice pins (H-tree)
     - 230
     - 15
   * - Slice pin to sinks
     - 300
     - 45
   * - Top sinks against the slice sinks' mean
     -
     - 20
   * - Sum
     - 530
     - 80
   * - With the 5% late derate
     - 557
     -
   * - Limit
     - 600
     - 100

The management clock feeds only ``aqm_mgmt_if`` and its half of ``aqm_reset_ctrl`` at the west end, through a small tree of its own.

Power plan
----------

Reserved tracks carry no block metal of any kind. On M6 and M7 one track in four is reserved, which leaves 224 nm between two reserved wires. The next legal width after the 32 nm minimum is 160 nm, which needs 72 nm of spacing on each side (304 nm in all), so every strap on M6 and M7 is a bundle of minimum-width wires on the three free tracks. Wide straps go on M5, M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails
     - rails for the spine's cells
   * - M5
     - wide vertical straps, which over the macros reach their M4 supply pins
     - straps in the spine and channels
   * - M6
     - minimum-width bundles, which are the slice's supply pins
     -
   * - M7
     -
     - minimum-width bundles landing on the slices' M6 pins
   * - M8, M9
     -
     - wide straps, M9 fed at the bumps

The analysis feeds M9 at the chip's bump sites, one bump of each rail every 40 um. Each bump feeds the straps under its 16 um pad and not the whole strap.

The 3% static drop per rail is split into 0.6% inside a slice and 2.4% from the bumps to the slice pins, because the two drops add. The top gets the larger share since all the current of the 80 macros and the slices' logic runs through M9, M8 and M7 to the slice pins, while a slice's own path is short and dense. The block draws about 250 mW (80 macros at 2 mW and about 90 mW of logic) on 0.102 mm2, about 2.5 W/mm2, and the plan expects about 1.5 to 2.0% at the top and 0.3 to 0.4% in a slice. These are estimates.

Each macro's two clock pins are gated by their port enables, since each bank is used about one cycle in four. The macro's Liberty gives 1.345 pJ per edge on each clock pin, about 5.4 mW when both run freely at 1 GHz (5.9 mW at 1.1 GHz) and about a quarter of that when gated (estimate). The drop analysis counts every macro at no less than the 2 mW that the requirements assume, and adds the difference with the ``macro_mw`` setting where Liberty's own figure is lower.

Manufacturability rules
-----------------------

The flow applies these rules, which only tighten the kit's, and a project script audits every routed database against them.

- Clock trunks from the root to the partition pins and on to the cluster drivers use M6 and M7 at the top and M5 and M6 in the slices.
- Every instance with five or more signal pins (scan flops, full adders, wide AOI and OAI gates) gets one site of padding on each side.
- One M6 track in four over the slices and one M7 track in four over the top is kept free for chip routing.

The audit must show no trunk segment off its layers, no signal wire on a reserved track, and padding on every pin-dense instance. Padding raises density around the flops and adders next to the macros, which is why the quad channels are 16 um wide.

Scan and test
-------------

The design uses muxed-D scan with ASAP7's SDFH flops. Their output is QN, so each flop inverts, and a chain of odd length inverts as a whole while one of even length does not. In release 2.0 a slice's chains have 716 flops each and the top's 966, 966, 965 and 823, so only the top's chains 34 and 35 invert (*Integration notes*, Scan). You must allow for that in any shift pattern. No scan flop has an asynchronous reset, so every reset is synchronous behind a synchronizer. Clock gates are ICG cells behind ``aqm_clock_gate`` with their test enable on ``scan_en``. The synchronous reset is ORed into every gate's functional enable, so gated registers such as the LFSR and the class registers see the reset edge.

Every register bank of eight flops or more that loads under one common enable takes its clock through such a gate, in both clock domains, and so does each macro clock pin. Registers that load every cycle, such as the pipeline stages and the spine stages, are not gated. The gates and gated flops at each level are counted from the RTL and its synthesis at commit ``8a3eeb9``.

.. list-table::
   :header-rows: 1

   * - Level and domain
     - Gates
     - Flops
     - Gated flops
     - Share
   * - Slice, ``core_clk``
     - 91 (20 on macro clock pins, 71 on register banks)
     - 2,988
     - 1,430
     - 47.9%
   * - Top, ``core_clk``
     - 52
     - 3,096
     - 1,455
     - 47.0%
   * - Top, ``mgmt_clk``
     - 29
     - 823
     - 772
     - 93.8%
   * - Block (eight slices and the top)
     - 809
     - 27,823
     - 13,667
     - 49.1%

The largest gated banks are the class registers of the slice (40 gates, 576 flops), the capture holding register (160 flops), the class occupancy counters (8 x 28), the event counters (5 x 32) and the storage entries of both management FIFOs (16 gates of 32 flops each). A bank without a reset loads its input while the reset holds its gate open. Each such bank is written again before it is read after a reset, and the two banks that drive ports (``cfg_rsp_data`` of the slice and ``mgmt_out_data`` of the top) keep their load condition, so the ports do not change during reset.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Level
     - Chains
     - Domain
     - Top ``scan_in`` and ``scan_out`` bits
   * - Slice i
     - 4
     - core
     - 4i to 4i + 3
   * - Top
     - 3
     - core
     - 32 to 34
   * - Top
     - 1
     - mgmt
     - 35

Every chain holds at most 2,000 flops, so a load takes at most 20 us at the 100 MHz shift clock. Chains never cross a clock domain. ``scan_en`` gets a buffer tree of its own.

Timing exceptions
~~~~~~~~~~~~~~~~~

Inside one clock the functional constraints of both levels carry one kind of exception: a multicycle of ten cycles (hold at nine) from ``scan_in`` and to ``scan_out``, and, in the flow's own constraints only, from ``scan_en``. These ports carry data only while ``scan_en`` is high, and then every clock runs at the 10 ns shift period, which the shift mode times without any exception. In functional mode the paths are false, and the multicycle is the safer of the two bounds. The proof is the equivalence check of the slice (``make equiv-slice``): with ``scan_en`` held at 0 and the scan outputs removed, the stitched netlist is proved equal, register by register and output by output, to the RTL, in which ``scan_in`` drives nothing and ``scan_out`` is constant. So no register or functional output depends on ``scan_in`` in functional mode, and ``scan_out`` has no functional meaning. The top's scan ports are covered by the same argument through its own scan insertion, which the top's equivalence check in sign-off (``equiv`` and ``rtl``, with ``scan_en`` held at 0 under ``[[inserted]]``) also proves.

Every crossing between ``core_clk`` and ``mgmt_clk`` and both reset pins is bounded by ``set_max_delay -ignore_clock_latency`` to one core period with no hold check. These are not exceptions inside one clock, and sign-off's crossing check holds each to its listed scheme.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Budget
     - Derivation
   * - Core cycle at SS, 0.63 V, 100 C
     - 909 ps (1.1 GHz grade)
     - 30 ps setup and 8 ps hold uncertainty, 5% OCV early and late; release 1.2 and earlier were closed at 1,000 ps
   * - Throughput
     - 900 descriptors in 1,000 cycles
     - nine slots in ten, 990 million a second at 1.1 GHz and 900 million at 1.0 GHz, against 893 million minimum frames a second
   * - Verdict latency
     - 4 cycles
     - E1 to E4, at most 8 allowed
   * - Outer slice ports
     - 510 ps in, 460 ps out for the verdict, 510 ps out for the two ready outputs
     - the block's 450 ps (descriptors) and 400 ps (verdict), plus 60 ps for the top's port buffer (35 to 45 ps) and the short stub over the slice pins. At 909 ps the block keeps 459 ps on the input side and 509 ps on the verdict side, and the slice 399 ps and 449 ps
   * - Spine slice ports
     - 500 ps each way
     - registered on both sides, which leaves the slice 409 ps at 909 ps, 379 ps after uncertainty
   * - Accumulate stage
     - about 450 ps of logic and wire (estimate)
     - 909 less 30 uncertainty, 55 macro setup (the Liberty's 50 ps with the 10% derate for a typical-only view), about 45 skew and about 50 clock-to-output leaves about 730 ps, and the 5% late derate takes about 25 ps more
   * - Macro read
     - 240 ps clock to data (estimate)
     - the Liberty's 218 ps with the 10% derate, followed by the merge mux into the read register
   * - Macro input hold
     - 4 or 5 buffers on each driven input, 2,000 to 2,800 cells a slice (estimate)
     - 55 ps hold at every corner plus 8 ps uncertainty, less about 20 ps of flop clock-to-output at FF, leaves about 45 ps to add, and an LVT buffer gives about 10 ps at FF
   * - Clock insertion
     - about 557 ps of 600
     - (230 + 300) x 1.05
   * - Clock skew
     - 80 ps of 100
     - 15 + 45 + 20
   * - Static IR drop
     - 0.6% in a slice, 2.4% at the top
     - 3% per rail in all
   * - Cells
     - slice 24,000, top 12,000 (estimates)
     - locked as 48,000 and 24,000, and synthesis may reach 1.5 times the locked figure
   * - SLVT share
     - at most 28% of instances
     - LVT is mapped first and SLVT used only where repair needs it

The accumulate stage has about 255 ps of margin on paper at 909 ps. The real risk there is wire, not logic depth. The forwarding register and the adders must sit in the quad channel, close to the pins of all four macros, and the padding and the hold buffers raise the density in exactly that place.

The hold-buffer count depends on how the write nets are drawn. A slice has about 800 driven macro input pins (80 on each record macro, and 82 on each drop-probability macro, whose mask is two nets). Buffered one pin at a time they would take 3,200 to 4,000 cells. Buffered once on each common net of a quad (about 256 nets) they would take 1,000 to 1,300. The budget of 2,000 to 2,800 cells lies between the two and is checked at the first placement. The buffers go into the quad channels.

Sizing parameter QUEUES
-----------------------

The parameter ``QUEUES`` sets the queues per slice. It defaults to 512, and values from 384 to 768 are accepted. Up to 512 one macro serves each bank. Above 512 each bank takes two macros, the second holding the queues from 512 up (q[9] set, row q[8:2]), so a slice has 20. Their stacks of four (134.4 um) do not fit the 72.6 um slice, so such a derivative needs a floorplan of its own. The floorplan above is drawn for the hardened value of 512, and the derivative of 768 queues has its own (see Derivative of 768 queues). A sweep of 768 queues still fits the 8 us period, as shown under Captures during a sweep.

Sizes at first synthesis
------------------------

The first synthesis of each level at SS, with LVT named first and the registers kept, gave these counts (run ``slice_place_02`` and ``top_place_01`` in ``runs/``). Logic cells include buffers, inverters and ties, and the top counts its spine logic only.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Flops
     - Clock gates
     - Macros
     - Cell area
   * - ``aqm_slice``
     - 9,203
     - 2,988
     - 20
     - 10 SRAM
     - 1,846 um2
   * - ``aqm_top``
     - 8,976
     - 3,919
     - 0
     - 8 slices
     - 1,997 um2

After the clock gating of the register banks (commit ``8a3eeb9``), which removed the enable muxes, synthesis gives 7,650 logic cells, 91 clock gates and 1,720 um2 in the slice, and 5,102 logic cells, 81 clock gates and 1,700 um2 in the top. The slice outline is sized again from that netlist (see RTL freeze). The counts below the table are those of the first pass.

A slice is about 12,200 cells after synthesis and 13,600 once placed with its scan flops, taps and repair buffers, about half of the 24,000 in the first estimate. The top's spine logic is about 12,900 cells, close to its 12,000. The block as placed held about 126,500 cells in the first pass. As routed in run ``release_04``, with clock trees and hold buffers, it holds 129,179 (13,547 in each slice and 20,803 in the top), against the 204,000 of the estimate.

Sign-off counts 10,729 synthesized cells in the slice and 9,102 in the top of release 1.1, macros and slices aside, and 13,547 and 20,803 in the routed layouts, where taps, end caps, fillers and decaps are left out as well. In release 1.2 the base's netlists hold 10,724 and 9,102 cells, and its layouts 13,846 and 21,039. The table gives where the cells between these figures come from. It was counted with ``scripts/cell_classes.py`` from the final DEF of each level against its synthesized netlist, in run ``release_05`` (the layout of release 1.1) and in run ``release_07`` (the base of release 1.2, whose cells the ECO leaves as they are), and each class is known by the instance names that its flow step gives.

.. list-table::
   :header-rows: 1

   * - Class
     - Flow step
     - ``aqm_slice``, 1.1 and 1.2
     - ``aqm_top``, 1.1 and 1.2
   * - Synthesized cells kept
     -
     - 10,608, 10,618
     - 9,029, 8,986
   * - Hold buffers (``hold``)
     - hold repair after the clock tree, after global routing and, at the top, on the routed database
     - 1,392, 1,473
     - 6,697, 6,648
   * - Setup buffers (``rebuffer``)
     - timing-driven global placement and setup repair
     - 495, 508
     - 3,389, 3,218
   * - Port buffers (``input``, ``output``)
     - ``buffer_ports`` at detailed placement
     - 240, 240
     - 1,078, 1,079
   * - Clock tree buffers
     - clock tree, with the top's trunk, tap and cluster drivers
     - 227, 207
     - 406, 446
   * - Clock delay chains (``core_clk_top*_delay*``)
     - top clock tree
     - 0, 0
     - 15, 13
   * - Remapped gates (``remap``)
     - setup repair
     - 74, 69
     - 83, 261
   * - Slew and length buffers (``load_slew``, ``max_length``)
     - design repair at detailed placement
     - 0, 0
     - 98, 204
   * - Spare cells (``spare_``)
     - detailed placement (see Spare cells)
     - none, 220
     - none, 176
   * - Tie cells
     - repairs at detailed placement
     - 511, 511
     - 8, 8
   * - Routed cells, as sign-off counts them
     -
     - 13,547, 13,846
     - 20,803, 21,039
   * - Taps and end caps, not counted
     - floorplan
     - 2,064, 2,064
     - 672, 672

In release 1.1 the repairs took out 121 synthesized cells in the slice and 73 in the top (106 and 116 in release 1.2), inverters and small gates that the setup repair replaced or buffered around, so the kept cells fall short of the synthesized count by those numbers. At the top the hold buffers are the largest class: in release 1.1, 2,867 came from the repair after the clock tree, 3,542 from the repair after global routing and 288 from the repair on the routed database. The top's clock tree holds 236 buffers of the tree builder, 149 drivers of the clock-gate clusters and 21 trunk and tap buffers, and the 15 delay buffers hold back the top's taps so that its registers see the clock when the slices' registers do. The slice's 511 tie cells each drive one write-mask pin of an arrival or departure macro, which the records write whole.

``QUEUES`` moves the cell count very little, because it changes only a few address and compare bits, while above 512 it doubles the macros to 160 and breaks the plan of 80. It therefore stays at 512, and the planned sizes are corrected instead: the slice estimate is about 14,000 placed cells and the block about 125,000 to 135,000 before hold buffers. No logic is added to reach the earlier figure.

The floorplan follows from these counts. At 54% starting utilization, 1,846 um2 of cells and 2,809 um2 of macros need a slice core of about 8,600 um2, drawn as 124.3 x 72.6 um (72.6 um holds two stacked macros of 33.6 um, a few rows under them and the margins). The top is then four slices, three 8 um channels and 2 um margins across (about 525 um), and two slice rows, the 12 um spine and 2 um margins down (about 161 um), so the block is about 3.3:1 against the first estimate's 568 x 180 um. The clock-gating freeze then narrowed the slice to 121.0 um and the block to 511.9 um.

Speed grade 1.1 GHz
-------------------

Release 2.0 closes the block at 1.1 GHz, a core period of 909 ps, as a drop-in replacement for release 1.2 with a new base layout. The ports, the cycle behaviour at every port, the register reset values, the outline, the pins, the floorplan, the clock and power plans, the budgets in picoseconds and the spare cells stay as they were. Only the core clock's period changes in the constraints.

Where the time came from
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's own layout, timed at 909 ps with no change, is 41.7 ps short at the slice (the dequeue merge), and 61.1 ps short at the top and flat (the tick compare), with 57 failing endpoints in nine cones at the slice and 35 in nine cones at the top (run ``grade_timing_01``). The same RTL laid out afresh against 909 ps closes with about 40 ps to spare at every level, because that layout's repair and clock trees are made for the shorter period (run ``grade_signoff_01``). The RTL fixes below were made at the cause of each cone all the same, for margin and area. Placement slack on the arithmetic cones moves by 30 ps or more between netlists that differ in nothing logical, so the figures below give the cone's worst slack at placement with ideal clocks and, where it was measured, over three netlists and after routing.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Cone
     - Fix
     - Cells (um2)
     - Worst slack, before and after
   * - Collision merge, ``u_deq.u_merge`` and ``u_enq.u_merge``
     - the results two and three updates ahead are selected in E3, so E4 has a two-way select and forms the whole update on the word it picked; carry-select on the upper byte half (DR-38)
     - -43.8
     - dequeue +50.9 to +70.9 ps, enqueue +81.7 to +188.0 ps at placement
   * - PI step, ``u_pi``
     - the five-operand sum is registered in S7 and clamped in S8, against ``P_MAX`` sampled in S6; the class registers are sampled in their old cycles (DR-40)
     - +1.7
     - 58.5/52.2/35.2 to 33.7/35.7/43.7 ps at placement, 42.0/48.5/56.7 to 45.6/55.7/85.6 ps routed; the unit alone reaches 567 ps against 678
   * - Class occupancy, ``u_occupancy``
     - the class arrives decoded from a register of its own
     - +3.1
     - 83.9/48.6/92.3 to 47.2/61.7/54.8 ps at placement, 53.8/41.6/69.7 to 66.2/65.0/96.6 ps routed
   * - Verdict and record delta, ``u_enq.e4_length_add``
     - E2 folds the pool term into two bounds on p, so E3 compares with no adder in front
     - +2.5
     - 96.5/89.5/107.7 to 150.7/91.0/106.9 ps at placement; the cone alone reaches 463 ps against 753
   * - LFSR, ``u_enq.u_lfsr``
     - one XOR tree a bit in place of 16 steps in series
     - +2.4
     - 178.8/72.3/47.3 to 238.4/266.7/234.4 ps at placement
   * - Tick compare, ``u_time_base``
     - registered a cycle early from the next count and the next ``PI_PERIOD``, a write in flight included, from ungated registers (DR-40)
     - -13.1
     - +75.5 to +227.6 ps at placement
   * - Pool, ``u_pool``
     - the class sums are totalled in rounds as they pass, and the class term is registered with its class number (DR-36)
     - -131.2
     - total +56.6 to +123.8 ps, term +65.4 to +159.2 ps at placement

With every pin held where release 1.2 has it, the release ends at +46.5 ps of setup in the slice's sign-off and +38.6 ps flat, against +49.7 ps and +42.1 ps for release 1.2's RTL laid out with its pins placed afresh, so the pins cost about as much as the fixes gained at the slice, while the top gained 6.7 ps and lost 134 um2 of cells (run ``release_09``).

The slice's synthesized cells went from 1,744.7 um2 (release 1.2's RTL with the L4S rule) to 1,704.8 um2, and the top's from 1,717.0 to 1,572.7 um2. The slice therefore keeps release 1.2's outline, whose core of 8,387 um2 holds the cells and the macros at a starting utilization of 53.82%, within the floorplan check's 0.5 points of 54%, and the top keeps its formula and its die (review finding DR-37). Of the roughly 120 um2 that the locked 9,025 um2 would have left at 54%, none was needed.

On release 1.2's worst flat paths the launch clock arrived late behind a clock gate: the tick compare launched from the threshold register behind the period's gate, and the pool's pair sums from the class-sum registers behind their gates, whose ICG added 126 ps. Both now start at ungated registers, which removes the cause rather than skewing the tree. No useful skew is set, and the flow's clock-tree settings are those of release 1.2. SLVT is left to the repair, which uses it only where a path still needs it.

Each change keeps release 1.2's behaviour at every port. The locked bench, its coverage and the mutants pass on it, and the lockstep check (``make check-lockstep``) drives the retimed slice and time base beside release 1.2's RTL with constrained-random traffic, collisions at every distance in the window, class-register and ``PI_PERIOD`` writes in mid-sweep and resets, and compares every output in every cycle.

RTL freeze
----------

The RTL of both levels was first frozen at commit ``52eabc0``, after a full pass in which the routed timing, the sign-off reports and the tests called for no RTL change. Review finding DR-25 then asked for the register banks to be clock gated, and the RTL is frozen again as it stands at commit ``8a3eeb9``, which names that finding. An RTL change needs a reason from a report, a review or a failing test, given in its commit, and the bench's coverage runs in CI at every landing. The RTL of release 2.0 is frozen at commit ``09503fb``, after the fixes for the 909 ps grade above, with placed timing at SS within 5% of the period at both levels (slice +27.5 ps, top +63.7 ps with ideal clocks, with the pins of release 1.2); the same rule holds from there.

At the first freeze the slice was 124.254 x 72.630 um (9,024 um2), its core sized from the first synthesis at the 54% starting utilization (1,844 um2 of cells and 2,809 um2 of macros over 8,620 um2 of core). The clock gating removed 124 um2 of enable muxes, which left that core at 52.54%, so the slice core is sized again from the netlist of commit ``8a3eeb9``. Its 1,720 um2 of cells and 2,809 um2 of macros fill a core of 2,204 sites (119.016 x 70.470 um) to 54.00%, and the slice is 120.960 x 72.630 um (8,785 um2), with the height still set by two stacked macros. The top is sized from its slices at 511.872 x 161.260 um (82,544 um2): four slices, three 8 um channels and 2 um margins across, rounded up to the 192 nm grid, and two slice rows, the 12 um spine and 2 um margins down, so every channel and the spine stay within 12 um. Both outlines lie within the die-area goals set at the first freeze (at most 9,025 um2 and 84,681 um2). Run ``make_signoff_03`` records the change.

Derivative of 768 queues (release 2.1)
--------------------------------------

Release 2.1 adds a second product beside release 2.0: the same block with ``QUEUES`` = 768 a slice, the top of the sizing range, for switches with more queues per port. It has its own memories, outline and layouts. Release 2.0's levels, pins, outline and layouts are unchanged, and ``make signoff`` keeps signing them off at the head.

Levels and names
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Partition
     - ``aqm_slice_q768``, configuration ``signoff/aqm_slice_q768.toml``, design ``designs/aqm_slice_q768.json``
   * - Top level
     - ``aqm_top_q768``, configuration ``signoff/aqm_top_q768.toml``, design ``designs/aqm_top_q768.json``
   * - RTL
     - ``rtl/slice/aqm_slice_q768.v`` and ``rtl/top/aqm_top_q768.v``, written by ``scripts/derive_q768.py`` from ``aqm_slice.v`` and ``aqm_top.v``
   * - Build
     - ``build/q768/slice`` and ``build/q768/top``, made by the ``-q768`` targets of the Makefile

Each level's module carries the level's name, so both products' netlists, views and configurations live side by side. The derivative's modules are the released slice and top with their module names changed and ``QUEUES`` = 768 by default, and ``aqm_top_q768`` places eight ``aqm_slice_q768`` with no parameter override, as sign-off requires of a hardened block. Every unit below them is shared with release 2.0 and takes ``QUEUES`` as a parameter, so the two products cannot drift apart. ``make check-derived`` fails when a derived file is not what the script writes. Clocks, modes, ports, widths, budgets and registers are release 2.0's, and the queue count register reads 768 (see *Interface and registers*, The derivative of 768 queues).

Memories and the read select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice holds ten banks of two ``fakeregfile_128x64``, 20 macros, 160 in the block. Queue q is kept in bank q[1:0] (q[1] for the drop-probability banks), in the bank's first macro for q below 512 and in its second for q from 512 to 767, at row q[8:2]. The second macros are ``g_upper.g_records[4..7].u_arr`` and ``.u_dep`` and ``g_upper.g_probability[2..3].u_dp``. Each access enables the one macro that holds its queue, and both macros of a bank share the address, write data and mask nets. The read data of the eight arrival, eight departure and four drop-probability macros pass a 64-bit select by the registered macro index, whose result is registered with the word as in release 2.0. The merge compares whole queue numbers, so queues q and q + 512, which share a bank and a row, never merge.

At the first placement at SS the macro read to its register has +325 ps of slack, against +455 ps in release 2.0 at the same stage, so the select costs about 130 ps of the 909 ps period and keeps the path far from critical. No RTL change was needed for it.

First synthesis and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at SS, with the registers kept, gave these counts (commit ``50f355c``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
   * - ``aqm_slice_q768``
     - 11,419 and 20 macros
     - 2,891
     - 1,780.6 (floorplan's count) and 5,617.9 of macros
   * - ``aqm_top_q768``
     - 8,388
     - 3,720
     - 1,574.3

The slice's core is sized at a starting utilization of 54% of its cells and macros over the core, not the die (review finding DR-49): (1,780.6 + 5,617.9) / 0.54 = 13,701 um2. The block stays about 3:1, in two rows of four slices around the 12 um spine with 8 um channels and 2 um margins, so a slice die of width w and height h gives a block of (4w + 28) by (2h + 16) um, and 3:1 needs w = 1.5h + 5. With release 2.0's core margins (0.972 um across, 1.080 um down) the floorplan solves for the core height, rounds it to 346 rows and takes the width from the area.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Core
     - 146.664 x 93.420 um (2,716 sites by 346 rows), 13,701 um2, 54.00%
     -
   * - Die
     - 148.608 x 95.580 um, 14,204 um2
     - 622.464 x 207.160 um, 128,950 um2
   * - Derivation
     - core area and the 3:1 rule above
     - 4 x 148.608 + 3 x 8 + 2 x 2, rounded up to the 192 nm grid, by 2 x 95.580 + 12 + 2 x 2
   * - Aspect
     - 1.55:1
     - 3.00:1

Slice floorplan
~~~~~~~~~~~~~~~

Each macro has its signal pins on M4 along one long edge and blocks M1 to M3 over its area, so each column of macros must face a channel of rows with its pin edge, and at most two columns can face one channel. Ten columns with a 16 um channel for every pair would not fit the width (review finding DR-48). The floorplan therefore uses the height: each bank's two macros stand in one column of 67.3 um against the spine edge, the first macro on top, and the rows below the columns form a band 26.1 um high along the outer edge. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Region
     - Width (um)
     - Content
   * - Arrival pair 0 and 1
     - 26.23
     - banks 0 (MY) and 1 (R0) facing a 9.50 um channel with the enqueue pipeline's read registers and merge
   * - Arrival pair 2 and 3
     - 26.23
     - banks 2 and 3 the same way, 0.98 um after pair 0 and 1, back to back
   * - Verdict channel
     - 11.03
     - E1 to E4 control, LFSR and verdict logic, facing drop-probability bank 0
   * - Drop probability
     - 17.70
     - bank 0 (R0, pins west) and bank 1 (MY, pins east), back to back
   * - Sweep channel
     - 11.03
     - PI datapath and class registers, facing drop-probability bank 1
   * - Departure pairs
     - 53.45
     - banks 0 to 3 as the arrival pairs, with the dequeue pipeline in their channels
   * - Band under the columns
     - full width, 26.1 high
     - port registers, register access, class occupancy and the rest of both pipelines

The arrival pair channels, the verdict channel, the sweep channel and the departure pair channels are the six channels between columns. Their densities after detailed placement, counted by ``scripts/channel_density.tcl`` as standard-cell area over channel area, are 4.5%, 29.7%, 40.1%, 41.8%, 29.9% and 7.2% from west to east, against 21.1%, 48.2%, 48.7% and 23.6% for release 2.0's four regions between stacks at the same stage. No channel is denser than release 2.0's densest, because the band takes most of the logic. The outer pair channels are nearly empty, since the pipelines' merge registers sit in the inner pair channels and the band.

Each pipeline's address and write nets reach eight macros in two pair channels. The placement's repair buffers them, and the write-address paths into the macros have +348 ps of slack at the first placement at SS, the write mask of the drop-probability macros the least at +152 ps. The hold repair after the clock tree added 1,336 buffers in the slice, against 1,401 in release 2.0's slice, so the common nets of each bank are not buffered pin by pin and the 6,000 cells that the review feared do not appear. No buffer is therefore placed by hand on the write nets, and the placement's own buffering stands in the floorplan.

Pins keep release 2.0's sides: enqueue and verdict pins on the outer edge under the west half, dequeue pins under the east half, and the spine-edge pins grouped at the middle of the spine edge with ``core_clk`` at its center. ``scripts/derive_pin_table.py`` writes ``flow/pins_slice_q768.txt`` from release 2.0's table, each pin keeping its order, layer and share of the width on the nearest M5 track. Halos, keep-outs and the grid over the macros are release 2.0's.

Top floorplan, bump plan and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top follows its formula with the derivative's slices, which gives 622.464 x 207.160 um. Pipe pins sit over the slice pins that they feed, and the west-edge pins at the spine keep release 2.0's order and move up 23.04 um with the spine (``flow/pins_top_q768.txt``). The spine's M6 strap pairs repeat every 5.4 um and are moved up 1.376 um so that they lie about the clock pins as in release 2.0. At 1.088 um one trunk net had to leave M6 and M7 to pass them, and the ECO stage stopped on it. The bump plan is redrawn for the die by ``scripts/bump_sources.py``: 64 VDD and 75 VSS bumps at 40 um, centred on the spine, written into the top's sign-off configuration. The grid's layers and pitches are release 2.0's.

Clock
~~~~~

The block is about 20% wider, so the trunk from the west pin to the spine's center grows from about 256 to 311 um. The derivative's budget is below. It gives 594 ps with the 5% late derate and 83 ps of skew, against 600 ps and 100 ps across both levels (review finding DR-50).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Insertion (ps)
     - Skew (ps)
   * - Block pin to slice pins (trunk)
     - at most 276
     - 18
   * - Slice pin to sinks
     - at most 290
     - 45
   * - Top sinks against the slice sinks' mean
     -
     - 20
   * - With the 5% late derate
     - 594
     - 83

The slice's first clock tree, built at the first pass with release 2.0's settings, reaches its 2,891 flops and 20 macros' clock gates in 175.4 to 194.4 ps from its pin with 19.0 ps of skew by the tree builder's own estimate, within the slice's share. At the first full pass (run ``q768_first_pass_01``) flat timing across both levels measured 536.7 ps of insertion and 58.5 ps of skew, within the budget, and the slice's own sign-off 169.8 ps from its pin with 22.0 ps of skew. With the top built again at its sign-off (run ``q768_signoff_02``) flat timing measured 526.1 ps and 47.1 ps.

Hold of the input ports at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the register nearest the registers' mean clock arrival. Sign-off times each corner alone, so it counts hold at FF from the register nearest the fast corner's mean. The flow's stages after the tree time both corners in one session, where the constraints pick one register for both, the one nearest the two means at once. On the derivative's wider top that register's clock came 19 ps after the fast corner's nearest one, so the flow read the input ports' hold 19 ps better than sign-off did, and the first pass missed hold at FF by 5.2 ps on 86 port-to-slice paths (run ``q768_first_pass_01``). The derivative's top stages therefore set each minimum input delay again from the register nearest the fast corner's mean, after the tree and once the wires are estimated or extracted, and take 7 ps more hold margin on the inputs than on the other paths (``flow/hold_budgets.tcl``, ``hold_budgets_at_fast_corner`` and ``input_hold_margin`` in the derivative top's settings). The 7 ps cover the 3.5 ps by which the flow's extraction read those paths better than sign-off's and the 4.7 ps by which flat timing read them worse. Release 2.0's top, which ends at +9.6 ps of hold at FF with the register of both corners, leaves the setting off and keeps its layout byte for byte.

Power, scan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3% static drop stays split into 0.6% inside a slice and 2.4% from the bumps to the slice pins, each slice counted at its own power, with every macro at no less than 2 mW. The slice has four scan chains of 722 and 723 flops and the top release 2.0's four, each within 2,000 flops. The spare groups are release 2.0's, placed by the same anchors, 13 in a slice and eight in the top.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and the reference model take ``QUEUES`` as a parameter. At 512 they run exactly release 2.0's checks. At 768 they add the sweep of 768 queues with captures waiting, queue numbers 768 to 1023 as errors on both pipelines and on captures, every bank's second macro, collisions of q with q + 512 at every distance in the merge window on both pipelines, with the sweep and with captures, same-queue collisions on queues 512 to 767, and core resets in mid-traffic, all against the model (review finding DR-51). The lockstep check drives ``aqm_slice_q768`` beside release 2.0's ``aqm_slice`` RTL at ``QUEUES`` = 768 and compares every output in every cycle. Both are the same logic, so it shows only that the RTL did not drift. The model and the runs above are the check of what is new at 768.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit ``50f355c``, which added its two levels. At its first placement both levels met timing at SS with ideal clocks (slice +52.6 ps, top +65.7 ps, within 5% of the period), the macro read and write paths kept their margins without an RTL change, and the slice's first clock tree lay within the slice's share of the clock budget, so no report or test called for a change. Later RTL changes need a reason from a report, a review or a failing test, as for release 2.0.

The outline at the freeze is the one derived above from the first synthesis:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Die area (um2)
   * - ``aqm_slice_q768``
     - 148.608
     - 95.580
     - 14,204
   * - ``aqm_top_q768``
     - 622.464
     - 207.160
     - 128,950

These die areas are the goals that the derivative's locked limits take at this freeze.
