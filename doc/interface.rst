Interface and registers
=======================

Fulnek-AQM returns an admit, drop or ECN-mark verdict for every packet that a 600 Gb/s egress pipe enqueues, and tracks the occupancy and sojourn time of each of its queues. This page specifies everything that you can see at the ports of ``aqm_top`` and of the slice ``aqm_slice``, and every register. It is written so that you can verify the block from it. Numbers that verification needs are given once, here.

Cycle numbering
---------------

All slice timing is given in core cycles counted from the slice's own reset. Cycle 0 is the first ``core_clk`` cycle in which the slice's ``core_rst_n`` is high. A transfer on a valid/ready port happens in a cycle in which both valid and ready are high, and the descriptor is said to be accepted in that cycle.

The top delivers the time, the PI tick, the epoch and the reset to all eight slices through the same number of register stages, so every slice sees the same time in the same cycle, and the slice's view of time in cycle ``n`` is ``n`` modulo 2^24. Time is counted in core cycles, which last 909 ps in the 1.1 GHz grade and 1 ns at 1.0 GHz.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps), or 1.0 GHz
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 3 core cycles long
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low, at least 3 management cycles long
   * - ``p<i>_enq_valid``, ``p<i>_enq_ready``, ``p<i>_enq_data``
     - in, out, in
     - 1, 1, 48
     - core
     - enqueue descriptor of pipe i (0 to 7)
   * - ``p<i>_vrd_valid``, ``p<i>_vrd_data``
     - out
     - 1, 24
     - core
     - verdict of pipe i
   * - ``p<i>_deq_valid``, ``p<i>_deq_ready``, ``p<i>_deq_data``
     - in, out, in
     - 1, 1, 48
     - core
     - dequeue descriptor of pipe i
   * - ``mgmt_in_valid``, ``mgmt_in_ready``, ``mgmt_in_data``
     - in, out, in
     - 1, 1, 32
     - mgmt
     - configuration requests
   * - ``mgmt_out_valid``, ``mgmt_out_ready``, ``mgmt_out_data``
     - out, in, out
     - 1, 1, 32
     - mgmt
     - configuration responses
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - scan chains (see Scan)

Pipe i of the top is served by slice instance ``u_slice<i>``. The pipe ports pass to the slice through port buffers only, so they have the slice's timing exactly.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``enq_valid``, ``enq_ready``, ``enq_data``
     - in, out, in
     - 1, 1, 48
     - enqueue descriptor
   * - ``vrd_valid``, ``vrd_data``
     - out
     - 1, 24
     - verdict
   * - ``deq_valid``, ``deq_ready``, ``deq_data``
     - in, out, in
     - 1, 1, 48
     - dequeue descriptor
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 1, 16, 32
     - register request from the top
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 8
     - register response, one byte a cycle
   * - ``pool_occ_bytes``
     - out
     - 28
     - occupancy of class ``tb_time[2:0]``
   * - ``pool_term_class``, ``pool_term_value``
     - in
     - 3, 16
     - pool term broadcast
   * - ``tb_time``, ``tb_tick``, ``tb_epoch``
     - in
     - 24, 1, 1
     - time, PI tick and reset epoch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Descriptor and verdict fields
-----------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``enq_data`` queue
     - [9:0]
     - queue number q; its class is q[2:0]
   * - ``enq_data`` length
     - [23:10]
     - packet length in bytes
   * - ``enq_data`` ECN
     - [25:24]
     - 0 not ECN-capable, 1 ECT(1), 2 ECT(0), 3 CE
   * - ``enq_data``
     - [47:26]
     - ignored
   * - ``vrd_data`` code
     - [1:0]
     - 0 admit, 1 admit with CE mark, 2 drop; 3 is never sent
   * - ``vrd_data`` timestamp
     - [21:2]
     - time[23:4] in the cycle the descriptor was accepted
   * - ``vrd_data`` epoch
     - [22]
     - ``tb_epoch`` in the cycle the descriptor was accepted
   * - ``vrd_data``
     - [23]
     - zero
   * - ``deq_data`` queue, length
     - [9:0], [23:10]
     - as for ``enq_data``
   * - ``deq_data`` timestamp
     - [43:24]
     - the verdict's timestamp, carried by the traffic manager
   * - ``deq_data`` epoch
     - [44]
     - the verdict's epoch, carried by the traffic manager
   * - ``deq_data``
     - [47:45]
     - ignored

