eco_slice_01: metal-only ECO of the L4S marking rule
====================================================

Release 1.2 marks ECT(1) and CE packets that meet congestion while p_eff is below 0xFFFF, whatever the
MARK_LIMIT of their class, and drops them at 0xFFFF (*Interface and registers*, Enqueue, step 4). The
change reaches the next state of 18 registers of the enqueue pipeline: ``verdict[1:0]``,
``e4_count_add``, ``e4_drop_add`` and ``e4_length_add[13:0]``. This run makes it on the routed base slice
with the spare groups, by rewiring spares and existing pins alone, and routes only the touched nets again.

The base is the routed slice with the ten spare groups (``final.odb`` with SHA-256 ``d25f84f9...``,
``final.v`` ``220e6903...``). The changed RTL came from a scratch patch of the one line in
``aqm_enq_pipe.v`` that sets ``e3_markable``, applied after ``eco/l4s_mark_1_bench.patch``, because the
RTL patch of the release was not yet in ``eco/``. The base top for the merged GDS was that of
``release_05``, whose database the ECO does not change.

How you run it
--------------

Every step is a target of ``eco.mk``. ``ECO_BASE`` names the folder of the routed base slice and
defaults to the build's own ``slice``. ``ECO_BASE_TOP`` does the same for the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Makes
     - Time
   * - ``make eco-src``
     - the base's RTL, bench and models with ``eco/*.patch`` applied, in ``build/eco/src``
     - 0.1 s
   * - ``make synth-eco``
     - ``build/eco/slice/synth/aqm_slice.v`` from the changed RTL, with the base's synthesis script and settings
     - 6.1 s
   * - ``make patch-eco``
     - ``build/eco/slice/patch.txt``, the patch table, checked by simulation
     - 4.9 s
   * - ``make route-eco``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final_{ss,tt,ff}.spef`` in ``build/eco/slice``
     - 3.8 s
   * - ``make views-eco``
     - the slice's LEF, its timing views at SS, TT and FF (one corner a session) and ``final.gds``
     - 10.2 s
   * - ``make gds-eco``
     - ``build/eco/top/final.gds``, the base top's DEF with the changed slice's GDS
     - 7.3 s
   * - ``make equiv-eco``
     - four equivalence jobs in ``build/eco/equiv``
     - 17.4 s

``make eco`` runs all but the equivalence check. The times are wall times with ``THREADS=4`` in an
empty ``build/eco``.

Patch
-----

``scripts/eco_patch.py`` reads the base's routed netlist and the Liberty files, simulates the logic
between registers with 4,096 random register states in each of four rounds, and compares every net
with the RTL's signals of E3 and with their complements. The states are drawn so that p + T, the mark
limit and the draw often lie within a few units of the edges where the verdict turns. 71 nets matched
in every round, among them the 16 effective bits, the old markable term (``_05995_``, and ``_05996_``
behind an inverter) and every mark-limit register output. ``e3_ecn[0]`` exists only as its register's
QN (``_02868_``). No net holds p_eff = 0xFFFF, nor any AND of effective bits.

The script then derives the patch in one of two ways, both checked by simulation.

The default (``ECO_CUT=limit``) makes the comparator see a mark limit of 0xFFFE for ECT(1) and CE, since
p_eff <= 0xFFFE is p_eff below 0xFFFF. Every load of a mark-limit register that reaches the comparator
moves to a gated copy of the limit. Hold buffers and scan inputs on those registers keep the old nets,
so the chains shift as before. The limit registers settle early in the cycle, and the path from p_eff
through the comparator keeps its gates.

.. list-table::
   :header-rows: 1

   * - Gates
     - Master
     - Inputs
     - Output
   * - 1
     - ``INVx1_ASAP7_75t_R``
     - ``_02868_`` (not ECN bit 0)
     - ``eco_ecn_high``
   * - 1
     - ``OR2x2_ASAP7_75t_R``
     - ``_02804_`` (not limit bit 0), ``eco_ecn_high``
     - ``eco_limit_low_0``
   * - 15
     - ``AND2x2_ASAP7_75t_R``
     - ``_02805_`` to ``_02819_`` (not limit bits 1 to 15), each with ``_02868_``
     - ``eco_limit_low_1`` to ``eco_limit_low_15``

The 17 gates took ``spare_enq1_0`` for the inverter, ``spare_enq3_11`` for the OR and the AND2 spares
7 to 10 of ``spare_enq0`` to ``spare_enq3``, all but one of their 16. 38 comparator pins moved to the
new nets. The 38 touched nets are the 16 limit nets, ``_02868_``, the 17 new nets and the tie nets of
``spare_enq0`` to ``spare_enq3``.

``ECO_CUT=markable`` takes the fewest gates: 5 ``AND4x1`` form p_eff = 0xFFFF from the effective bits,
a ``NOR2x1`` gives ECT(1) or CE below saturation, and an ``AOI21x1`` selects between that and the old
markable term. The base's inverter of the old term is turned around to give the true polarity, so 7
gates and 4 moved pins make the change. The select then stands on the slice's critical path, between
the comparator and the admit logic, and the spare groups lie 10 to 30 um from the comparator, so that
patch misses setup (see below). On the release 1.1 slice with spare groups made in a scratch copy,
closer to the verdict logic, the same patch had lost 27 ps and still met setup at +13.0 ps.

