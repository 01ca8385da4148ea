l4s_bench_01: bench and model for the L4S marking rule
======================================================

Stage reached: the model and bench change of the L4S marking ECO, as the patch
``eco/l4s_mark_1_bench.patch``, run by sign-off's ``design`` and ``bench`` checks on the RTL of release
1.1 through ``signoff/aqm_slice_eco.toml``, and by ``design``, ``bench`` and ``coverage`` on both levels
with the RTL change applied to a scratch copy of the ECO sources. No RTL patch exists yet, and no layout
was built.

Step 4 of the Enqueue section of Interface and registers now marks a congested ECT(1) or CE packet
whatever the MARK_LIMIT of its class, as long as p_eff is below 0xFFFF, and drops it at 0xFFFF. ECT(0)
keeps the MARK_LIMIT rule. Release 1.1 applies the ECT(0) rule to all three codes, so the two rules
differ for ECT(1) and CE above MARK_LIMIT (marked now, dropped before) and at p_eff = 0xFFFF with a
MARK_LIMIT of 0xFFFF (dropped now, marked before).

Model and bench
---------------

The model's enqueue takes the code of a congested packet from one function that follows the new step
4, and it keeps the p_eff, MARK_LIMIT and congestion of the last enqueue, so that the bench can sort
every congested packet of every run by its ECN value and p_eff region.

The new run ``+test=ecn`` (the last of eleven) sets p through the sweep. Every class gets ALPHA
4095, BETA 0, TARGET 0 and AVG_SHIFT 0, and queue 8 + c of every slice gets two packets of 100 bytes and
one departure with a sojourn of 5000. The queue then holds a packet with an average of 5000, and the
sweep after the tick at cycle 8000 takes its p to P_MAX of its class (delta = 79,980). Queues with no
standing packet keep p = 0. The pool term comes from CLASS_LIMIT = 0 at the top, which gives each class
its CLASS_TERM while the standing packets hold its occupancy above 0. Slices 0 to 3 use this table:

.. list-table::
   :header-rows: 1

   * - Class
     - p (P_MAX)
     - T (CLASS_TERM)
     - p_eff
     - MARK_LIMIT
     - Regions
   * - 0
     - 0x4000
     - 0
     - 0x4000
     - 0x4001
     - MARK_LIMIT - 1
   * - 1
     - 0x3000
     - 0x1000
     - 0x4000
     - 0x4000
     - MARK_LIMIT
   * - 2
     - 0x8001
     - 0
     - 0x8001
     - 0x8000
     - MARK_LIMIT + 1
   * - 3
     - 0x7FFE
     - 0x8000
     - 0xFFFE
     - 0xFFFF
     - 0xFFFE, MARK_LIMIT - 1
   * - 4
     - 0xFFFE
     - 0
     - 0xFFFE
     - 0xFFFD
     - 0xFFFE, MARK_LIMIT + 1
   * - 5
     - 0x7FFF
     - 0x8000
     - 0xFFFF (p + T reaches it)
     - 0xFFFF
     - 0xFFFF, MARK_LIMIT
   * - 6
     - 0xC000
     - 0xC000
     - 0xFFFF (p + T passes it)
     - 0xFFFE
     - 0xFFFF, MARK_LIMIT + 1
   * - 7
     - 0xFFFF
     - 1
     - 0xFFFF (p + T passes it)
     - 0
     - 0xFFFF

Slices 4 to 7 take, for each class, a random P_MAX within one of the table's p and a random MARK_LIMIT of
p_eff - 1, p_eff or p_eff + 1, or any value in one case of four. From cycle 8200 every pipe sends eight
packets of each ECN value to each of its eight queues, then random traffic with random ECN values and
lengths on the same queues for 1,000 cycles, with dequeues of admitted and marked packets. The bench checks every
verdict against the model, then reads the records and OCCUPANCY of two classes on every slice (word 7
on slices 4 to 7, which also clears the dropped count) and the eight CLASS_SUM registers. The run stops
with a test error if some case gets no congested packet, and it prints its coverage as it ends:

.. code-block:: text

    ECN 0 congested, marked/dropped: MARK_LIMIT - 1 0/263, MARK_LIMIT 0/563, MARK_LIMIT + 1 0/533, 0xFFFE 0/548, 0xFFFF 0/779
    ECN 1 congested, marked/dropped: MARK_LIMIT - 1 261/0, MARK_LIMIT 190/401, MARK_LIMIT + 1 375/168, 0xFFFE 593/0, 0xFFFF 0/819
    ECN 2 congested, marked/dropped: MARK_LIMIT - 1 274/0, MARK_LIMIT 531/0, MARK_LIMIT + 1 0/532, 0xFFFE 286/286, 0xFFFF 360/449
    ECN 3 congested, marked/dropped: MARK_LIMIT - 1 275/0, MARK_LIMIT 193/369, MARK_LIMIT + 1 368/191, 0xFFFE 582/0, 0xFFFF 0/800
    ECN coverage: 20 of 20 cases of ECN value and p_eff region hit

