mutants_02: assertions for the two survivors of release 1.1
===========================================================

Stage reached: sign-off's ``mutants`` check on both levels, and its ``design``, ``bench`` and
``coverage`` checks on both levels, all on the RTL of release 1.1 with two assertions added. Nothing
else of the design changed, and no layout was built.

Sign-off's mutants check on release 1.1 (run ``release_05``) left one survivor at each level. Both met
the bars, so the check passed, but each needs a test that catches it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - ``aqm_slice``
     - 8 (all)
     - ``clear_done = clear_count[7] && !rst`` in ``aqm_slot_ctrl.v`` with ``!rst`` stuck at 1
   * - ``aqm_top``
     - 103 (control)
     - class 7's ``depart = depart_valid && (depart_class == c)`` in ``aqm_class_occupancy.v`` with
       ``depart_valid`` stuck at 1

Assertions added
----------------

The bench may not reach inside the design, so both checks are immediate assertions in the RTL, each in
an ``always @(posedge clk)`` block under a label comment:

.. list-table::
   :header-rows: 1

   * - File
     - Assertion
   * - ``rtl/slice/aqm_slot_ctrl.v``
     - ``clear_done`` is low in every cycle in which ``rst`` is high
   * - ``rtl/slice/aqm_class_occupancy.v``
     - the enable of each class's ``u_gate_bytes`` equals an admission of that class
       (``admit_valid && admit_class == c``) or a departure of that class
       (``depart_valid && depart_class == c``)

Concurrent assertions (``assert property (@(posedge clk) ...)``) were tried first. Yosys's own Verilog
reader rejects a clocked concurrent assertion, and sign-off's ``rtl`` check reads the RTL with it, so the
immediate form is used. Yosys with slang also rejects the implication operator (``|->``) unless it
ignores assertions. The immediate form was read without error by Yosys's own reader, by Yosys with slang
(with and without ``--ignore-assertions``), by the simulator and by synthesis' lint.

With each mutant written into a copy of the RTL, the bench stops on its assertion:

.. code-block:: text

    aqm_tb: test core_reset, seed 1, core period 1.000 ns
    %Error: rtl/slice/aqm_slot_ctrl.v:60: Verilog $stop

    aqm_tb: test collide, seed 1, core period 1.000 ns
    %Error: rtl/slice/aqm_class_occupancy.v:59: Verilog $stop

Mutant figures
--------------

Sign-off does not see these assertions. Its mutant simulation starts from the RTL as Yosys reads it,
and both the reading script and the later passes drop assertions
(``mutants/read_slang.ys`` in the check's folder)::

    read_slang --top aqm_slice ... --ignore-assertions ...
    chformal -remove

Both mutants therefore survive again. The draws did not move (the same 30 and 20 mutants at each level,
with line numbers shifted below the new lines), and no verdict got worse. Slice mutant 9 (``core_rst_n``
stuck at 0) ended as caught by ``test=first_access`` instead of hung, and either counts as caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_05``
     - ``mutants_02``
   * - slice, all mutants
     - 29 of 30 caught (96.667%)
     - 29 of 30 caught (96.667%), survivor 8
   * - slice, control mutants
     - 20 of 20 caught (100%), 1 proved equivalent
     - 20 of 20 caught (100%), 1 proved equivalent
   * - top, all mutants
     - 30 of 30 caught (100%)
     - 30 of 30 caught (100%)
   * - top, control mutants
     - 19 of 20 caught (95%), 1 proved equivalent
     - 19 of 20 caught (95%), 1 proved equivalent, survivor 103
   * - check time, slice and top
     - 641 s and 858 s (-j 8 and -j 12)
     - 176 s and 438 s (-j 4)

Why no port test catches them
-----------------------------

Neither mutant changes a port that the bench can see, so no test through the ports can take the place
of the assertions.

Mutant 8 raises ``clear_done`` in the first cycle of the slice's reset only, because the clear counter
still holds 128 until the gate, which opens in reset, loads it with 1 at the next edge. In that cycle
the registers that read ``clear_done`` are all reset at the next edge, except the shift register of the
response serializer, which loads a STATUS word with bit 0 set if a read arrived in the cycle before.
``cfg_rsp_valid`` stays low through reset, the top takes a response byte only with it, and the next
response loads the register again, so the word never leaves the slice.

Mutant 103 opens class 7's occupancy gate whenever the departure stage holds a queue of class 7. The
departure length (``d4_length_add``) is 0 in every cycle without a departure, so the open gate loads
the byte count that the register already holds, and only the gate's clock activity changes. This is the
power-saving enable that sign-off's proof should set aside, but on the whole top that proof did not
finish (its log, ``mutants/proofs/proof103.log``, ends in mid-search), so the mutant stays a survivor.

Faults that stand for them
--------------------------

Since the mutants check cannot see the assertions, each survivor is planted as a fault of its own, which
sign-off's faults check runs through the bench with the assertions in place. At the slice, both are
listed, and at the top the class-occupancy one:

.. list-table::
   :header-rows: 1

   * - Fault
     - Change, as the mutant's
     - Caught by
   * - ``dr33_clear_done_in_reset``
     - ``assign clear_done = clear_count[7];``
     - ``aqm_slot_ctrl.v:60`` in ``test=core_reset``, ``double_reset``, ``first_access`` and
       ``short_period``
   * - ``dr33_gate_open_when_idle``
     - class 7's ``depart`` without ``depart_valid``
     - ``aqm_class_occupancy.v:59`` in every run

``signoff run signoff/aqm_slice.toml --only faults`` gave ``PASS faults 12 of 12 items passed, 219 s``,
for example::

    fail run/test=double_reset: %Error: aqm_slot_ctrl.v:60: Assertion failed in aqm_tb.dut.u_slice0.u_slot: 'assert' failed.
    fail run/test=mgmt_reset: %Error: aqm_class_occupancy.v:59: Assertion failed in aqm_tb.dut.u_slice3.u_occupancy.g_class[7]: 'assert' failed.

Sign-off's mutant figures still count both mutants as survivors, and the README lists them.

Bench and coverage
------------------

Both assertions held in every run of both levels (``--only design,bench,coverage`` at -j 4):

.. list-table::
   :header-rows: 1

   * - Check
     - ``aqm_slice``
     - ``aqm_top``
   * - design
     - pass, 15 s
     - pass, 16 s
   * - bench
     - 10 of 10 runs BENCH PASS, 54 s (13.6 s of simulation)
     - 10 of 10 runs BENCH PASS, 57 s (14.1 s of simulation)
   * - coverage, lines
     - 448 of 448 (100%), 443 of 443 before
     - 859 of 861 (99.768%), 854 of 856 before
   * - coverage, branches
     - 184 of 185 (99.459%), as before
     - 384 of 391 (98.21%), as before

The five new lines are covered at both levels, and the assertions add no branch. The two lines that the
top leaves uncovered (``aqm_cfg_engine.v`` lines 206 and 207) are those of ``release_05``.

Not run
-------

Gate-level simulation, the equivalence and ``rtl`` checks and the layout were not run, and neither level
was synthesized again.