Routing
-------

The stage moves the pins, then destroys the wires of the touched nets inside an incremental global
route and runs the detailed router. The router's passes left 1, 1, 0 and 0 violations::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations after detailed routing
    eco: 0 instances added, removed, moved, resized or turned

The antenna check found no net or pin violation, and the place-and-route tool's wiring check found no
open, dead end or ring on the ECO database, as on the base. The router did not stop for a pin without
access (DRT-1231), so the stage's second route for that case did not run. The limit nets are 27 to 35 um
long, because the spare groups sit around the verdict registers, 20 to 28 um from the comparator.

Scan shift was simulated on the ECO slice (``make check-scan`` with the ECO database in
``SCAN_LAYOUTS``), and all four chains of 747 flops shifted with no mismatch.

Timing
------

Before is the base on its own parasitics, after is the ECO database extracted in the stage as the final
stage extracts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``ECO_CUT=limit``
     - ``ECO_CUT=markable``
   * - Setup WNS at SS (ps)
     - +39.7
     - +38.8
     - -46.5
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - -653.2
   * - Hold WNS at FF (ps)
     - +9.2
     - +9.1
     - +9.1
   * - Worst setup path
     - ``u_merge.use_read`` to ``u_merge.newest[22]``
     - the same
     - ``e3_term[0]`` to ``e4_length_add[13]``

With the limit patch the worst path through the new nets has +373.5 ps at SS, and the worst hold path
through them +98.3 ps at FF. The 0.9 ps lost on the merge path, which passes no touched net, comes with
the new extraction. With the markable patch 16 endpoints fail, each behind the select::

    972.47 v remap1599/Y (AOI22x1_ASAP7_75t_L)
   1018.46 ^ spare_enq3_14/Y (AOI21x1_ASAP7_75t_R)
   1038.26 v _14032_/Y (INVx1_ASAP7_75t_L)
                                -46.46   slack (VIOLATED)

Equivalence
-----------

``make equiv-eco`` proves each netlist in two jobs, as ``make equiv-slice`` does for the stitched slice,
with ``scan_en`` held at 0: the RTL's reference against its synthesized netlist, then that netlist
against the routed one, register by register. The spare flops have no partner in the synthesized
netlist and no load, and the checker leaves them out.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - base RTL against the base's synthesized netlist
     - EQUIVALENT
     - 7.3 s
   * - base synthesized against the base's routed netlist
     - EQUIVALENT
     - 1.5 s
   * - changed RTL against its synthesized netlist
     - EQUIVALENT
     - 7.4 s
   * - changed synthesized netlist against the ECO's routed netlist
     - EQUIVALENT
     - 1.5 s
   * - changed synthesized netlist against the base's routed netlist
     - NOT-EQUIVALENT, 18 points (the changed registers)
     - 0.9 s

The last job is the bad input of the fourth, and shows that the proof sees the change.

Checks seen to fail
-------------------

- ``eco_patch.py --check`` on a patch table with one limit gate fed from the wrong register bit reported
  17 mismatching D pins and FAIL, and the table written by the script passed.
- The ECO stage with one spare moved by 54 nm before its placement comparison stopped with
  ``eco: spare_area0_0 moved from 19818 19980 to 19872 19980`` and an error.

With the RTL patch of the release
---------------------------------

The same targets then ran on a fresh base, built from the committed flow with the trunk fix and the
view guard, with ``eco/l4s_mark_2_rtl.patch`` in place of the scratch patch, and ``make checks-eco``
followed. The patch script found the same kind of cut on that netlist::

    eco_patch: 17 gates, 37 pins moved
    eco_patch: PASS
    eco: before: ss setup 43.0 ps, ff hold 9.5 ps
    eco: 0 violations after detailed routing
    eco: 0 instances added, removed, moved, resized or turned
    eco: after: ss setup 43.1 ps, ff hold 9.5 ps

The route did not keep to the touched nets. On the base of release 1.2 (runs ``eco_signoff_01`` and
``eco_stage_01``) the router cleared its first M2 violations by moving two nets that the edit did not
touch, ``_04222_`` and ``_04234_``, by 36 to 54 nm. Both reach pins of ``_12468_`` beside two pins that
the patch moved. The stage compared the instances with the base but not the wiring, so it passed, and
sign-off's frozen check counted the two among its 40 rerouted nets. Run ``eco_stage_01`` makes the stage
fail on such a move unless the change lists the net with its reason.

All four equivalence jobs gave EQUIVALENT, the base-against-ECO comparison passed at both levels
(``metal only: PASS``, 32.9 s at the slice and 93.0 s at the top), the boundary check passed on the ECO's
views, and flat timing with the ECO's slice read +21.6 ps of setup at SS and +9.5 ps of hold at FF.
Sign-off figures of the ECO are in its own run records.

Not checked
-----------

- Sign-off on the ECO layout, which has its own configurations and records.
- DRC and LVS of either GDS. The slice GDS streamed with the same messages as the base's.
- The timing views of the ECO were written anew from its database and were not compared arc by arc with
  the base's. The slice LEF is the base's, line for line.
- The bench on the changed RTL, which the ECO's sign-off configurations run. The random simulation in the
  patch script checks only the netlist against the reference model of E3 that the script holds.