A packet can count in two regions (p_eff = 0xFFFF at a MARK_LIMIT of 0xFFFF, say). ECT(1) and CE are
dropped in the MARK_LIMIT and MARK_LIMIT + 1 regions only where p_eff is 0xFFFF.

How it was run
--------------

The ECO configurations read ``build/eco/src`` from the project's root, so each run used a copy of the
working tree (without ``.git`` and ``build``) whose ``build`` is a link to a folder of its own. With
``eco/`` holding this patch alone:

.. code-block:: sh

    make eco-src BUILD=/var/cache/fulnek-aqm/h_bench/b
    mkdir /var/cache/fulnek-aqm/h_bench/root
    tar --exclude=./.git --exclude=./build -cf - . | tar -xf - -C /var/cache/fulnek-aqm/h_bench/root
    ln -s /var/cache/fulnek-aqm/h_bench/b /var/cache/fulnek-aqm/h_bench/root/build
    cd /var/cache/fulnek-aqm/h_bench/root
    signoff run signoff/aqm_slice_eco.toml --only design,bench -j 4 --out /var/cache/fulnek-aqm/h_bench/fail_slice

The RTL of these sources is that of release 1.1 with the two assertions of ``mutants_02``, which change
no logic.

Result on the RTL of release 1.1
--------------------------------

``design`` passed and ``bench`` failed in 25 s, with 7 of the 11 runs failing:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First failing verdict
   * - ``test=workload``
     - FAIL
     - pipe 6, cycle 8322: 000822 against 000821
   * - ``test=collide``
     - FAIL
     - pipe 1, cycle 2153: 00021a against 000219
   * - ``test=sweep``
     - pass
     -
   * - ``test=limits``
     - FAIL
     - pipe 2, cycle 2182: 000222 against 000221
   * - ``test=config``
     - FAIL
     - pipe 3, cycle 22981: 001672 against 001671
   * - ``test=core_reset``
     - FAIL
     - pipe 1, cycle 3911: 4003d2 against 4003d1
   * - ``test=double_reset``
     - pass
     -
   * - ``test=mgmt_reset``
     - FAIL
     - pipe 2, cycle 1886: 0001d6 against 0001d5
   * - ``test=first_access``
     - pass
     -
   * - ``test=short_period``
     - pass
     -
   * - ``test=ecn``
     - FAIL
     - pipe 7, cycle 8204: 000802 against 000801

Every first failure is a drop (code 2) where the model marks (code 1), which is an ECT(1) or CE packet
above MARK_LIMIT. The four runs that pass meet congestion with no packet on which the two rules differ. The start of
the failing ``test=ecn`` log::

    [8277.0 ns, cycle 8200] ecn: directed: eight packets of each ECN value to each class on every pipe
    ERROR [8284.0 ns, cycle 8208] ecn: pipe 7: verdict 000802, expected 000801 (code 1, stamp 00200, epoch 0) for the descriptor of cycle 8204
    ERROR [8291.0 ns, cycle 8215] ecn: pipe 1: verdict 000806, expected 000805 (code 1, stamp 00201, epoch 0) for the descriptor of cycle 8211
    BENCH FAIL ecn: 20 mismatches, first: pipe 7: verdict 000802, expected 000801 (code 1, stamp 00200, epoch 0) for the descriptor of cycle 8204

Each failing run stops at its twentieth mismatch, so the runs on this RTL do not reach their record and
register checks.

Result with the RTL change
--------------------------

In a scratch copy of the ECO sources (``make eco-src BUILD=/var/cache/fulnek-aqm/h_bench/b_fix``, then the
edit below, with a second copy of the tree linked to it), ``e3_markable`` in ``aqm_enq_pipe.v`` became::

    wire        e3_markable   = (e3_ecn != 2'd0) && (e3_ecn[0] ? (e3_effective != 16'hFFFF) : (e3_effective <= e3_mark_limit));

.. list-table::
   :header-rows: 1

   * - Check
     - ``aqm_slice_eco``
     - ``aqm_top_eco``
   * - design
     - pass
     - pass
   * - bench
     - 11 of 11 runs BENCH PASS, 46 s
     - 11 of 11 runs BENCH PASS, 43 s
   * - simulation time of the 11 runs
     - 14.6 s (``test=ecn`` 0.58 s)
     - 15.2 s (``test=ecn`` 0.59 s)
   * - coverage, lines
     - 448 of 448 (100%)
     - 859 of 861 (99.768%)
   * - coverage, branches
     - 185 of 185 (100%)
     - 385 of 391 (98.465%)

The branch that release 1.1 left uncovered, the saturation of p + T in ``aqm_enq_pipe.v`` line 243, is
now reached by classes 6 and 7 of ``test=ecn`` at both levels. The top's other uncovered lines and
branches (in ``aqm_cfg_engine.v`` and ``aqm_reset_ctrl.v``) are those of ``release_05``.

Not run
-------

The mutants check and gate-level simulation were not run on the ECO configurations, and the top's ECO
configuration was not run on the RTL of release 1.1. The ECO configurations have no ``[[fault]]``
entries, since the fault patches apply to ``rtl/``, and no ``[files]`` or ``[frozen]`` tables yet.
