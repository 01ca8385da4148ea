macro_derate_01: the SRAM derate on the routed slice of release 1.1
===================================================================

The slice's ten ``fakeregfile_128x64`` macros have one Liberty view, characterized at typical (0.7 V,
25 C). At SS and FF the functional constraints of ``aqm_slice`` time the macro from that view, with a
cell-delay derate of 0.90 early and 1.10 late on ``*/fakeregfile_128x64`` in place of the 0.95 and 1.05
that every other cell gets. The macro's power comes from the same view at every corner. This run times
the paths through the macro on the layout of ``release_05`` (commit ``4d1e51b``, whose code is that of
``8f269bd``), once with the derate as the constraints give it and once with it taken back to the
design-wide 5%.

What was run
------------

Each corner was timed in a session of its own in the place-and-route tool's timer, with 2 threads:

- the slice's final netlist (``build/slice/final.v``) and sign-off's extracted parasitics of that run,
  ``SS.spef`` at SS and ``FF.spef`` at FF
- the cell libraries of ``PNR_LIBS_SS`` or ``PNR_LIBS_FF``, each with the macro's one view
- ``constraints/aqm_slice_func.sdc`` in its functional sign-off mode (``scan_en`` held at 0), with
  propagated clocks and the parasitics read before and again after the SDC, as sign-off reads them

For the case without the macro derate, these two lines followed the SDC. They give the macro the same
factors as the design-wide lines, which is what the design gets with the two macro lines left out::

    set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeregfile_128x64]

Read paths start at a macro's ``rclk`` and leave through ``rdata_out``. Write paths end at one of the
1,440 macro inputs (``wen_in``, ``ren_in``, ``raddr_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``).
With the SDC as it stands, the same sessions gave the slice's worst setup slack at SS as +46.1 ps and
its worst hold slack at FF as +8.6 ps, against sign-off's +46.2 ps and +8.6 ps. This timer gives the
``core_clk`` port's driving cell about 1 ps less delay than sign-off's timer does at SS, which moves that
setup path by 0.05 ps.

Results
-------

.. list-table:: Worst paths through the macro, slice alone
   :header-rows: 1

   * - Check
     - Arc
     - Macro derate
     - Startpoint
     - Endpoint
     - Macro delay or check (ps)
     - Slack (ps)
   * - setup, SS
     - read
     - 1.10 (SDC)
     - ``u_dp1.u_macro`` (``rclk``)
     - ``u_enq.probability[8]$_DFF_P_/D``
     - 239.8
     - +515.6
   * - setup, SS
     - read
     - 1.05
     - ``u_dp1.u_macro`` (``rclk``)
     - ``u_enq.probability[8]$_DFF_P_/D``
     - 228.9
     - +526.5
   * - setup, SS
     - write
     - 1.10 (SDC)
     - ``rst$_DFF_P_``
     - ``u_arr2.u_macro/waddr_in[4]``
     - 50.0 setup
     - +164.7
   * - setup, SS
     - write
     - 1.05
     - ``rst$_DFF_P_``
     - ``u_arr2.u_macro/waddr_in[4]``
     - 50.0 setup
     - +164.7
   * - hold, FF
     - read
     - 0.90 (SDC)
     - ``u_arr0.u_macro`` (``rclk``)
     - ``u_enq.u_merge.read_word[6]$_DFF_P_/D``
     - 196.2
     - +179.5
   * - hold, FF
     - read
     - 0.95
     - ``u_arr0.u_macro`` (``rclk``)
     - ``u_enq.u_merge.read_word[6]$_DFF_P_/D``
     - 207.1
     - +190.4
   * - hold, FF
     - write
     - 0.90 (SDC)
     - ``u_enq.e2_queue[2]$_DFF_P_``
     - ``u_arr0.u_macro/raddr_in[0]``
     - 50.0 hold
     - +17.7
   * - hold, FF
     - write
     - 0.95
     - ``u_enq.e2_queue[2]$_DFF_P_``
     - ``u_arr0.u_macro/raddr_in[0]``
     - 50.0 hold
     - +17.7

The read arc is the view's 218 ps times the derate. From the SS report with the SDC's derate::

     3.6  173.5 ^ u_dp1.u_macro/rclk (fakeregfile_128x64)
   239.8  413.3 v u_dp1.u_macro/rdata_out[8] (fakeregfile_128x64)
   ...
  -16.9 1095.7   library setup time
         515.6   slack (MET)

and from the write path at SS, whose check is the same in both cases::

     0.5  907.6 ^ u_arr2.u_macro/waddr_in[4] (fakeregfile_128x64)
   -50.0 1072.3   library setup time
         164.7   slack (MET)

What it means
-------------

The derate costs 10.9 ps on each read path, of setup slack at SS and of hold slack at FF, where more than
170 ps remain either way. It changes neither the slice's worst slack at either corner, since no path
through the macro is the worst, nor any path into the macro. The SDC derates cell delays only
(``-cell_delay``), and a setup or hold check is not a cell delay, so the view's 50 ps setup and 50 ps hold
at the macro inputs are timed as they are. The Budgets section of the Design plan counts 55 ps for the
macro's setup and 55 ps for its input hold, and the constraints as written do not apply that extra 5 ps.
In a third case, the SDC's derate with ``-cell_check`` factors of 1.10 on the macro as well, both checks
became 55 ps and the worst write paths lost 5.0 ps each (setup +159.7 ps, hold +12.7 ps), which still
passes.

Fix
---

The slice's functional and shift constraints now derate the macro's setup and hold checks by 10% as
well (``set_timing_derate -early 1.10 -cell_check`` and ``-late 1.10 -cell_check`` on
``*/fakeregfile_128x64``), so the timing counts the 55 ps that the Budgets section plans. On this layout
that gives the third case above. ``make analysis-macro-derate`` repeats the comparison on the sign-off
outputs of a later run (``scripts/macro_derate.tcl``, whose case without the macro derate also takes the
checks back to the view's own).

Every figure through the macro is an estimate. Its view is typical only, with one delay (218 ps from
clock to data at any slew and load) and one 50 ps setup and hold, so the SS and FF figures above are
the typical ones scaled by the derate, not the macro's behaviour at those corners. Its power is the
typical view's at every corner as well (1.345 pJ on each clock edge and 128.9 uW of leakage).

Not done
--------

No SS or FF view of the macro exists, so the derate was not compared with corner data. TT and the shift
mode were not timed, the macro's power was not analysed at SS or FF, and sign-off was not run.
