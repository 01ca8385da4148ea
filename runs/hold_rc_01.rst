hold_rc_01: hold at FF with every wire's R and C 10% lower
==========================================================

Sign-off times hold at FF on the same parasitics as setup at SS. The kit's extraction rules hold one
model, and in run ``release_05`` (commit ``4d1e51b``, whose code is that of ``8f269bd``) sign-off's
``FF.spef`` is byte for byte its ``SS.spef`` and ``TT.spef``, at the slice and at the top. Wires on a
fast die can have less resistance and capacitance than that extraction gives, which speeds the data
paths and the clock paths together. This run times hold at FF on the layouts of ``release_05`` with
every wire's R and C scaled by 0.9, which takes about 19% off each wire's RC delay. It is an analysis,
not a sign-off corner.

What was run
------------

``scripts/scale_spef.py`` multiplied every resistor, every ground and coupling capacitor and each net's
total capacitance in sign-off's ``FF.spef`` of both levels by 0.9. The pin capacitances come from Liberty
and stay as they are. ``scripts/hold_scaled_rc.tcl`` then timed hold at FF, one level per session, in the
place-and-route tool's timer with 2 threads:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists
     - Parasitics
   * - slice
     - ``build/slice/final.v``
     - the slice's SPEF
   * - top
     - ``build/top/final.v``, each slice as ``build/slice/aqm_slice_ff.lib``
     - the top's SPEF
   * - flat
     - both, linked as ``flat_timing.tcl`` links them
     - the slice's SPEF for each of the eight copies (``read_spef -path``) and the top's

Each session read the cell libraries of ``PNR_LIBS_FF`` and the level's functional SDC in its
functional sign-off mode (``scan_en`` held at 0), with propagated clocks. The SDC's own ``set_load`` of
10 fF on the outputs, its driving cells, its hold uncertainty and its derates (0.95 and 1.05, and at
the slice 0.90 and 1.10 on the SRAM) stay as they are, so only the wires change. The flat run reads the
top's SDC, which has no SRAM line, so the SRAMs take the 5% there. At the top alone the slice's timing
view keeps the delays written from the slice's own unscaled parasitics, so only the top's wires are
scaled there. The flat run scales both levels. One run of each level took a few seconds::

    python3 scripts/scale_spef.py signoff/aqm_slice/parasitics/FF.spef slice_scaled.spef --factor 0.9
    env HOLD_LEVEL=flat HOLD_SLICE_NETLIST=build/slice/final.v HOLD_SLICE_SPEF=slice_scaled.spef \
        HOLD_TOP_NETLIST=build/top/final.v HOLD_TOP_SPEF=top_scaled.spef HOLD_TAG=flat_scaled \
        $PNR_RUN -log flat_scaled.log scripts/hold_scaled_rc.tcl

On the unscaled SPEF the script gives sign-off's figures of ``release_05`` (slice +8.6 ps, top +11.6 ps,
with the worst paths of sign-off's reports). With the flow's own ``final_ff.spef`` at both levels the
flat run gives the +9.2 ps of ``flat_timing.tcl`` in that run. A SPEF scaled by 1.0 gives the same path
report, byte for byte, as the file it came from.

Results
-------

.. list-table:: Hold at FF, functional mode
   :header-rows: 1

   * - Level
     - Wires
     - Worst slack (ps)
     - Total negative (ps)
     - Failing endpoints
     - Endpoints within 10 ps
     - Worst path
   * - slice
     - as extracted
     - +8.6
     - 0.0
     - 0
     - 7
     - ``u_enq.e3_length[8]$_DFF_P_`` to ``u_enq.e3_length[4]$_DFF_P_/SI``
   * - slice
     - R and C x 0.9
     - +8.7
     - 0.0
     - 0
     - 8
     - the same
   * - top
     - as extracted
     - +11.6
     - 0.0
     - 0
     - 0
     - ``u_mgmt_if.g_pending[0].header[17]$_DFF_P_`` to ``u_mgmt_if.g_pending[6].header[12]$_DFF_P_/SI``
   * - top
     - R and C x 0.9
     - +11.3
     - 0.0
     - 0
     - 0
     - the same
   * - flat
     - as extracted
     - +8.6
     - 0.0
     - 0
     - 56
     - ``u_slice2/u_enq.e3_length[8]$_DFF_P_`` to ``u_slice2/u_enq.e3_length[4]$_DFF_P_/SI``
   * - flat
     - R and C x 0.9
     - +8.7
     - 0.0
     - 0
     - 64
     - the same path in ``u_slice7``
   * - flat, flow's SPEF
     - as extracted
     - +9.2
     - 0.0
     - 0
     - 32
     - the same path in ``u_slice6``
   * - flat, flow's SPEF
     - R and C x 0.9
     - +9.2
     - 0.0
     - 0
     - 40
     - the same path in ``u_slice2``

No path fails at any level, and the total negative slack stays at zero. The worst paths are scan hops
from one flop's ``QN`` straight to the next flop's ``SI`` with almost no wire between them, so their
slack is set by the skew between the two clock pins. Lower RC speeds both clock branches, and those
paths move by 0.1 ps at the slice and 0.3 ps at the top. The flat worst path moves between copies of the
slice, which differ only in the top's wires to their clock pins.

The paths that lose most are those into the SRAMs, whose last net is long. The worst of them, at the
slice alone and in every copy of the flat run, goes from ``u_enq.e2_queue[2]$_DFF_P_`` to
``u_arr0.u_macro/raddr_in[0]`` and falls from +17.7 ps to +13.8 ps. No endpoint at a macro pin comes
within 10 ps of a miss. From its two reports, as extracted and then scaled (fanout, cap, slew, delay,
time)::

    3   23.8   37.1    7.9  144.2 v rebuffer53/Y (INVx4_ASAP7_75t_R)
               55.1   20.8  165.0 v u_arr0.u_macro/raddr_in[0] (fakeregfile_128x64)
                            147.3   data required time
                             17.7   slack (MET)

    3   22.5   35.4    8.0  141.0 v rebuffer53/Y (INVx4_ASAP7_75t_R)
               48.9   18.1  159.1 v u_arr0.u_macro/raddr_in[0] (fakeregfile_128x64)
                            145.3   data required time
                             13.8   slack (MET)

The data arrives 5.9 ps earlier, 2.7 ps of it on the last net, while the macro's clock arrives only
2.0 ps earlier.

Since no path fails, the analysis calls for no change to the flow.

Not done
--------

No extraction at a real minimum-RC corner was made, since the kit's rules have one model. Setup was not
timed on the scaled wires, the shift mode was not timed, and the slice's timing view was not written
again from scaled parasitics for the top-alone run. Sign-off was not run.
