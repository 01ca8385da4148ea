base_signoff_01: sign-off of the base of release 1.2
====================================================

Stage reached: ``make signoff-base SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``2d093a0`` with an
empty ``build/``, 25 minutes (23:32 to 23:57) with 4 flow threads and sign-off at -j 8 for the slice and
-j 12 for the top. It built both levels to GDS, signed both off and ran every project check on the final
databases. ``make`` ended with status 0.

The base is the design of release 1.1 with the changes of the hand-off review that reach the layout: the
spare cell groups (ten in the slice, eight along the spine), the clock trunk's rule kept on every trunk
net (run ``trunk_rule_01``), the 1 ps guard on the slice views and the flat port budgets from the top's
registers (run ``flat_paths_01``), the SRAM's derated checks (run ``macro_derate_01``), and two assertions
in the RTL (run ``mutants_02``). Its function is that of release 1.1.

Verdicts::

    SIGNOFF PASS aqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check was not applicable because this run wrote the figures into ``runs/signoff.csv``. The lock
compared equal at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aqm_slice``
     - ``aqm_top``
     - Release 1.1 (``release_04``)
   * - Setup at SS (ps)
     - +49.3
     - +38.1
     - +46.2, +41.4
   * - Hold at FF (ps)
     - +9.2
     - +4.1
     - +8.6, +11.6
   * - Static IR drop, worst rail
     - 0.24%
     - 0.80%
     - 0.24%, 0.80%
   * - Power (mW)
     - 30.43
     - 249.45
     - 30.40, 248.97
   * - Synthesized cells, logic cells
     - 10,724, 10,716
     - 9,102, 9,097
     - 10,729 and 9,102
   * - Placed cells
     - 13,846
     - 21,039
     - 13,547, 20,803
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 100%, 95%
     - the same
   * - Faults caught
     - 12 of 12
     - 7 of 7
     - 10 of 10, 6 of 6
   * - Stock DRC markers, not judged
     - 21,821
     - 112,819
     - 21,280, 112,014

The project checks on the final databases::

    scan: PASS (2 levels)
    reset: PASS (2 levels)
    floorplan: pass starting utilization 54.01% (10724 cells 1720.9 um2, macros 2809.0 um2, core 8387.1 um2), target 54% within 0.5 points
    floorplan: pass die-edge channels, widest 2.112 um (u_slice3 east), at most 12.0 um
    audit: pass trunk rule (every trunk net has a rule of 2 times the spacing on M6-M7)
    flat: pass setup ss worst slack 21.6 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 9.5 ps, total negative 0.0 ps
    flat: pass insertion 502.2 ps at u_pool.total_term[10]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 90.2 ps, from 411.9 ps at u_mgmt_if.u_inbound.read_gray[2]$_DFF_P_/CLK, at most 100 ps
    boundary: pass setup ss: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps
    boundary: pass hold ff: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps
    slvt: pass design aqm_top, 131807 cells: LVT 44380, RVT 79019, SLVT 8408 (6.4%)
    bumps: PASS signoff/aqm_top.toml matches the bump plan

What moved
----------

The floorplan check counts the synthesized cells and the macros at the floorplan, before the spares are
placed: 54.01%, against 54.00% in release 1.1, from a netlist with five cells fewer (10,724 against
10,729, with the same function by sign-off's equiv and rtl checks). With the spares' 23.2 um2 it is 54.29%. The top's
clock pins moved to M6 and its trunk now keeps its double spacing, which changed its placement, trees and
repairs. Its setup fell by 3.3 ps and its hold by 7.5 ps, both still met. Flat insertion rose from 475.5 ps
to 502.2 ps and flat skew from 69.5 ps to 90.2 ps, inside the 600 and 100 ps targets. The latest sink is
a register of the pool behind a clock gate of the east gate tree, whose branch took one buffer level more
than in release 1.1. The skew has 9.8 ps left, which is the least margin of any target in this run.

Not checked
-----------

DRC ran on sign-off's sample of windows only (36 of 104 and 177 of 884). The hand-off views were not
written and the analyses of hold on scaled parasitics and of the macro derate were not repeated on this
base. Flat timing and the boundary check read the flow's own parasitics, not sign-off's.
