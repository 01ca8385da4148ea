grade_timing_01: release 1.2 at 909 ps, setup endpoints by cone
================================================================

Release 2.0 closes the block at a 909 ps core period. This run times the routed databases of release 1.2
(run ``release_07``) against the constraints in ``constraints/``, which are already at 909 ps, with no
change to the layout. It lists every setup endpoint that fails at 909 ps or has less than 91 ps of slack,
groups the endpoints by cone and names the cause of each cone's worst path, at the slice, at the top and
flat. Hold at FF was timed as well.

What was run
------------

The new ``make analysis-endpoint-cones`` ran ``scripts/endpoint_cones.tcl`` in the place-and-route tool's
timer with 4 threads, on sign-off's netlists and extracted parasitics of ``aqm_slice_eco`` and
``aqm_top_eco`` and on the slice views that the top's sign-off read, those written from sign-off's own
parasitics of the slice. ``BUILD`` stands for the build folder of run ``release_07``::

    make analysis-endpoint-cones CONES_SIGNOFF=BUILD/signoff CONES_SLICE=aqm_slice_eco \
        CONES_TOP=aqm_top_eco CONES_VIEWS=BUILD/eco/slice/signoff_views

It times each level and corner in a run of the timer of its own, as sign-off does, with
``SIGNOFF_MODE=func`` in the environment, so the SDC holds ``scan_en`` at 0 by case analysis. Each run
reads the parasitics before and again after the SDC, with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists and parasitics
     - Constraints
   * - slice
     - the slice's ``final.v`` and its ``SS.spef`` or ``FF.spef``
     - ``aqm_slice_func.sdc``
   * - top
     - the top's ``final.v`` and SPEF, each slice as ``aqm_slice_ss.lib`` or ``aqm_slice_ff.lib``
     - ``aqm_top_func.sdc``
   * - flat
     - both netlists, the slice's SPEF for each of the eight copies and the top's
     - ``aqm_top_func.sdc``, with the port budgets counted from the top's own registers as in
       ``flat_timing.tcl``

Setup was timed at SS with thresholds of 0 and 91 ps, hold at FF with thresholds of 0 and 10 ps. The six
runs took 17 s together. ``make check-flat`` then ran ``scripts/flat_timing.tcl`` on the same netlists
and parasitics (``FLAT_INPUTS`` as ``signoff_flat_inputs`` gives them, and ``SIGNOFF_MODE=func``), which
times both corners in one run of the timer.

A cone is the register name with its bit indices removed (``u_deq.u_merge.newest``), or a macro with its
pin name, also without indices (``u_dep1.u_macro/waddr_in``). Flat, a cone inside the slice counts every copy
(``aqm_slice/u_pi.alpha_high``). For each cone's worst path the script gives the data delay split into
cells and wires, the number of cells, the launch and capture clock arrivals, the reconvergence credit
(CRPR) and whether the path starts or ends at a macro pin. The cause is the clock arrival where the launch
clock comes later than the capture clock by at least the shortfall once the CRPR is taken off, then a
macro arc where the path starts or ends at an SRAM or, at the top, a slice view, then the wires where
they carry a third or more of the data delay, and otherwise the logic depth. The shortfall is measured
against 0 ps for a cone that fails and against 91 ps for the others.

Results
-------

.. list-table:: Setup at SS and hold at FF, functional mode, 909 ps
   :header-rows: 1

   * - Level
     - Worst setup (ps)
     - Total negative (ps)
     - Failing endpoints
     - Under 91 ps
     - Worst hold at FF (ps)
   * - slice
     - -41.7
     - -1,344.0
     - 57 in 9 cones
     - 371 in 27 cones
     - +9.2
   * - top, by the views
     - -61.1
     - -528.9
     - 35 in 9 cones
     - 181 in 27 cones
     - +4.1
   * - flat
     - -61.1
     - -11,174.1
     - 491 in 18 cones
     - 3,061 in 51 cones
     - +5.3 (+8.8 in ``flat_timing.tcl``)

