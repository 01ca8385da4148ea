slice_signoff_01: first sign-off of the routed slice
====================================================

Stage reached: sign-off of the routed ``aqm_slice`` (``build/slice/final.def`` and ``final.gds``), one whole
run and then the layout checks again after a change of the power grid.

The whole run passed timing, clocks, routing, DRC, LVS, equivalence with the synthesized netlist and
with the RTL, coverage, mutants and power, and failed four checks::

    FAIL  structure    4 of 6 items passed
    FAIL  gatesim      0 of 18 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.65171 % (at most 0.6), 4.56 mV at clkbuf_3_6__f_core_clk (56.592, 33.48)
    ERROR record       0 of 1 items passed

Structure
---------

The unread inputs are the descriptor bits that the interface leaves ignored (``enq_data[47:26]`` and
``deq_data[47:45]``) and ``tb_time[3]``, which the slice does not need because it stamps ``time[23:4]``
and selects the occupancy class by ``time[2:0]``. The constant output is ``vrd_data[23]``, which the
verdict format fixes at zero. They are listed under ``[[allow]]`` with those reasons.

Static drop
-----------

The first run counted each macro at its Liberty power plus 2 mW, 3.3 mW on average. Liberty gives the
macros 0.87 to 1.57 mW in the traffic window, so the addition is now 1.2 mW, which puts every macro at
2 mW or more. Power fell from 40.4 to 32.4 mW, but the VSS drop stayed at 4.56 mV on the same cell.

The worst VSS points were the BUFx12f clock buffers at the first site of a row beside a macro's halo
(``clkbuf_3_6__f_core_clk`` at x = 56.6 um, ``clkbuf_3_0__f_core_clk`` at x = 35.3 um). With a strap
pitch of 5.376 um the nearest VSS strap fell over the halo, where there are no rails, and the buffer's
current ran about 4.5 um along the 18 nm M1 and M2 rails to the next one. The strap pitch is now
2.688 um, so a rail meets a strap of each net within 2.7 um. The slice was rebuilt from the floorplan
with the same settings otherwise. It was then rebuilt once more on the floorplan without the outer band
(124.3 x 72.6 um, see ``slice_aspect_01.rst``), and the layout checks were run on that layout too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (108.1 x 83.4 um)
     - Strap pitch 2.688 um
     - Same, 124.3 x 72.6 um
   * - VDD drop
     - 0.585% (4.09 mV)
     - 0.201% (1.40 mV)
     - 0.203% (1.42 mV)
   * - VSS drop
     - 0.652% (4.56 mV)
     - 0.303% (2.12 mV)
     - 0.326% (2.28 mV)
   * - Power (mW)
     - 40.4
     - 32.4
     - 32.4
   * - Setup slack at SS (ps)
     - +61.7
     - +89.3
     - +56.4
   * - Hold slack at FF (ps)
     - +8.7
     - +2.3
     - +7.3
   * - Clock latency at SS (ps)
     - 147
     - 148
     - 147
   * - Clock skew (ps)
     - 12
     - 13
     - 14
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Global-route overflow
     - 0
     - 0
     - 0

On the last layout the worst setup path runs inside the PI sweep (``u_pi.alpha[2]`` to
``u_pi.alpha_low[22]``) and the worst hold path from ``tb_time[21]`` to ``u_deq.d1_now[17]``. The layout checks covered placement, grid, macros, structure, equivalence,
parasitics, electrical, slack, corners, LVS, routing, clocks, the constraint checks, power, DRC and IR.
The function checks were not repeated, because the netlist's function is unchanged and equivalence with
the synthesized netlist passed again.

Open
----

The gate-level runs failed from random start 3 on the synthesized netlist as well as on the routed one,
because the bench took a management response word at 5.4 ns, before the power-up resets had acted. With
the bench's checks armed only after those resets, all 18 runs pass on the last layout. The record check
needs a row in ``runs/signoff.csv``, which a whole run with ``--record`` writes, and stands in
``signoff/pending``.
