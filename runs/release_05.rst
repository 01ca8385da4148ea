release_05: make signoff with the release bars on a new machine
================================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``4d1e51b`` with an
empty ``build/``, on a machine that held no earlier build of the design. Commit ``4d1e51b`` differs
from the release 1.1 commit ``8f269bd`` only in documents and records. The run built both levels to
GDS, the top through its repair stage on the routed database, ran sign-off with the release bars on
the slice and then the top, and ran the project's checks on the final databases. Every step passed,
and ``make signoff`` ended with status 0. Wall time 41.2 minutes (11:26 to 12:07), with 4 flow
threads and sign-off at -j 8 for the slice and -j 12 for the top, with nothing else running.

Verdicts::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

The ``record`` check compared each level's main figures with ``runs/signoff.csv``. Every figure of
``release_04`` that the README and the plan quote came out the same here.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice``
     - ``aqm_top``
   * - Setup slack, SS
     - +46.2 ps
     - +41.4 ps (flat across both levels +29.5 ps)
   * - Hold slack, FF
     - +8.6 ps
     - +11.6 ps (flat across both levels +9.2 ps)
   * - Static IR drop, VDD and VSS
     - 0.204% and 0.244%
     - 0.671% and 0.802%, so 0.88% and 1.05% with the slice's
   * - Power on ``test=workload``, TT
     - 30.40 mW
     - 248.97 mW
   * - DRC
     - 0 judged markers in 36 of 104 windows, 21,280 stock markers
     - 0 judged markers in 177 of 884 windows, 112,014 stock markers
   * - Routed cells
     - 13,547
     - 20,803, so 129,179 in the block

Project scripts
---------------

Every script passed with the figures of ``release_04``::

    scan: chain 0: 1535 clocks compared, 0 mismatches, marker bit after 747 clocks
    scan: chain 35: 2314 clocks compared, 0 mismatches, marker bit after 823 clocks
    scan: PASS (2 levels)
    reset: 26 control outputs over 401 cycles, 0 unknown samples
    reset: PASS (2 levels)
    floorplan: pass starting utilization 54.00% (10729 cells 1719.8 um2, macros 2809.0 um2, core 8387.1 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: PASS
    flat: pass insertion 475.5 ps at u_spine_column2.slice_term_value[11]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 69.5 ps, from 406.0 ps at u_mgmt_if.u_inbound.read_gray[1]$_DFF_P_/CLK, at most 100 ps
    slvt: pass design aqm_top, 129179 cells: LVT 43284, RVT 78591, SLVT 7304 (5.7%), 80 macros or blocks, at most 28% SLVT
    bumps: PASS signoff/aqm_top.toml matches the bump plan

The scan enable had the figures of ``release_04`` in the flow's final report at the 10 ns shift
period: worst slew 153.4 ps in the slice and 91.4 ps at the top, hold slack at FF +32.6 ps and
+54.9 ps. ``make handoff`` then wrote the 26 files of the manifest in 8 s.

Timing views by corner
----------------------

With several corners loaded in one session, a block's timing model takes the slow corner's
clock-to-output at every corner, which hides hold misses at the top. The flow writes each corner's
view of the slice in a session of its own, and the views of this run differ as they must. The
clock-to-output of ``vrd_valid`` at the smallest load and slew is 248.1 ps at SS, 179.7 ps at TT and
141.1 ps at FF.

Not done
--------

Sign-off's DRC ran on its default sample of windows at each level. Run ``drc_draws_03`` draws others
on the GDS of this run.