``flat_timing.tcl`` gave the same setup figures::

    flat: FAIL setup ss worst slack -61.1 ps, total negative -11174.1 ps
    flat: pass hold ss worst slack 23.9 ps, total negative 0.0 ps
    flat: pass setup ff worst slack 243.4 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.8 ps, total negative 0.0 ps
    flat: pass insertion 504.6 ps at u_pool.g_sum[0].sum[16]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 86.1 ps, from 418.5 ps at u_mgmt_if.u_outbound.storage[462]$_DFF_P_/CLK, at most 100 ps

In the tables below, the launch minus capture column is the difference of the two clock arrivals as the
path report gives them, before the CRPR in the next column is taken off.

.. list-table:: Slice alone, setup at SS, every cone under 91 ps
   :header-rows: 1

   * - Cone
     - Failing at 909 ps
     - Under 91 ps
     - Worst slack (ps)
     - Launch minus capture (ps)
     - CRPR (ps)
     - Cause
   * - ``u_deq.u_merge.newest``
     - 8
     - 33
     - -41.7
     - +26.0
     - 10.3
     - logic depth
   * - ``u_pi.alpha_high``
     - 5
     - 10
     - -35.2
     - +25.1
     - 11.6
     - logic depth
   * - ``u_pi.probability_next``
     - 15
     - 16
     - -32.2
     - +40.4
     - 5.6
     - clock arrival
   * - ``u_pi.alpha_low``
     - 3
     - 10
     - -31.0
     - +26.1
     - 11.6
     - logic depth
   * - ``u_enq.u_merge.newest``
     - 5
     - 16
     - -30.4
     - +27.3
     - 11.6
     - logic depth
   * - ``u_occupancy.g_class.bytes``
     - 14
     - 188
     - -27.1
     - +11.8
     - 11.6
     - logic depth
   * - ``u_enq.e4_length_add``
     - 2
     - 14
     - -22.2
     - +27.5
     - 11.6
     - logic depth
   * - ``u_pi.beta_low``
     - 3
     - 10
     - -17.0
     - +26.9
     - 18.7
     - logic depth
   * - ``u_pi.beta_high``
     - 2
     - 8
     - -13.8
     - +28.0
     - 5.6
     - clock arrival
   * - ``u_occupancy.underflow``
     - 0
     - 1
     - +6.5
     - +28.3
     - 11.6
     - logic depth
   * - ``u_enq.u_lfsr.state``
     - 0
     - 3
     - +17.7
     - +29.3
     - 29.2
     - logic depth
   * - ``u_enq.e2_draw``
     - 0
     - 3
     - +22.5
     - +40.3
     - 5.6
     - logic depth
   * - ``u_regs.u_response.shift``
     - 0
     - 19
     - +30.0
     - +12.3
     - 5.6
     - logic depth
   * - ``u_dep1.u_macro/waddr_in``
     - 0
     - 5
     - +40.4
     - +19.4
     - 5.6
     - macro arc
   * - ``u_dep3.u_macro/waddr_in``
     - 0
     - 5
     - +42.7
     - +18.5
     - 5.6
     - macro arc
   * - ``u_enq.e4_drop_add``
     - 0
     - 1
     - +44.7
     - +29.4
     - 11.6
     - logic depth
   * - ``u_enq.verdict``
     - 0
     - 2
     - +45.1
     - +28.3
     - 11.6
     - logic depth
   * - ``u_slot.ready``
     - 0
     - 1
     - +56.8
     - +29.3
     - 11.6
     - logic depth
   * - ``u_sweep.group_count``
     - 0
     - 5
     - +58.0
     - +32.6
     - 0.0
     - logic depth
   * - ``u_pi.error_target``
     - 0
     - 3
     - +62.1
     - +25.6
     - 5.6
     - logic depth
   * - ``u_deq.d1_queue``
     - 0
     - 6
     - +65.1
     - +26.9
     - 11.6
     - logic depth
   * - ``u_enq.e1_queue``
     - 0
     - 3
     - +65.4
     - +26.7
     - 11.6
     - logic depth
   * - ``u_regs.g_count.count``
     - 0
     - 2
     - +66.9
     - +28.1
     - 27.9
     - logic depth
   * - ``u_enq.e4_count_add``
     - 0
     - 1
     - +69.9
     - +26.3
     - 18.2
     - logic depth
   * - ``u_pi.delay``
     - 0
     - 3
     - +81.8
     - +9.4
     - 5.6
     - logic depth
   * - ``u_dep0.u_macro/waddr_in``
     - 0
     - 2
     - +89.0
     - +22.3
     - 5.6
     - clock arrival
   * - ``u_arr1.u_macro/waddr_in``
     - 0
     - 1
     - +90.5
     - +19.1
     - 5.6
     - clock arrival