Slot schedule and ready
-----------------------

Cycle ``n`` of a slice has slot ``n`` modulo 10. Slot 9 is the sweep slot. After reset the slice clears every row of its ten memories in cycles 0 to 127. ``enq_ready`` and ``deq_ready`` are equal, and are high in exactly the cycles ``n >= 128`` whose slot is not 9. They are low during reset. Nothing else holds them low, so each pipeline accepts exactly 900 descriptors in every 1,000 cycles when offered them. The first cycle in which ready is high is cycle 128, which lets you find cycle 0 from the ports. Row 0 of every memory is cleared while the slice is in reset, and rows 1 to 127 in cycles 1 to 127.

Enqueue
-------

A descriptor accepted in cycle ``c`` gets its verdict in cycle ``c + 4``: ``vrd_valid`` is high in that cycle alone, with ``vrd_data``. Verdicts come in the order of acceptance, and ``vrd_valid`` is low in every other cycle.

A slice enters reset one cycle after its ``core_rst_n`` falls, and ``enq_ready`` and ``deq_ready`` are low from that cycle on. A descriptor accepted before that cycle is taken normally. The verdict due in the cycle in which the slice enters reset is still returned, and none due later. The same holds for a byte of a ``cfg_`` response. At the top, a slice enters reset between 3 and 10 core cycles after ``core_rst_n`` falls at the pin, so descriptors may still be accepted and verdicts returned in those cycles.

For a queue q below ``QUEUES`` (512):

1. The drop-probability word gives p, the queue's drop probability (16 bits, 0x0000 to 0xFFFF).
2. p_eff = min(p + T, 0xFFFF), where T is the last pool term that the slice received for the queue's class (see Pool).
3. The LFSR advances 16 steps and gives the draw r, its low 16 bits after those steps.
4. If r < p_eff the packet meets congestion, and its ECN field decides the code. Without congestion it is admitted (code 0).

   - ECT(1) (1) and CE (3), whose bit 0 is set, carry the L4S identifier. Such a packet is marked (code 1) while p_eff is below 0xFFFF, whatever the MARK_LIMIT of its class, and dropped (code 2) at p_eff = 0xFFFF.
   - ECT(0) (2) is marked if p_eff <= MARK_LIMIT of its class, and dropped otherwise.
   - A packet that is not ECN-capable (0) is dropped.

   The L4S rule follows the section on classification and re-marking of the IETF's "The Explicit Congestion Notification (ECN) Protocol for Low Latency, Low Loss, and Scalable Throughput (L4S)". Release 1.1 and the base layout of release 1.2 apply the ECT(0) rule to ECT(1) and CE as well.

5. An admitted or marked packet adds its length to the arrival record's admitted bytes (modulo 2^28) and 1 to its admitted packets (modulo 2^20), and adds its length to the occupancy of its class. A dropped packet adds 1 to the arrival record's dropped packets, which saturates at 0xFFFF.

A queue number at or above ``QUEUES`` gets code 2, changes no record or occupancy, and adds 1 to ``ENQ_RANGE_ERRORS``. The LFSR still advances 16 steps for it.

LFSR
~~~~

