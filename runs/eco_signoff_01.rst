eco_signoff_01: sign-off of the metal-only ECO at both levels
=============================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--record`` in the clone of run ``base_signoff_01``, brought to
commit ``01b2e08`` (which changes no flow script or setting of the base, so the base's stages did not run
again), 22 minutes (23:59 to 00:22). It applied the ECO to the base's routed slice, signed off the changed
slice and the top that holds it, and ran every project check on the ECO's databases.

Verdicts of the first pass::

    SIGNOFF PASS aqm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL aqm_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
    ERROR frozen       0 of 1 items passed, 20 s
            error run: frozen.start is the final layout itself

The top's own layout does not change, so its DEF for the ECO is a copy of the base's, and the frozen check
does not take that as its start. The top's frozen table now starts from the base top's final netlist and
keeps its ports, netlist, logic and clock tree. The cells, places and layers below M1 of the top are held
by the comparison of base and ECO. With that change and the review's faults carried into both ECO
configurations (12 of 12 and 7 of 7 caught on the ECO's sources, each rebuilt by ``make eco-src``), the
top was signed off again in the same build::

    SIGNOFF PASS aqm_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       4 of 4 items passed, 42 s
    PASS  faults       7 of 7 items passed, 99 s

Both runs wrote their figures into ``runs/signoff.csv``.

The ECO
-------

The patch took 17 spare gates (15 AND, one OR and one inverter) and moved 37 pins of the comparator's
limit inputs. Sign-off's frozen check of the slice::

    PASS  frozen  7 of 7 items passed: ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

The 40 rerouted nets are the 17 new nets, the 21 existing nets whose connections changed, and two
neighbours that the router moved by 36 to 54 nm (``_04222_`` and ``_04234_``).

The two neighbours are nets that the edit did not touch. The ECO stage routed only its 38 touched nets
again, but the router moved these two to make way for the new wires at ``_12468_``, and the stage, which
compared instances and not wiring, did not report it. Sign-off passed, since a metal-only change may move
any wire. Run ``eco_stage_01`` has the stage fail on a net that it did not touch and whose wiring changed,
unless the change lists that net, as it now lists these two.

The comparison of base and ECO::

    metal only: DEF: 0 instances added, 0 removed, 0 moved, 0 re-oriented, 0 re-mastered, 0 with another placement status
    metal only: DEF: 23 nets with other wiring (21 of them with other connections), 17 added, 0 removed (allowed)
    metal only: GDS: 17 layers held, compared hierarchically
    metal only: PASS in 28.3 s    (slice)
    metal only: PASS in 86.9 s    (top, the eight slice copies included)

The equivalence checker proved the base's routed slice equal to the base RTL and the ECO's routed slice
equal to the changed RTL, each through its synthesized netlist (four jobs, all EQUIVALENT), and sign-off's
own equiv and rtl checks passed at both levels.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``base_signoff_01``)
     - ECO
   * - Slice setup at SS, sign-off (ps)
     - +49.3
     - +49.4
   * - Slice hold at FF, sign-off (ps)
     - +9.2
     - +9.2
   * - Top setup at SS, sign-off, slices by their views (ps)
     - +38.1
     - +38.1
   * - Top hold at FF, sign-off (ps)
     - +4.1
     - +4.0
   * - Flat setup at SS (ps)
     - +21.6
     - +21.6
   * - Flat hold at FF (ps)
     - +9.5
     - +9.5
   * - Flat insertion and skew (ps)
     - 502.2, 90.2
     - 502.2, 90.2
   * - Slice power, top power (mW)
     - 30.43, 249.45
     - 30.45, 249.63
   * - Slice mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the same survivor 8)
   * - Slice coverage, lines and branches
     - 100%, 99.5%
     - 100%, 100%

The flow's own timing of the ECO stage read +43.0 ps before and +43.1 ps after at SS, and +9.5 ps at FF
both times. The slice's worst path does not pass the patch, whose gates lie on the limit inputs of the
comparator. The top's hold moved by 0.1 ps through the new views.

Not checked
-----------

DRC ran on sign-off's sample of windows, which missed two of the twelve windows that the rerouted nets
touch; run ``drc_draws_05`` draws them. The ECO's timing views were not compared arc by arc with the base's.
