grade_signoff_01: the unchanged RTL laid out and signed off at 909 ps
====================================================================

Stage reached: ``make views-slice final-top`` and then ``make signoff`` on commit ``840b007`` with 4 flow
threads, sign-off at -j 8 for the slice and -j 12 for the top. This is release 1.2's RTL with its L4S rule
folded in, the constraints at 909 ps and no other change, laid out afresh by the flow. It measures where
the grade stands before any RTL fix, against run ``grade_timing_01``, which timed release 1.2's own layout
at 909 ps with no new layout.

Verdicts::

    SIGNOFF FAIL aqm_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL aqm_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

Every check but ``record`` passed at both levels. ``record`` compares the figures with those of
``runs/signoff.csv``, which hold release 1.2's at 1.0 GHz (``period_ns`` 0.909 against 1, the bench's
traffic window, power and wire length), and the top's ``levels`` failed only because the slice's run said
FAIL. ``make signoff`` ran the project's checks after both levels, and every one passed: scan shift, the
reset simulation, both floorplans, the audit of both levels, flat timing, the boundary check, the SLVT
share and the bump plan.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's layout at 909 ps (``grade_timing_01``)
     - New layout at 909 ps
   * - Slice setup at SS, hold at FF (ps)
     - -41.7, +9.2
     - +49.7, +8.9
   * - Top setup at SS, hold at FF (ps)
     - -61.1, +4.1
     - +38.4, +7.3
   * - Flat setup at SS, hold at FF, sign-off's parasitics (ps)
     - -61.1, +8.8
     - +42.1, +7.2
   * - Flat insertion and skew (ps)
     - 504.6, 86.1
     - 466.6, 55.1
   * - SLVT share of the whole block (of a slice)
     - 6.4%
     - 6.9% (6.6%)
   * - Power, slice and block at TT (mW)
     - 30.45, 249.63 (at 1.0 GHz)
     - 32.06, 262.54
   * - Static IR drop, slice and top, worse rail
     - 0.24%, 0.80%
     - 0.26%, 0.85%

The flat hold figures come from ``flat_timing.tcl``, which loads both corners in one session.

Cause
-----

Release 1.2's layout was repaired against 1.0 ns, so its repair stopped once 1.0 ns was met and its clock
trees were balanced to that period. Laid out with the 909 ps constraints, the same RTL is repaired against
909 ps: the flow sizes and buffers the merge, the PI step and the pool until they meet, and the top's tree
comes out with 55 ps of skew in flat timing, against 86 ps in release 1.2. The tick compare, which was the
worst flat path of release 1.2 with its launch clock 90.8 ps after the capture clock, is no longer among
the worst paths. The SLVT share stays near 7%.

So the 909 ps grade closes on this RTL by layout alone, with about 40 ps of setup margin at every level.
The RTL fixes that follow are taken for margin at their cause and for area, each with its own figures at
placement, and the release is built from the fixed RTL.

Not run
-------

The hand-off views, the FF hold analysis with wire R and C 10% lower and DRC draws beyond sign-off's
sample were not run on these layouts, which are not a release.