The LFSR is 32 bits, S[31:0]. One step shifts in the feedback f = S[31] xor S[21] xor S[1] xor S[0], giving {S[30:0], f} (the polynomial x^32 + x^22 + x^2 + x + 1). Each accepted enqueue descriptor takes 16 steps, in order of acceptance, so successive draws share no bits. A reset loads ``LFSR_SEED``'s default. A write of ``LFSR_SEED`` loads the new seed into the LFSR, or 1 if the seed is 0, and the register reads back the value written. Write seeds while no enqueue descriptors are offered, since the cycle in which the load takes effect is not specified.

Dequeue
-------

A dequeue descriptor accepted in cycle ``c`` with queue q below ``QUEUES`` and an epoch equal to the current ``tb_epoch``:

1. s = min(((time[23:4] in cycle c) - timestamp) modulo 2^20, 0xFFFF), the sojourn in units of 16 cycles.
2. The departure record's departed bytes gain the length (modulo 2^28) and its departed packets gain 1 (modulo 2^20).
3. The delay average a becomes a + step, where diff = s - a and step = ceil(diff / 2^k) for diff > 0, -ceil(-diff / 2^k) for diff < 0, and 0 for diff = 0. k is ``AVG_SHIFT`` of the class. The average so moves at least one unit toward the sample whenever they differ.
4. The length is subtracted from the occupancy of the class. If the result would be negative the occupancy becomes 0 and ``ERROR_FLAGS[0]`` is set.

A dequeue with q at or above ``QUEUES`` changes nothing and adds 1 to ``DEQ_RANGE_ERRORS``. A dequeue whose epoch differs from the current one changes nothing and adds 1 to ``DEQ_STALE``. A dequeue that is both adds 1 to each counter. Such dequeues are still accepted. The epoch is one bit, so only the packets of the epoch before the current one are found stale (see A core reset alone).

An admission and a dequeue change the occupancy 5 cycles after they are accepted. An admission and a dequeue of the same class in the same cycle both apply to the occupancy. Occupancy saturates at 2^28 - 1.

Same-queue updates
~~~~~~~~~~~~~~~~~~

Updates to one record apply in order of acceptance, whatever their spacing, including back-to-back updates in consecutive cycles. Nothing stalls for them. The result is the same as applying each update to the record left by the one before.

PI sweep
--------

The top raises ``tb_tick`` for one cycle every ``PI_PERIOD`` cycles (default 8,000), first in cycle ``PI_PERIOD - 1`` after reset. A tick counter counts the cycles since the last tick. A write of ``PI_PERIOD`` does not restart it, so the next tick comes when the count reaches the new ``PI_PERIOD - 1``, or in the next cycle if it is already past it. A tick seen in cycle ``t`` while the sweep is idle starts a sweep: queue 0 is served in the first sweep slot after ``t``, queue 1 in the next, and so on to queue ``QUEUES - 1``. A tick seen while a sweep runs adds 1 to ``SWEEP_OVERRUNS`` and is otherwise ignored. At the end of each sweep ``SWEEP_COUNT`` gains 1. A tick in the cycle of the sweep's last slot is counted in ``SWEEP_OVERRUNS``, and one in the next cycle starts a sweep.

While a sweep runs, the sweep slots are counted from the tick that started it. After every 31 slots given to the sweep, the next sweep slot goes to a capture if one is waiting in that slot, and the sweep resumes in the slot after. If no capture is waiting, that slot serves the sweep and counts toward the next group of 31. The first sweep slot after a tick that starts a sweep always serves queue 0, even when a capture is waiting. A sweep that a tick starts during the clear after reset serves queue 0 in the first sweep slot after the clear. So a sweep of 512 queues takes at most 528 sweep slots (5,280 cycles), and one of 768 at most 792 (7,920 cycles).

The sweep slot that serves queue q in cycle ``s``:

1. Reads the queue's arrival and departure records as left by every descriptor accepted before cycle ``s``, and by none accepted after it.
2. Takes d as the delay average, or 0 if admitted bytes equal departed bytes (the queue is empty). An empty queue's stored delay average is cleared to 0 in the same step.
3. Computes delta = floor((ALPHA x (d - TARGET) + BETA x (d - d_old)) / 256) in signed arithmetic, where d_old is the last delay stored with p, and ALPHA, BETA, TARGET are those of the queue's class.
4. Writes p' = min(max(p + delta, 0), P_MAX) and d as the new last delay into the queue's half of its drop-probability word.

The new p is seen by every enqueue descriptor accepted in cycle ``s + 8`` or later, and by none accepted before (L = 8).

Pool
----

Each slice presents the occupancy of class ``tb_time[2:0]`` on ``pool_occ_bytes``. The top sums the eight slices' occupancy for each class into ``CLASS_SUM[c]`` and computes the class's pool term::

    term[c] = min(0xFFFF, (CLASS_SUM[c] > CLASS_LIMIT[c] ? CLASS_TERM[c] : 0)
                        + (TOTAL > SHARED_LIMIT ? SHARED_TERM : 0))

where TOTAL is the sum of the eight ``CLASS_SUM`` registers. It broadcasts the term with its class on ``pool_term_class`` and ``pool_term_value``. A descriptor accepted in cycle c uses the last term received for its class before cycle c. After reset every term is 0. The term that an enqueue uses reflects occupancy from no more than 64 cycles before its acceptance, and the exact cycle is not specified, so check pool terms with steady occupancy. A write of a pool register is used by the terms within 64 cycles after its response.

Management
----------

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every request is a packet of 32-bit words on ``mgmt_in``, and every request gets exactly one response packet on ``mgmt_out``, in the order of the requests. The host may send further requests before the responses arrive. Requests run one at a time, in the order received. ``mgmt_out_ready`` may be held low for any time, and ``mgmt_out_valid`` and ``mgmt_out_data`` hold until the word is taken. A response has started on ``mgmt_out`` once its header is presented there.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [31:28]
     - opcode
     - 1 read, 2 write
   * - [27:24]
     - target
     - 0 to 7 slice, 8 top, 15 all slices (write only)
   * - [23:16]
     - count N
     - 1 to 16 words
   * - [15:0]
     - address
     - address of the first word; word i goes to address + i, modulo 2^16

A read packet is its header alone. A write packet is its header followed by N data words. A packet with opcode 2 is 1 + N words long, whatever its other fields. A packet with any other opcode is one word long.

.. list-table:: Response
   :header-rows: 1

   * - Word
     - Content
   * - header
     - [31:28] opcode, [27:24] target and [15:0] address as in the request; [23:16] the number of data words that follow (N for a good read, else 0)
   * - data
     - read data, one word for each address
   * - status
     - [7:0] status, [31:8] zero

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - malformed: unknown opcode, target 9 to 14, a read of target 15, or N outside 1 to 16
   * - 0x02
     - cut or dropped by a core reset; any data words in the packet are not valid

A malformed packet has no effect beyond its response and ``MALFORMED`` in the top registers. ``MALFORMED`` keeps its count through a reset of either domain alone, so that a host can still read it after recovering, and is cleared only by a power-up (see Resets) or by a write. Accept the data of a response only after a status of 0x00.

Slice access
~~~~~~~~~~~~

The top passes each word of a slice request to the slice as one register access on the ``cfg_`` interface. ``cfg_req_valid`` is high for one cycle, with the shared ``cfg_req_write``, ``cfg_req_addr`` and ``cfg_req_wdata``. The slice answers every access, read or write, with ``cfg_rsp_valid`` high in four consecutive cycles carrying the 32-bit result least significant byte first (0 for a write). The top has at most one access outstanding to each slice. A write to target 15 goes to all eight slices. The slice takes register accesses from cycle 1 on. The top sends none in reset or in cycle 0. How soon the top passes a request to its slice is not specified.

Register reads and writes complete within 16 cycles. Record reads wait for a sweep slot (see Records).

Resets
------