.. list-table:: Top by the slice views, setup at SS, every cone under 91 ps
   :header-rows: 1

   * - Cone
     - Failing at 909 ps
     - Under 91 ps
     - Worst slack (ps)
     - Launch minus capture (ps)
     - CRPR (ps)
     - Cause
   * - ``u_time_base.tick``
     - 1
     - 1
     - -61.1
     - +90.8
     - 18.6
     - clock arrival
   * - ``u_pool.west_sum``
     - 2
     - 4
     - -39.2
     - +58.4
     - 18.6
     - clock arrival
   * - ``u_pool.pair_total``
     - 16
     - 70
     - -32.5
     - +102.1
     - 18.6
     - clock arrival
   * - ``u_spine_column0.occ_sum``
     - 1
     - 3
     - -31.1
     - +59.8
     - 25.0
     - clock arrival
   * - ``u_cfg_engine.malformed_count``
     - 2
     - 23
     - -24.8
     - +58.1
     - 57.6
     - logic depth
   * - ``u_pool.g_sum.over``
     - 2
     - 8
     - -16.6
     - +19.0
     - 18.6
     - logic depth
   * - ``u_pool.slice_total``
     - 1
     - 8
     - -13.8
     - +56.6
     - 18.6
     - clock arrival
   * - ``u_pool.term_value``
     - 9
     - 16
     - -12.9
     - +62.3
     - 52.1
     - logic depth
   * - ``u_pool.total_over``
     - 1
     - 1
     - -6.9
     - +98.1
     - 18.6
     - clock arrival
   * - ``u_pool.total``
     - 0
     - 5
     - +19.0
     - +73.4
     - 25.1
     - logic depth
   * - ``u_spine_column3.occ_sum``
     - 0
     - 3
     - +42.6
     - +62.4
     - 51.8
     - logic depth
   * - ``u_pool.reg_rdata``
     - 0
     - 10
     - +43.2
     - +56.4
     - 18.6
     - logic depth
   * - ``u_cfg_engine.local_rdata``
     - 0
     - 9
     - +54.7
     - +35.1
     - 18.6
     - logic depth
   * - ``u_pool.east_sum``
     - 0
     - 3
     - +55.3
     - +62.1
     - 51.8
     - logic depth
   * - ``p4_enq_ready``
     - 0
     - 1
     - +58.7
     - -112.2
     - 18.6
     - macro arc
   * - ``p0_enq_ready``
     - 0
     - 1
     - +59.5
     - -112.2
     - 18.6
     - macro arc
   * - ``u_spine_column2.occ_sum``
     - 0
     - 3
     - +63.9
     - +72.5
     - 25.1
     - clock arrival
   * - ``p4_deq_ready``
     - 0
     - 1
     - +64.8
     - -112.2
     - 18.6
     - macro arc
   * - ``p0_deq_ready``
     - 0
     - 1
     - +65.5
     - -112.2
     - 18.6
     - macro arc
   * - ``p5_enq_ready``
     - 0
     - 1
     - +70.6
     - -109.0
     - 18.6
     - macro arc
   * - ``p1_enq_ready``
     - 0
     - 1
     - +72.8
     - -109.1
     - 18.6
     - macro arc
   * - ``p5_deq_ready``
     - 0
     - 1
     - +75.4
     - -109.0
     - 18.6
     - macro arc
   * - ``u_cfg_engine.u_gate_request.u_icg``
     - 0
     - 1
     - +76.3
     - +173.5
     - 18.6
     - clock arrival
   * - ``u_pool.quad_total``
     - 0
     - 3
     - +76.8
     - +72.8
     - 25.1
     - clock arrival
   * - ``p1_deq_ready``
     - 0
     - 1
     - +76.8
     - -109.1
     - 18.6
     - macro arc
   * - ``u_cfg_engine.u_gate_malformed_count.u_icg``
     - 0
     - 1
     - +79.2
     - +159.6
     - 35.3
     - clock arrival
   * - ``u_mgmt_if.u_inbound.u_gate_read_pointer.u_icg``
     - 0
     - 1
     - +90.8
     - +263.5
     - 18.6
     - clock arrival

