gating_01: clock gating of the register banks
=============================================

Stage reached: both levels synthesized, placed, routed and streamed with the gated RTL of commit
``8a3eeb9``, flat timing and the route audit on each trial, and whole sign-off runs of the last one
(``slice_signoff_03`` and ``top_signoff_03`` in ``make_signoff_02``).

Review finding DR-25 asked for every register bank of eight flops or more that loads under one enable to
be clock gated. The RTL now has 71 new gates in the slice and 81 at the top (52 on ``core_clk``, 29 on
``mgmt_clk``), and 49.1% of the block's 27,823 flops are gated (the plan's Scan and test section gives
the shares by level).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Clock gates
     - Cell area (um2)
   * - slice, before
     - 9,185
     - 20
     - 1,843.8
   * - slice, after
     - 7,650
     - 91
     - 1,719.8
   * - top, before
     - 8,976
     - 0
     - 1,996.6
   * - top, after
     - 5,102
     - 81
     - 1,700.4

The enable muxes went away with the gating. The slice's floorplan sized its core from the netlist, so
the die first shrank to 120.96 um. The core is now held at the 2,265 sites of the RTL freeze (124.254 x
72.630 um), which leaves a starting utilization of 52.54% against the 54% it was sized at (see
``signoff/pending``).

Clock tree of the top
---------------------

The top's tree builder runs on a list of tap nets, and with a list it stops at each clock gate. Each of
the 81 gates then drove its whole bank through one wire. Flat timing of that first trial::

    flat: FAIL hold ff worst slack -1.7 ps, total negative -3.3 ps
    flat: FAIL insertion 627.4 ps at u_pool.g_sum[3].sum[9]$_DFF_P_/CLK, at most 600 ps
    flat: FAIL skew 204.7 ps, from 422.7 ps at u_slice0/u_arr2.u_macro/rclk, at most 100 ps

A gate's ICGx1 drove 32 flops at 250 ps of slew at FF. Listing the gated nets for the tree builder, with
the core clock gates on a tap of their own in each column, met flat timing (insertion 496.0 ps, skew
71.3 ps, hold +2.5 ps) but put trunk nets inside every gated branch, and the router left 618 pieces of
them off M6-M7, which the route audit rejects.

The flow now gives each gate one level of cluster drivers itself (BUFx8, placed at their registers'
centre), so the trunk ends at the gate. Clusters of up to 48 registers taken along the rows left 429
register clock pins over sign-off's 60 ps slew limit at TT (``make_signoff_01``), and clusters of at
most 16 taken from west to east meet it. The core clock gates hang on one tap
at the spine's centre for each side, ahead of the quarter and column stages, and that tap's delay chain
is set like the register taps', to the slices' mean register arrival. The top's hold margin went from
10 to 20 ps, since 10 ps left -0.2 ps at FF in flat timing, and the repair stage on the routed top
repairs what hold the extracted wires still show.

.. list-table::
   :header-rows: 1

   * - Figure (flat timing, SS insertion and skew, FF hold)
     - Before gating (``top_route_04``)
     - Gates without trees
     - Trees below the gates
     - Clusters of 48, centre taps (``make_signoff_01``)
     - Clusters of 16, repair on the routed top (``make_signoff_02``)
   * - Insertion
     - 448.5 ps
     - 627.4 ps
     - 496.0 ps
     - 465.8 ps
     - 465.8 ps
   * - Skew
     - 39.5 ps
     - 204.7 ps
     - 71.3 ps
     - 68.7 ps
     - 65.9 ps
   * - Hold at FF
     - +9.1 ps
     - -1.7 ps
     - +2.5 ps
     - +6.8 ps
     - +8.9 ps
   * - Register clock slew at TT (sign-off)
     - pass
     - not run
     - not run
     - 79.0 ps, 429 pins over 60 ps
     - 44.2 ps
   * - Route audit of the top
     - pass
     - not run
     - 618 pieces off the trunk layers
     - pass
     - pass

Skew across both levels is still within its 100 ps, but it is higher than before gating, because the
gated branches carry a gate and a cluster driver that the delay chains balance only on average.

Power in the workload window
----------------------------

Sign-off's ``power`` check, on the activity of ``test=workload`` at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (RTL of ``52eabc0``)
     - After (RTL of ``8a3eeb9``)
   * - slice, each
     - 32.43 mW (``slice_signoff_02``)
     - 30.38 mW (``slice_signoff_03``)
   * - top's own logic
     - 8.2 mW (the 267.6 mW of the block in ``top_signoff_02`` less eight slices at 32.43 mW)
     - 5.8 mW (the 248.9 mW of the block in ``top_signoff_03`` less eight slices at 30.38 mW)
   * - block
     - 267.6 mW (``top_signoff_02``)
     - 248.9 mW (``top_signoff_03``), 7.0% less

Not checked
-----------

The gate enables are timed by sign-off's clock-gating checks, which pass at both levels in
``make_signoff_02``. The last trial's layout is the one that ``make_signoff_02`` rebuilt and signed off.