Both reset pins are asynchronous. Inside the block each reset is synchronized to its clock, stretched to at least three management cycles, and passed to the other domain by a request and acknowledge, so each domain knows when the other is in reset. No port accepts a transfer while the logic behind it is in reset: ``p<i>_enq_ready`` and ``p<i>_deq_ready`` are low through a core reset and the clear that follows it, and ``mgmt_in_ready`` is low while the management logic is in reset.

Hold both pins low together for at least 6 management cycles (24 ns) for a power-up. A pin that falls while the other is low, or less than 12 management cycles (48 ns) after the other pin or its own rises, may join that reset: with the other, as both together, and with its own, as the same reset. A pin that falls 12 or more management cycles later starts a reset alone.

Both resets together
~~~~~~~~~~~~~~~~~~~~

This is power-up (see Resets for the timing of the pins). Every register takes its default, every record is cleared, and the epoch is 0. Since the epoch is set to 0 and not inverted, a packet from before a power-up may look current after it: the traffic manager must start empty after a power-up, as it does when the whole device is powered up.

A core reset alone
~~~~~~~~~~~~~~~~~~

Every core register takes its default, the records are cleared, time restarts at 0, and any sweep is abandoned. No verdict due after the slice enters reset is returned (see Enqueue). The epoch is inverted, so dequeues of packets enqueued before the reset are ignored (see Dequeue) and do not corrupt the cleared records.

Because the epoch is one bit, it tells apart only the packets of the current epoch and those of the epoch before it. A packet enqueued before two core resets and dequeued after both carries the current epoch again, and its dequeue is applied to the cleared records like any other. Its bytes and sojourn are then counted against a queue that never admitted it, and its length is taken from the class occupancy, which may underflow. To keep the records sound, dequeue or discard every packet whose verdict was returned before a core reset, and do so before you pull ``core_rst_n`` low for the next core reset.

On the management side:

- An inbound request packet that was cut in mid-stream is taken to its stated length, its remaining words are discarded, and it is answered with status 0x02.
- Every request that was received in full and not yet answered, whether it was waiting in the inbound queue or being executed, is answered with a header (data count 0) and status 0x02, in order.
- A response cut in mid-stream is completed to its stated length with words of 0 and ends with status 0x02.
- A response that has not started on ``mgmt_out`` is replaced by a header (data count 0) and status 0x02.
- While the core is in reset, ``mgmt_in_ready`` is high only to take the tail of a cut packet. New packets wait until the core reset has ended.

A management reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

The management logic returns to idle. ``mgmt_in_ready`` and ``mgmt_out_valid`` fall within 6 management cycles after ``mgmt_rst_n`` falls. A word transferred in those cycles is taken like any other, so a request that it completes may run without a response, and a malformed one may be counted in ``MALFORMED``. The inbound packet in progress, the requests waiting in the inbound queue, and any response not yet sent are dropped without a response. Configuration registers, records and traffic are not affected. A slice access that was outstanding completes in the core domain, and its result is discarded. New requests to that slice wait for it.

Registers
---------

Addresses count 32-bit words. Reads of unlisted addresses return 0, and writes to them or to read-only registers are ignored. Counters wrap at 2^32, and a write of any value clears them. Whether an event in the same cycle as that write is counted is not specified.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x41514D01
     - block identifier
   * - 0x0001
     - ``PI_PERIOD``
     - RW
     - 8000
     - [23:0] cycles between PI ticks; 0 is taken as 1
   * - 0x0002
     - ``TIME``
     - RO
     -
     - [23:0] current time
   * - 0x0003
     - ``QUEUES``
     - RO
     - 512 (768 in ``aqm_top_q768``)
     - queues per slice
   * - 0x0004
     - ``MALFORMED``
     - counter
     - 0
     - malformed request packets
   * - 0x0010 + c
     - ``CLASS_LIMIT[c]``
     - RW
     - 0x7FFFFFFF
     - [30:0] class threshold in bytes
   * - 0x0018 + c
     - ``CLASS_TERM[c]``
     - RW
     - 0
     - [15:0] term added above the class threshold
   * - 0x0020
     - ``SHARED_LIMIT``
     - RW
     - 0x7FFFFFFF
     - [30:0] shared-pool threshold in bytes
   * - 0x0021
     - ``SHARED_TERM``
     - RW
     - 0
     - [15:0] term added above the shared threshold
   * - 0x0028 + c
     - ``CLASS_SUM[c]``
     - RO
     -
     - [30:0] class occupancy summed over the slices