.. list-table:: Flat, setup at SS, the cones that fail at 909 ps
   :header-rows: 1

   * - Cone
     - Copies
     - Failing at 909 ps
     - Under 91 ps
     - Worst slack (ps)
     - Launch minus capture (ps)
     - CRPR (ps)
     - Cause
   * - ``u_time_base.tick``
     - 0
     - 1
     - 1
     - -61.1
     - +90.8
     - 18.6
     - clock arrival
   * - ``aqm_slice/u_deq.u_merge.newest``
     - 8
     - 64
     - 264
     - -41.7
     - +63.5
     - 47.7
     - logic depth
   * - ``u_pool.west_sum``
     - 0
     - 2
     - 4
     - -39.2
     - +58.4
     - 18.6
     - clock arrival
   * - ``aqm_slice/u_pi.alpha_high``
     - 8
     - 40
     - 80
     - -35.2
     - +62.5
     - 49.1
     - logic depth
   * - ``u_pool.pair_total``
     - 0
     - 16
     - 70
     - -32.5
     - +102.1
     - 18.6
     - clock arrival
   * - ``aqm_slice/u_pi.probability_next``
     - 8
     - 120
     - 128
     - -32.2
     - +76.9
     - 42.2
     - clock arrival
   * - ``u_spine_column0.occ_sum``
     - 0
     - 1
     - 3
     - -31.1
     - +59.8
     - 25.0
     - clock arrival
   * - ``aqm_slice/u_pi.alpha_low``
     - 8
     - 24
     - 80
     - -31.0
     - +63.5
     - 49.1
     - logic depth
   * - ``aqm_slice/u_enq.u_merge.newest``
     - 8
     - 40
     - 128
     - -30.4
     - +64.3
     - 48.7
     - logic depth
   * - ``aqm_slice/u_occupancy.g_class.bytes``
     - 8
     - 112
     - 1504
     - -26.5
     - +48.7
     - 48.6
     - logic depth
   * - ``u_cfg_engine.malformed_count``
     - 0
     - 2
     - 23
     - -24.8
     - +58.1
     - 57.6
     - logic depth
   * - ``aqm_slice/u_enq.e4_length_add``
     - 8
     - 16
     - 112
     - -22.2
     - +64.5
     - 48.6
     - logic depth
   * - ``aqm_slice/u_pi.beta_low``
     - 8
     - 24
     - 80
     - -17.0
     - +63.4
     - 55.3
     - logic depth
   * - ``u_pool.g_sum.over``
     - 0
     - 2
     - 8
     - -16.6
     - +19.0
     - 18.6
     - logic depth
   * - ``u_pool.slice_total``
     - 0
     - 1
     - 8
     - -13.8
     - +56.6
     - 18.6
     - clock arrival
   * - ``aqm_slice/u_pi.beta_high``
     - 8
     - 16
     - 64
     - -13.7
     - +65.0
     - 42.6
     - clock arrival
   * - ``u_pool.term_value``
     - 0
     - 9
     - 16
     - -12.9
     - +62.3
     - 52.1
     - logic depth
   * - ``u_pool.total_over``
     - 0
     - 1
     - 1
     - -6.9
     - +98.1
     - 18.6
     - clock arrival

