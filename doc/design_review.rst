Design review
=============

The plan was reviewed against the requirements before any design work, by reading only. Each finding is a concrete case that the plan as first written got wrong, worked through step by step. The table gives its severity, the change made to the plan or the reason that none was needed, and the bench run or flow run that covers it. Every serious finding has a test or a run. Rows DR-20 to DR-24 were found in a later reading of the plan, and their fixes are in *Interface and registers*. Rows DR-25 and DR-26 were found in a review of the first routed pass, rows DR-27 to DR-35 in a hand-off review of release 1.1, rows DR-36 to DR-40 in a review of the plan for the 1.1 GHz grade of release 2.0, rows DR-41 to DR-47 in a review of how the metal-only ECO stage of release 1.2 is held to its rules, and rows DR-48 to DR-51 in two readings of the plan's section on the derivative of 768 queues against the requirements and the released design.

Bench runs are named by their ``test`` plusarg. Every bench run passes in sign-off's bench check at both levels in run ``release_09`` (commit ``3e90802``), as it did in ``release_04`` (commit ``8f269bd``), and each serious finding with an RTL fix has a planted fault in ``tests/faults`` that the bench catches (sign-off's ``faults`` check). Each bench check was also seen to fail when the reference model was given the fault that the finding describes (L of 7 or 9, a changed LFSR tap, the unrounded average, no empty-queue rule, no epoch, the 31-slot rule at 30 or 32). The layout runs name their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-01
     - A new p was to apply from the first descriptor after its sweep slot. That descriptor compares in E3, one cycle after the slot, while the delay average is merged only three cycles after it and the PI step needs more. At least four descriptors see the old p, and the reference model and the RTL disagree.
     - serious
     - The new p is written a fixed L = 8 cycles after the slot and holds for descriptors accepted from then on. The specification gives L and the model uses it.
     - test=sweep, a queue swept under back-to-back enqueues and checked descriptor by descriptor
     - passes
   * - DR-02
     - The average was updated as avg + (s >> k) - (avg >> k) on 16 bits with no fraction. With k = 8 an emptied queue (s = 0) stays at 255, and a queue with a steady sojourn of 200 never leaves 0, so p runs to p_max with no queueing.
     - serious
     - The update is avg + ((s - avg) >> k), rounded away from zero, so the average reaches the sample exactly.
     - test=sweep, with constant and with zero sojourn
     - passes
   * - DR-03
     - The sweep did not look at occupancy. A queue that drains with its average at 600 units against a target of 125 keeps d = 600, and its p rises every 8 us while it is empty.
     - serious
     - The sweep slot also reads the arrival record through the enqueue merge. Equal admitted and departed bytes mean empty, so d is 0 and the stored average is cleared.
     - test=sweep, a queue drained above its target, with p checked across sweeps
     - passes
   * - DR-04
     - One LFSR step per descriptor makes successive draws share 15 bits. At p_eff = 0x0100 a drop makes the next drop 1 in 2 instead of 1 in 256, and every slice starts from the same seed.
     - serious
     - The LFSR takes 16 steps per descriptor through a leap-forward network, and each slice has a seed register.
     - test=workload (drop pairs against the model), test=config (a different seed in each slice)
     - passes
   * - DR-05
     - At 768 queues only about 32 sweep slots in 8 us are free, so reading every record takes about 192 us, while a 16-bit dropped count wraps in 73 us at line-rate drops.
     - minor
     - The dropped count saturates, and a capture of word 7 clears it in the same step. Through the management port a full readout of 768 queues takes longer than the finding's estimate, about 232 us at the default period and 1.0 GHz (*Interface and registers*, Records), which the saturation covers as well.
     - test=limits, test=workload (captures with word 7)
     - passes
   * - DR-06
     - A core reset after the header and two data words of an 8-word write leaves the third word on the bus. The decoder, fresh out of reset, takes it as a header and writes arbitrary registers. A response cut after its fourth word leaves the host out of step.
     - serious
     - Framing is done in ``aqm_mgmt_if`` in the management domain. It takes a cut request to its stated length and answers it with status 0x02, and it completes a cut response.
     - test=core_reset, cut in each direction
     - passes
   * - DR-07
     - Through a plain synchronizer a core reset reaches the management side 4 to 12 ns late, so ``mgmt_in_ready`` stays high for one or two management edges while the core is in reset. A 3 ns core reset between two management edges is missed, the FIFO pointers disagree, and an old write is replayed.
     - serious
     - Resets are stretched and passed by request and acknowledge. The FIFO is closed and the pointers frozen before either side clears, and release runs in reverse.
     - test=core_reset, test=mgmt_reset, with short and long resets at random phases in mid-traffic
     - passes
   * - DR-08
     - With synchronous resets and clock gates enabled only by function or ``scan_en``, a gated register such as the LFSR or a class register never sees the reset edge. The LFSR stays unknown, or 0 after a shift, and programmed registers survive a core reset.
     - serious
     - The synchronous reset is ORed into every gate's enable in ``aqm_clock_gate``. Until commit ``8a3eeb9`` the only gates were those of the macro clock pins, and the registers named here loaded through enable muxes, so the finding applied to no register until DR-25 gated them.
     - test=core_reset after programming the registers, and the four-state reset simulation
     - passes
   * - DR-09
     - A management reset while a capture waits for its sweep slot loses the pending state. The next request goes out, the late response is paired with it, and a record comes back as a register value.
     - serious
     - The outstanding flags are in the core domain and survive a management reset. The late response is discarded, and new requests to that slice wait for it.
     - test=mgmt_reset during a slow capture
     - passes
   * - DR-10
     - The sweep is idle during the 128-cycle clear after reset, so a capture then reads a row that may not be cleared yet (row 125 returns the old or an unknown record).
     - serious
     - Captures wait until the clear is done.
     - test=first_access, a capture in the first cycle after a core reset ends
     - passes
   * - DR-11
     - The top's share of 2.0% could not be met with one feed per 40 um bump at about 2.5 W/mm2. With one M6 and M7 track in four reserved, no strap wider than 32 nm is legal there (160 nm needs 72 nm spacing and only 224 nm is free).
     - serious
     - M6 and M7 straps are bundles of minimum-width wires, and wide straps go on M5, M8 and M9. Each bump feeds the straps under its pad, macro clocks are gated by port enable, and the split is 0.6% in a slice and 2.4% at the top.
     - sign-off ir at both levels
     - passes: slice VDD 0.22%, VSS 0.25%; top VDD 0.70%, VSS 0.84% with the slices at their own 31.82 mW at 1.1 GHz (run release_09), after the slice's pins were given as pieces and the top's M7 bundles and M8 straps halved their pitch (top_ir_01 and top_signoff_02 for the earlier 18.7% and 22.0%)
   * - DR-12
     - A 50 ps slice skew budget left out gated branches. A trunk built by hand, with the tree builder run only below its taps, leaves them unbalanced by more than the slice's share, and the total passes 100 ps.
     - serious
     - The tree builder builds the slice tree with the gates inside it, with the nets from pin to cluster drivers held to M5 and M6. The skew budget is 15 + 45 + 20 = 80 ps.
     - the insertion and skew script across both levels
     - passes: skew 82.5 ps across both levels with the gated branches (release_09; 69.5 ps in release_04, 39.5 ps before DR-25 in top_route_04)
   * - DR-13
     - Macro inputs need about 45 ps of added delay at FF, which is four or five buffers each rather than two, or 2,000 to 2,800 cells a slice.
     - minor
     - Counted in the cell and channel budgets.
     - sign-off timing of the slice, hold at FF
     - passes: hold +8.4 ps at FF in the slice (release_09)
   * - DR-14
     - The locked cell count was read as the estimate. The locked figure is 48,000 for the slice and the size check allows 1.5 times it, so this was not a fault.
     - minor
     - None needed. The plan now states both figures.
     - none
     - no test needed
   * - DR-15
     - The budget table had the setup derate the wrong way round.
     - minor
     - Wording corrected.
     - none
     - no test needed
   * - DR-16
     - The top trunk has at least four buffer stages over about 500 um. With RVT clock buffers at SS that is 270 to 290 ps, and with the slice's 300 ps and the 5% late derate the insertion reaches 600 to 620 ps against a limit of 600 ps.
     - serious
     - LVT is named first, so the clock buffers are LVT, about 230 ps at the top and about 557 ps in all with the derate.
     - the insertion and skew script across both levels
     - passes: insertion 484.6 ps across both levels (release_09)
   * - DR-17
     - At the cut between the first two columns the 12 um spine had to carry about 440 nets (request bus, six 33-bit responses, pool words with class numbers, time and scan) against about 330 usable tracks on M4 and M6, before the H-tree and the top's own cells.
     - serious
     - Responses return a byte at a time, the occupancy words carry no class number because it equals the time's low bits, and long runs take a register at the spine's center. The cut comes to about 270 nets.
     - the top's global route, with no overflow in the spine
     - passes: no global-route overflow in the spine, nor anywhere in the top (release_09)
   * - DR-18
     - Outer slice budgets of 470 ps in and 420 ps out left the top 20 ps, less than the port buffer (35 to 45 ps) that sign-off requires.
     - minor
     - 510 ps in and 460 ps out at the slice, which leaves the top 60 ps.
     - sign-off port budgets at both levels
     - passes in the early sdc check
   * - DR-19
     - Above 512 queues a slice has 20 macros, whose stacks of four (134.4 um) do not fit the 82 um slice.
     - minor
     - The floorplan is drawn for 512, and a derivative gets a floorplan of its own.
     - none, only 512 is hardened
     - no test needed
   * - DR-20
     - After a core reset, packets enqueued before it are still buffered. Their dequeues add departures to the cleared records with timestamps from the old time, so the queue never looks empty and its p climbs to p_max for good.
     - serious
     - A reset epoch bit goes out in ``vrd_data[22]`` and comes back in ``deq_data[44]``. A dequeue from an earlier epoch changes nothing and is counted in ``DEQ_STALE``.
     - test=core_reset
     - passes
   * - DR-21
     - A core reset drops complete requests that wait in the inbound queue or are being executed, without a response. Responses come in order, so the host waits for ever.
     - serious
     - Every request received in full and not yet answered gets a header and status 0x02, in order.
     - test=core_reset
     - passes
   * - DR-22
     - A response cut by a core reset is completed with filler words, which the host takes as good data.
     - serious
     - Every response ends with a status word made in the management domain, 0x02 when the response was cut. The host accepts data only after status 0x00.
     - test=core_reset
     - passes
   * - DR-23
     - Reading a record with several 32-bit requests, each with its own pseudo-update, gives counts from different moments under traffic. Admitted bytes read before a burst and departed bytes read after it show a negative occupancy.
     - serious
     - A read of word 0 or 7 captures both records and the p half-word into a holding register in one pseudo-update. Words 1 to 6 read that register without a slot.
     - test=workload and test=collide, captures under traffic
     - passes
   * - DR-24
     - With a short PI period each sweep starts as soon as the last one ends, no sweep slot is left for captures, and configuration stops.
     - serious
     - A waiting capture takes the slot after every 31 sweep slots. A sweep of 768 queues then takes at most 7,920 cycles, within the 8,000 of the default period.
     - test=short_period
     - passes
   * - DR-25
     - The requirements ask for clock gating, and the plan and DR-08 call the LFSR, the class and configuration registers, the capture holding register, the counters and the FIFO storage gated. Only the macro clock pins were gated, and every other bank loaded through an enable mux, so the register clock power was spent in every cycle.
     - serious
     - Every bank of eight flops or more that loads under one enable is gated through ``aqm_clock_gate`` at both levels and in both domains, with its reset ORed into the enable: 71 new gates in the slice and 81 at the top (commit ``8a3eeb9``). The tree builder balances the gated branches.
     - all bench runs, test=core_reset and the four-state reset simulation for the reset through the gates, coverage and mutants, the flat timing script for insertion and skew
     - passes: bench, coverage, mutants and faults at both levels, insertion 484.6 ps and skew 82.5 ps in flat timing (release_09), register clock slew 44.2 ps at TT (gating_01)
   * - DR-26
     - The epoch is one bit. A descriptor that the traffic manager holds across two quick core resets carries the current epoch again, and its dequeue is applied to the cleared records: bytes and sojourn go to a queue that never admitted them, and the class occupancy can underflow.
     - serious
     - No RTL change. *Interface and registers* states the condition that keeps the records sound: every packet from before a core reset is dequeued or discarded before the next core reset, and the traffic manager starts empty after a power-up.
     - test=double_reset, with descriptors held across one and across both resets, checked against the model
     - passes
   * - DR-27
     - No record named the flat worst path, and flat setup (+29.5 ps in release 1.1) lay well below the top's sign-off (+41.4 ps). The worst path lies in the top, and the gap comes from the flow's parasitics and timer. On paths across a slice boundary the top timed by the slice's views was kinder than flat by up to 3.5 ps at setup and 10.9 ps at hold, because flat port budgets counted from a register inside a slice and the views lump each boundary net's inner part into a pin.
     - moderate
     - Flat timing counts the port budgets from the top's own registers, as the top's sign-off does, and reads sign-off's parasitics. The views carry a 1 ps guard on every boundary check and clock-to-output arc, and those that the top's sign-off reads are written from the slice sign-off's own parasitics, since views from the flow's extraction were still up to 1.7 ps kinder. The README gives the flat figure as the block's.
     - ``scripts/boundary_slack.tcl`` in every sign-off run, with the ten worst flat setup and hold paths and their slice and top parts, and its case of a kinder view (runs ``flat_paths_01``, ``release_07`` and ``release_09``)
     - passes
   * - DR-28
     - The top's repair on its routed database took the double-spacing rule off ``core_clk`` and ``mgmt_clk`` (release 1.1), whose pins sat on M4, and the 31 trunk nets that the clock script builds by hand never had the rule. With the spare cells in the base, the router also took trunk nets through M4 and M5 for one-track jogs where the spine's signals filled M6.
     - moderate
     - Clock pins on M6 with the edge around them kept free, the tree's rule on the hand-built trunk, lower M6 capacity for global routing in the spine's middle, stray trunk nets routed again ahead of the others, and a repair stage that stops instead of dropping a rule.
     - the route audit's trunk-rule check and its case ``route_audit_trunk_rule`` (runs ``trunk_rule_01``, ``release_07`` and ``release_09``)
     - passes
   * - DR-29
     - The README named releases by tags, which the landed repository does not hold, and said that only documents changed after ``8f269bd``, where the Makefile, ``.ci/run``, ``scripts/drc_windows.py`` and ``tests/cases`` had changed as well.
     - minor
     - Each release is named by its commit and run, with what changed since.
     - the README's release sections
     - done
   * - DR-30
     - The DRC row did not give the stock-rule markers that sign-off counts without judging (112,014 in 12 rules at the top in release 1.1), nor that antenna is not judged.
     - minor
     - The markers are given by rule at both levels. Antenna is not judged at either level because the kit gives no antenna rules (no ANTENNA statement in its LEFs and none in the deck).
     - run ``drc_unjudged_01`` and the README's DRC row
     - done
   * - DR-31
     - The SRAM has a typical view only. Its ±10% derate was on cell delays alone, so its setup and hold checks stayed at the view's 50 ps against the 55 ps that the budgets plan.
     - moderate
     - The derate covers the macro's checks as well (``-cell_check``). Figures through the macro are marked as estimates.
     - run ``macro_derate_01``, ``make analysis-macro-derate``
     - passes
   * - DR-32
     - Hold at FF is timed on the one extraction that serves every corner, so a die whose wires have less resistance and capacitance was never timed.
     - moderate
     - No change needed: with every wire's R and C 10% lower, hold passes at the slice, the top and flat (+8.7, +11.3 and +8.7 ps on release 1.1, and +8.6, +9.7 and +8.6 ps on release 2.0, whose layout was repaired afresh at FF). The analysis is repeated on each release.
     - runs ``hold_rc_01``, ``release_07`` and ``release_09``, ``make analysis-hold-rc``
     - passes
   * - DR-33
     - Two mutants survive sign-off's mutants check: ``clear_done`` high in the first reset cycle (slice mutant 8) and class 7's occupancy gate open in idle cycles (top control mutant 103). Neither changes a port.
     - minor
     - An assertion for each in the RTL. Sign-off's mutant simulation drops assertions, so each mutant is also planted as a fault, which the assertion catches through the bench.
     - faults ``dr33_clear_done_in_reset`` and ``dr33_gate_open_when_idle`` (run ``mutants_02``)
     - passes, both still counted as survivors by the mutants check
   * - DR-34
     - The README called sign-off's logic cells (10,721 and 9,097) the synthesized cells, which are 10,729 and 9,102, and the plan did not say where the top's cells go from 9,102 synthesized to 20,803 routed.
     - minor
     - The README names each figure, and the plan's Sizes gives the classes of added cells at both levels.
     - ``scripts/cell_classes.py`` (``make cell-classes``)
     - done
   * - DR-35
     - The README's picture showed the slices as empty boxes.
     - minor
     - The picture is drawn from the top's merged GDS, with the slices' own layout in place.
     - ``scripts/gds_image.py`` (``make gds-image``)
     - done
   * - DR-36
     - A register added after the pool's class select shifts bytes into the next class's cycle, because no class number travels with the occupancy, which equals the time's low bits. With class 0 over its threshold and class 1 empty, class 1 packets would get class 0's term and be dropped. A plain lag is no fault, since the specification allows 64 cycles.
     - serious
     - The pool's new stage registers the selected class term together with its class number (``part_class``), so the term leaves with the class it was selected for, and the total compare runs on a round of the class sums ahead of the select. The lag stays well within 64 cycles.
     - test=limits, which prefills every class but one with standing bytes over their limits and leaves class 6 empty; fault ``dr36_pool_stage_after_select``
     - passes
   * - DR-37
     - The listed fixes would add about 133 um2 of padded cells to the slice, against the 120 um2 of synthesized cells that the locked 9,025 um2 leaves at 54%, so the first synthesis would break the utilization target or the outline.
     - serious
     - Each fix was chosen for its area and counted in the plan's *Speed grade 1.1 GHz*. The merge takes the cheaper form, a select in E3 and a two-way select in E4 with a carry-select on the upper byte half, and removes 134 flops, so the slice's synthesized cells fell from 1,744.7 to 1,704.8 um2. The slice keeps release 1.2's outline at 53.82% starting utilization, and the top keeps its formula and die.
     - the floorplan check of starting utilization (``make check-floorplan``) and sign-off's die-area goal at both levels in run ``release_09``
     - passes
   * - DR-38
     - Forwarding "the sum with the forwarded delta" gives wrong records when one queue is updated back to back: two dequeues with s = 200 on an average of 100 with k = 1 give 200 instead of 175, a clear followed by a drop gives 501 instead of 1, and three enqueues of 100 bytes from 1,000 give 1,200 instead of 1,300.
     - serious
     - The merge forwards the newest results in the window (n-1, n-2 and n-3), never deltas, and forms the whole update on the candidate it picks. The clears act after the select (the plan's *Collision merge and the accumulate loop*).
     - test=collide and test=workload; fault ``dr38_forwarded_delta``, which the bench catches in 9 of its 11 runs; ``make check-lockstep``, with collisions at distances 1, 2 and 3 in both pipes and with clearing captures, against release 1.2's RTL
     - passes
   * - DR-39
     - A reset value of 8,800 for ``PI_PERIOD`` makes the first tick 800 cycles later than the locked model expects, so a queue above its target keeps its old p for 800 cycles and verdicts differ.
     - serious
     - The reset value stays 8,000. The integration notes say that the 1.1 GHz grade writes 8,800 for the 8 us sweep and scales targets given in cycles by 1.1 (*Integration notes*, Software).
     - test=sweep and test=first_access; fault ``dr39_period_reset_8800``
     - passes
   * - DR-40
     - An early tick compare registered from the current ``PI_PERIOD`` ticks at 7,999 after a write of 8,800 that lands at count 7,998, where release 1.2 ticks 800 cycles later, and a write that lands at the new period less 2 loses a tick. A deeper PI that reads alpha or beta a cycle later takes a write that release 1.2 did not.
     - moderate
     - The early compare is made on the next count and the next ``PI_PERIOD``, a write in flight included. The PI still samples the target in S4, alpha and beta in S5 and ``P_MAX`` in S6, as release 1.2 does, and carries them down its pipeline. The locked bench never writes a class register while a sweep runs, so it cannot see a late sample, and the lockstep check covers that part.
     - test=config and test=short_period; fault ``dr40_tick_from_current_period``; ``make check-lockstep``, with ``PI_PERIOD`` written at count ``PI_PERIOD - 2`` and at the new period less 2 and class registers written in the PI's sampling cycles, against release 1.2's RTL, which catches fault ``dr40_pi_parameters_late`` (case ``lockstep_dr40``) where the locked bench misses it
     - passes; the locked bench alone misses a late sample of alpha or beta
   * - DR-41
     - The ECO stage could route nets that the edit did not touch. After a stop for a pin without access it routed again every net that the error text named, and it never compared wiring, so in release 1.2 the router's move of ``_04222_`` and ``_04234_`` by 36 to 54 nm went unreported. Router violations were counted but did not fail the stage.
     - moderate
     - The stage fails on any router violation and on any net outside its touched list whose wiring changed, comparing every net's wires and vias with the base's. Further nets come only from the change's nets file in ``eco/``, each listed to move or to route with its reason. The L4S change lists the two nets to move.
     - cases ``eco_route_violations``, ``eco_route_moved`` and ``eco_route_unmoved``, run ``eco_stage_01``
     - passes
   * - DR-42
     - The ECO route was set up unlike the base's: no hold of the clock trunk on its layers, no M5 keep-outs at the macro pin edges, and the pins were rewired before the incremental global route was opened.
     - moderate
     - The stage sets the route up as the base's routing stages do, the keep-outs from the same procedure as the global route's, and opens the incremental route before the first pin is rewired.
     - run ``eco_stage_01``, whose layout equals that of release 1.2 DEF for DEF
     - done
   * - DR-43
     - ``make signoff`` left ``drc-eco-coverage`` out of the ECO's checks, so a window of a rerouted net that no DRC run had checked failed nothing.
     - moderate
     - ``make checks-eco`` runs it, and ``make signoff`` makes the further draws on the changed slice (``ECO_DRAW_SEEDS``) before it.
     - case ``drc_eco_unchecked``, run ``eco_stage_01``
     - passes
   * - DR-44
     - The frozen tables kept too little. At the slice ``logic`` was not kept. At the top the check started from the base's netlist against a DEF copied from the same base, so it could not fail.
     - moderate
     - The slice keeps ``logic``, with the 18 registers whose next state the change decides as exceptions and a written reason. Sign-off takes neither the base top's DEF nor its database as the start, so the top's configuration and the plan state that ``scripts/metal_only.py`` alone holds the top.
     - sign-off's frozen check in run ``eco_stage_01``, which fails on the 18 registers without the exceptions
     - passes at the slice; the top as stated
   * - DR-45
     - ``scripts/metal_only.py`` had no case for a turned cell, another placement status, an added or removed instance, or an ECO DEF that is missing or cut off.
     - minor
     - No change to the script, which reports each. The cases are added.
     - cases ``metal_only_turned``, ``metal_only_status``, ``metal_only_added``, ``metal_only_removed``, ``metal_only_cut_def`` and ``metal_only_no_def``
     - passes
   * - DR-46
     - The final stages counted the spares by name alone, and the spare flop stayed free of dont_touch through routing and the final stage.
     - moderate
     - The final stages and the ECO stage check every spare's master against the mix, its dont_touch, its inputs on the group's tie net and its open outputs. The spares that the ECO stage used, by its own list, are the exception. The clock tree stage of each level makes the spare flops dont_touch right after their tree is built.
     - case ``spare_check``, run ``eco_stage_01``
     - passes
   * - DR-47
     - The records disagreed: "the 18 new nets" of a patch of 17 gates, 38 against 40 nets routed again, the eleventh of twelve bench runs where eleven are listed, and the plan's "moves the changed registers' inputs" where the patch moves the comparator's limit inputs.
     - minor
     - Corrected where each stands. The ECO routes its 38 touched nets again, and 40 nets have other wiring with the two that the router moves.
     - the README, the plan's *Metal-only ECO*, runs ``eco_slice_01``, ``eco_signoff_01``, ``l4s_bench_01`` and the runs table
     - done
   * - DR-48
     - Every macro's signal pins are on M4 along one long edge, so each column of macros needs a channel facing it and at most two columns share one. Ten columns take 83.6 um of the 145 um core, and four record channels of release 2.0's 16 um already make 147.6 um before the verdict and sweep channels. Each pipeline's write nets also reach eight macros in two channels.
     - serious
     - Each bank's two macros stand in one column against the spine edge over a 26.1 um band of rows for the port, register and pipeline logic. Record columns face 9.5 um channels in pairs, and the drop-probability columns face 11.0 um verdict and sweep channels (the plan's Slice floorplan of the derivative). The placement's repair buffers the write nets, and the hold repair adds about as many buffers as in release 2.0, so no buffer is placed by hand.
     - the derivative's first placement: channel densities of 4.5% to 41.8% against 21.1% to 48.7% in release 2.0's, write address into the macros +348 ps and the write mask +152 ps at SS, 1,336 hold buffers against 1,401 (``scripts/channel_density.tcl``, run ``q768_first_pass_01``)
     - done
   * - DR-49
     - The plan sized a core of 13,700 um2 and then gave 147 by 95 um as the slice die. With release 2.0's core margins that core would be 13,467 um2 and the starting utilization 55.1%, outside the floorplan check's 0.5 points.
     - minor
     - The floorplan sizes the core at 54% from the first synthesis and solves the die's shape from the block's 3:1 rule, which gives a core of 13,701 um2 and a die of 148.608 x 95.580 um.
     - the floorplan check of starting utilization on the derivative's first synthesis (54.00%), run ``q768_first_pass_01``
     - passes
   * - DR-50
     - The top's trunk grows from about 450 to 539 um. At the plan's rate it takes about 276 ps, and with the slice's 300 ps the insertion is 605 ps with the 5% late derate, against 600. Skew had 17.5 ps of margin in release 2.0, with both extremes at top sinks.
     - serious
     - A clock budget for the derivative (the plan's Clock of the derivative): the trunk at most 276 ps with 18 ps of skew, the slice from its pin to its sinks at most 290 ps with 45 ps of skew, the top's sinks within 20 ps, 594 ps derated and 83 ps of skew. The slice's first tree was measured against it before the RTL freeze.
     - the slice's first clock tree (175.4 to 194.4 ps, 19.0 ps of skew), and the project's insertion and skew check across both derivative levels in runs ``q768_first_pass_01`` (536.7 ps and 58.5 ps) and ``q768_signoff_02`` (526.1 ps and 47.1 ps)
     - passes
   * - DR-51
     - The derivative's slice is release 2.0's slice RTL at 768 queues, so a lockstep comparison with it cannot fail on logic that only 768 queues use. Queue 5 followed a cycle later by queue 517 shares bank and row, and a merge keyed on bank and row would forward queue 5's result into 517, which no listed run creates.
     - moderate
     - ``test=upper`` at 768 queues collides q with q + 512 at distances 1 to 4 on both pipelines, in both orders, around the sweep slots and the capture slots, and one queue with itself on queues 577 to 640, against the model. The lockstep comparison is kept as a check that the RTL did not drift.
     - ``test=upper``, and the planted fault ``dr51_merge_keyed_on_bank_row``, which ``test=upper`` catches at cycle 8,319 (sign-off's faults check at ``aqm_slice_q768``), while the same patch passes every run at 512 queues
     - passes