Slice registers (targets 0 to 7, 15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Meaning
   * - 0x0000
     - ``STATUS``
     - RO
     - 0
     - [0] clear done, [1] sweep running
   * - 0x0001
     - ``LFSR_SEED``
     - RW
     - 0x00000001
     - LFSR seed
   * - 0x0002
     - ``ENQ_RANGE_ERRORS``
     - counter
     - 0
     - enqueues with q >= QUEUES
   * - 0x0003
     - ``DEQ_RANGE_ERRORS``
     - counter
     - 0
     - dequeues with q >= QUEUES
   * - 0x0004
     - ``DEQ_STALE``
     - counter
     - 0
     - dequeues whose epoch is not the current one
   * - 0x0005
     - ``SWEEP_OVERRUNS``
     - counter
     - 0
     - ticks seen while a sweep ran
   * - 0x0006
     - ``ERROR_FLAGS``
     - W1C
     - 0
     - [0] occupancy underflow
   * - 0x0007
     - ``SWEEP_COUNT``
     - counter
     - 0
     - completed sweeps
   * - 0x0010 + 8c
     - ``ALPHA[c]``
     - RW
     - 0
     - [11:0] proportional gain of class c
   * - 0x0011 + 8c
     - ``BETA[c]``
     - RW
     - 0
     - [11:0] derivative gain
   * - 0x0012 + 8c
     - ``TARGET[c]``
     - RW
     - 0x0080
     - [15:0] delay target in units of 16 cycles
   * - 0x0013 + 8c
     - ``P_MAX[c]``
     - RW
     - 0xFFFF
     - [15:0] highest p
   * - 0x0014 + 8c
     - ``MARK_LIMIT[c]``
     - RW
     - 0
     - [15:0] highest p_eff that marks instead of dropping
   * - 0x0015 + 8c
     - ``AVG_SHIFT[c]``
     - RW
     - 4
     - [3:0] k of the delay average
   * - 0x0016 + 8c
     - ``OCCUPANCY[c]``
     - RO
     - 0
     - [27:0] class occupancy in bytes
   * - 0x8000 + 8q + w
     - record words
     - RO
     -
     - see Records; q from 0 to 4095. A q at or above ``QUEUES`` is out of range.

Descriptors and sweep slots read a class register some cycles after their acceptance or their slot. So a write of a class register may be seen by the descriptors accepted and the slots served up to 8 cycles before its ``cfg_req_valid``, and is seen by all of them after its response. The cycle between is not specified.

Records
~~~~~~~

A read of word 0 or word 7 of queue q captures both of the queue's records and its drop-probability half-word into a holding register, in one pseudo-update that takes a sweep slot. The capture includes every descriptor accepted before that slot and none after. Word 7 also clears the dropped-packet count in the same step, so a drop by a later descriptor counts from 0. Reads of words 1 to 6 return the holding register at once, without a slot, whatever queue they name, so a host reads a consistent snapshot with word 0 (or 7) followed by words 1 to 6.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0, 7
     - [27:0] admitted bytes (capture; 7 also clears dropped packets)
   * - 1
     - [19:0] admitted packets
   * - 2
     - [15:0] dropped packets
   * - 3
     - [27:0] departed bytes
   * - 4
     - [19:0] departed packets
   * - 5
     - [15:0] delay average
   * - 6
     - [15:0] p, [31:16] last delay

A capture of a queue at or above ``QUEUES`` returns 0 and clears the holding register, without a slot. Captures wait until the clear after reset has finished. While the sweep is idle a capture takes the next sweep slot, and while it runs the capture takes the slot after every 31 sweep slots (see PI sweep). A capture whose ``cfg_req_valid`` is high in cycle x takes the first such sweep slot from cycle x + 2 on, and its response starts 6 cycles after that slot. The holding register reads 0 after reset. Writes to record words are ignored.

A host reaches fewer captures than the slots that a slice offers. The top runs one access at a time, with at most one outstanding to a slice, and a capture's round trip through the top takes about three sweep slots. So a host that keeps captures queued gets every capture slot inside a sweep (one sweep slot in 32), and about one sweep slot in three outside it. The readout times in the table of The derivative of 768 queues count that rate.

The derivative of 768 queues
----------------------------

The derivative ``aqm_top_q768``, with eight ``aqm_slice_q768`` partitions, has the ports, widths, clocks, modes, registers and timing of ``aqm_top`` and ``aqm_slice``. ``QUEUES`` is 768 instead of 512, and everything that this document states in terms of ``QUEUES`` follows from that. The differences that you can see are these:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``aqm_top`` (512)
     - ``aqm_top_q768`` (768)
   * - ``QUEUES`` register (top 0x0003)
     - 512
     - 768
   * - Queue numbers that are errors (enqueue, dequeue, capture)
     - 512 to 1023
     - 768 to 1023
   * - Sweep slots of one sweep, at most
     - 528
     - 792
   * - Last p of a sweep written, cycles after its tick, at most
     - 5,298
     - 7,938
   * - Capture slots that a slice offers in one ``PI_PERIOD`` of 8,000 with captures waiting
     - 288
     - 32
   * - Capture slots that a slice offers in one ``PI_PERIOD`` of 8,800 with captures waiting
     - 368
     - 112
   * - Full readout of every queue of a slice through the management port at 8,000, at most
     - 5 periods, 40,000 cycles
     - 29 periods, 232,000 cycles (211 us at 909 ps)
   * - Full readout of every queue of a slice through the management port at 8,800, at most
     - 4 periods, 35,200 cycles
     - 15 periods, 132,000 cycles (120 us at 909 ps)

The sweep ends inside ``PI_PERIOD`` at both 8,000 and 8,800, so no tick is counted in ``SWEEP_OVERRUNS`` at either period, with or without captures waiting. A sweep of 768 queues takes at most 792 sweep slots because a waiting capture takes one slot after every 31 (24 in all), and the first sweep slot comes at most 10 cycles after the tick, so the last sweep slot is at most 7,930 cycles after the tick and its p is written 8 cycles later. The capture slots of a period are the 24 within the sweep and the sweep slots after it ends (8 at 8,000 and 88 at 8,800). A readout counts one capture for each queue, as a one-word read of word 0 or 7, with no reads of words 1 to 6 between, at the rate that a host reaches (see Records): every capture slot inside the sweep and about one sweep slot in three after it. At 8,000 that is about 107 captures a period at 512 queues and 27 at 768, and at 8,800 about 133 and 53.

Queue q of a derivative slice, for q from 512 to 767, is kept in the second macro of bank q[1:0], at row q[8:2]. Queues q and q + 512 share a bank and a row but not a macro, so updates to them never merge, at any distance. Updates to the same queue merge as *Same-queue updates* states, on queues 512 to 767 as on the others.

Scan
----

``scan_en`` high shifts every chain by one bit per clock. The top's ``scan_in`` and ``scan_out`` bits 4i to 4i + 3 are slice i's chains 0 to 3, bits 32 to 34 are the top's core-domain chains, and bit 35 is its management-domain chain. The flops are muxed-D scan flops whose output is inverted, so a chain may invert its data. The scan shift test flushes every chain. In functional mode ``scan_en`` is low.
