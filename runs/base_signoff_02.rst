base_signoff_02 and eco_signoff_02: base and ECO with the top timed by sign-off's slice views
============================================================================================

Stage reached: ``make signoff-base signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``92d75f9``
with an empty ``build/``, 51 minutes (00:58 to 01:49) with 4 flow threads and sign-off at -j 8 for the
slices and -j 12 for the tops. It built the base, signed it off and ran every project check on it, then
applied the ECO, signed off the changed slice and the top that holds it, and ran every project check on
the ECO. Since run ``base_signoff_01`` the top's sign-off reads slice views written after the slice's
sign-off from sign-off's own parasitics, and flat timing and the boundary check read sign-off's netlists
and parasitics (run ``flat_paths_01``, section on sign-off's parasitics). The layouts are those of
``base_signoff_01`` and ``eco_signoff_01``.

Verdicts::

    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    FAIL  faults       2 of 12 items passed, 96 s
    SIGNOFF FAIL aqm_slice_eco (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL aqm_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

The ECO slice's faults failed because the disk filled. Each fault copies the project with its build, and
copies left in ``/var/tmp`` by a stopped release run had taken 10 GB of the disk. Ten faults ended in the
simulator's build, for example::

    fail dr02_truncated_average: no item of bench went from pass to fail (error run: make exited with 2:
        Vbench__main.cpp:39:1: fatal error: error writing to /tmp/cc0A2W4L.s: No space left on device

The same twelve faults had all been caught on the ECO's sources before (12 of 12, commit ``1871a06``), so
the failure is not the design's. The top's levels check failed only because the slice's run said FAIL.
Every other check passed, and every figure was recorded. The stale copies were removed before the
release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Slice setup at SS, hold at FF (ps)
     - +49.3, +9.2
     - +49.4, +9.2
   * - Top setup at SS, hold at FF (ps)
     - +38.1, +3.7
     - +38.1, +3.7
   * - Flat setup at SS, hold at FF, on sign-off's parasitics (ps)
     - +29.9, +8.9
     - +29.9, +8.8
   * - Flat insertion and skew (ps)
     - 504.6, 86.1
     - 504.6, 86.1
   * - Boundary check, largest excess of the views over flat (ps)
     - -0.78 setup, -0.76 hold
     - -0.79 setup, -0.76 hold
   * - Static IR drop, slice VDD and VSS, top VDD and VSS
     - 0.24%, 0.24%, 0.67%, 0.80%
     - 0.24%, 0.24%, 0.67%, 0.80%
   * - Power, slice and top (mW)
     - 30.43, 249.45
     - 30.45, 249.63

Against ``base_signoff_01`` the top's hold at FF fell from +4.1 to +3.7 ps, because the views from
sign-off's parasitics are slightly less kind on the worst boundary path, ``p2_enq_valid`` into
``u_slice2``. Flat timing on sign-off's parasitics reads +8.3 ps more setup (+29.9 against +21.6 on the
flow's parasitics) and 0.6 ps less hold. The project checks of both passes passed: scan shift, reset
simulation, floorplan margins (54.01%), audit with the trunk rule, flat timing, the boundary check, SLVT
share, bump points and, for the ECO, the comparison of base and ECO (slice 29.9 s, top 88.3 s) and the four
equivalence proofs.