The flat run fails in the nine cones of the slice, in every copy, and in the nine of the top, with the
worst slack of each within 0.6 ps of its own level's. Its other 33 cones under 91 ps are those of the two levels as
well. Three of the slice's near cones (``u_dep0.u_macro/waddr_in``, ``u_arr1.u_macro/waddr_in`` and
``u_sweep.group_count``) have more than 91 ps flat, because the copies share more of the clock tree with
the top and the input budgets count from a top register.

Causes
------

In the slice every failing cone is deep logic. The worst paths pass 17 to 27 cells, and their wires add
less than 9 ps to more than 835 ps of cell delay. On seven of the nine the launch clock comes 25 to 28 ps
after the capture clock, and the CRPR gives 5.6 to 18.7 ps of that back, the part that the 5% late and
early derates put on the shared clock path. Only on ``u_pi.probability_next`` (40.4 ps, 5.6 ps of credit)
and ``u_pi.beta_high`` (28.0 ps, 5.6 ps of credit) does the rest cover the shortfall. From the worst
path of the collision merge::

       0.77  152.02 ^ u_deq.u_merge.use_older$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
            1041.58   data arrival time
       0.45 1034.98 ^ u_deq.u_merge.newest[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -30.00 1004.98   clock uncertainty
      10.26 1015.24   clock reconvergence pessimism
     -15.34  999.90   library setup time
             -41.68   slack (VIOLATED)

At the top the late launch clock is the main cause. The tick compare, the pool's pair sums and the pool's
total compare launch from registers behind a clock gate (an ``ICGx1`` and its cluster buffer). The tick
compare launches from ``u_time_base.tick_threshold`` 90.8 ps after the capture clock of
``u_time_base.tick``. The pair sums launch from ``u_pool.g_sum[*].sum``, whose gate alone takes 126.1 ps,
102.1 ps after their capture clock::

       0.14  266.62 ^ u_pool.g_sum[7].u_gate_sum.u_icg/CLK (ICGx1_ASAP7_75t_L)
     126.10  392.72 ^ u_pool.g_sum[7].u_gate_sum.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      82.85  490.36 ^ clock_gate_cluster140_buf/Y (BUFx8_ASAP7_75t_L)
       7.13  497.49 ^ u_pool.g_sum[7].sum[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            1308.23   data arrival time
       1.05 1304.42 ^ u_pool.pair_total[3][20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      18.61 1293.03   clock reconvergence pessimism
             -32.48   slack (VIOLATED)

The pool's west sum and slice totals and the spine's column 0 occupancy sum launch 56.6 to 59.8 ps after
their capture clocks with no gate on the way, from the spread of the top's tree.
``u_cfg_engine.malformed_count``, ``u_pool.g_sum.over`` and ``u_pool.term_value`` are deep logic (20 to 25
cells), where the credit leaves at most 10.2 ps of the difference. No listed cone is set by its wires (9.5% of the data delay at most, on
``u_pi.delay``). Macro arcs lie only on near cones, the slice's paths into the SRAM write address
(+40.4 ps and more) and the top's ready outputs, which start at a slice view (+58.7 ps and more).

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold (ps)
     - Within 10 ps
     - Worst path
   * - slice
     - +9.2 (sign-off +9.2)
     - 8 endpoints in 6 cones
     - ``u_regs.g_class[4].avg_shift[3]$_SDFFE_PP0P_`` to ``u_regs.g_count[3].count[13]$_SDFF_PP0_/SI``
   * - top, by the views
     - +4.1 (sign-off +3.7)
     - 186 endpoints in 4 cones
     - ``p2_enq_valid`` to ``u_slice2/enq_valid``
   * - flat
     - +5.3
     - 200 endpoints in 15 cones
     - ``p2_enq_valid`` to ``u_slice2/u_enq.e1_desc``

No endpoint fails hold. Every top endpoint within 10 ps is a descriptor input of a slice, fed from a
port whose budget counts from the register nearest the mean clock arrival.

The figures used so far
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Was
     - This run
   * - slice endpoints under 91 ps at 1.0 GHz
     - 57
     - 57, the same endpoints failing at 909 ps
   * - slice cones
     - 6
     - 9 by register name, since the PI's alpha and beta products are each split into a high and a low
       half and the merge fails in both pipelines
   * - slice worst at 909 ps
     - 42 ps short, the collision merge
     - -41.7 ps, ``u_deq.u_merge.newest[58]``
   * - top endpoints under 91 ps at 1.0 GHz
     - 34, nearly all in the pool
     - 34 with 30 in the pool by sign-off's report, 35 with 31 in the pool at 909 ps here
   * - flat worst at 909 ps
     - 61 ps short, on the tick compare and the pool pair sums
     - -61.1 ps on the tick compare, but the pair sums are 32.5 ps short, after the slice's merge
       (-41.7 ps), the pool's west sum (-39.2 ps) and the PI's alpha (-35.2 ps)
   * - launch after capture, tick compare, flat, release 1.1
     - 80 ps
     - 80.1 ps on the flow's parasitics of release 1.1, 83.1 ps on sign-off's, 90.8 ps in release 1.2
   * - launch after capture, PI path, flat, release 1.1
     - 59 ps
     - 59.3 ps (``u_pi.beta_high``) on the flow's parasitics of release 1.1, 59.8 ps on sign-off's,
       62.5 ps on ``u_pi.alpha_high`` in release 1.2 with 49.1 ps of credit
   * - launch after capture, merge path, slice sign-off, release 1.2
     - 26 ps
     - 26.0 ps (152.0 against 126.0 ps) with 10.3 ps of credit

The release 1.1 figures come from the same make target on the build of run ``release_05`` and from the
script run flat on that build's ``final_ss.spef`` of both levels, which its flat check read. There the
flat worst was -61.5 ps on the tick compare with the pair sums next at -58.8 ps, as the flat figure
describes.

Flat, the launch minus capture of every slice path grows to about 63 ps, because the top's trunk adds
about 48 ps of late and early derate on the shared clock path. The CRPR gives that back, and the net
difference is that of the slice alone (15.8 ps on the merge). A raw difference is no cause by itself.

The place-and-route tool's timer agrees with sign-off's report at the slice, whose +49.38 ps at 1.0 GHz
comes to -41.62 ps at 909 ps against -41.68 ps here. At the top it is 8.2 ps harsher on the tick compare, which sign-off's timer makes -52.9 ps
at 909 ps (+38.1 ps at 1.0 GHz), and 5.4 ps harsher on ``u_pool.term_value[4]`` (-0.8 against +4.6 ps),
the 35th endpoint. Most of it is ``_14790_`` (``OA331x1_ASAP7_75t_R``), 64.2 against 58.7 ps, the cell
whose arcs the two timers take differently.

Not checked
-----------

- TT, and the shift mode, which sign-off times with the same constraints apart from ``scan_en``.
- Recovery, removal and gated-clock checks, which sign-off turns on and the script does not. The clock
  gates' own setup arcs are timed (``u_cfg_engine.u_gate_request.u_icg`` at +76.4 ps).
- The cones in sign-off's timer at 909 ps. Only its reports at 1.0 GHz were read.
- Sign-off itself, since the layout is unchanged. The new script case (no slice netlist, which must fail
  with "input missing") was run alone, not ``make test-script-cases``.
