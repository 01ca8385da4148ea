flat_paths_01: the worst flat paths, and the top's slack by the slice's views against flat slack at every slice boundary
========================================================================================================================

Release 1.1's figures are +29.5 ps setup at SS flat across both levels (``scripts/flat_timing.tcl``), +41.4 ps in the
top's sign-off, which times each slice by its Liberty view, and +46.2 ps in the slice's sign-off. No record named the
flat worst path. This run names the ten worst flat setup and hold paths, splits each into its slice and top parts,
compares the top's slack by the views with the flat slack on every path that crosses a slice boundary, finds why they
differ, and fixes the views and the flat script's port budgets so that no boundary path is kinder by the views.

What was run
------------

Inputs, copied from ``/var/cache/fulnek-aqm/rel5_build`` (run ``release_05``, commit ``4d1e51b``, whose code is that
of ``8f269bd``) to ``/var/cache/fulnek-aqm/h_flat``: both levels' ``final.v``, the flow's ``final_ss.spef`` and
``final_ff.spef`` of both levels (at each level the two are the same file, byte for byte), the slice's ``final.odb``
and its views ``aqm_slice_{ss,tt,ff}.lib``. Every session ran in the place-and-route tool's timer with 2
threads, with ``PNR_LIBS_SS`` as the Makefile builds it and its ``_FF_`` twins, as ``flat_timing.tcl`` reads them.

- ``flat_timing.tcl`` as committed: 10 s, and the figures of the release (+29.5 ps setup SS, +9.2 ps hold FF,
  insertion 475.5 ps, skew 69.5 ps).
- The top by the views, as sign-off times it: one corner a session, the top's ``final.v`` with
  ``aqm_slice_<corner>.lib``, the top's SPEF, ``constraints/aqm_top_func.sdc`` in its functional sign-off mode
  (``SIGNOFF_MODE=func``), propagated clocks. This gives +29.51 ps setup at SS, on the same path and with the same
  slack as the flat run.
- The new ``scripts/boundary_slack.tcl`` (below), which does both sides for every boundary pin.
- For the headline gap: the top's worst path and the slice alone in sign-off's own timer (OpenSTA 3.1.0, the ``sta``
  program) and with sign-off's own extracted parasitics (``signoff/aqm_*/parasitics/{SS,FF}.spef``).
- New views from ``final.odb`` with the changed ``flow/abstract.tcl``, as the Makefile's ``slice_view`` runs it
  (``LEVEL=slice DESIGN=aqm_slice SDC_FILE=constraints/aqm_slice_func.sdc VIEW_CORNER=ss|tt|ff``), about 2 s a corner.
  With ``VIEW_GUARD=0`` the script writes views byte for byte those of ``release_05``.

The ten worst flat paths
------------------------

The flat design as ``flat_timing.tcl`` links it. Times in ps; each of the launch clock, the data path (from the launch
clock pin, so with the clock-to-output) and the capture clock is split into the part whose pins lie inside a slice
copy ``u_sliceN`` and the part in the top. The lists are the same in the functional mode and in the flow's mode that
``flat_timing.tcl`` reads, and with either way of placing the port budgets (below). None of these paths crosses a
slice boundary: the worst boundary paths are +173.00 ps at setup (``p5_deq_data[3]`` to
``u_slice5/u_deq.d1_queue[3]``) and +35.41 ps at hold (``p2_enq_data[19]`` to ``u_slice2/u_enq.e1_length[9]``).

Setup at SS::

    #    slack  start > end           launch clock      data       capture clock   crpr  setup  startpoint -> endpoint
                                      slice    top    slice    top   slice    top
    1    29.51  top > top               0.0  472.0      0.0  862.0     0.0  391.9   18.7   17.4  u_time_base.tick_count[1] -> u_time_base.tick
    2    32.22  top > top               0.0  455.4      0.0  878.6     0.0  394.5   18.7   16.7  u_pool.g_sum[6].sum[0] -> u_pool.pair_total[3][23]
    3    36.78  top > top               0.0  467.8      0.0  860.2     0.0  393.8   18.7   17.8  u_pool.g_sum[4].sum[0] -> u_pool.pair_total[2][25]
    4    39.64  u_slice3 > u_slice3   155.2  285.3    888.5    0.0   134.0  247.3   42.1   24.5  u_slice3/u_pi.beta[8] -> u_slice3/u_pi.beta_high[23]
    5    39.64  u_slice7 > u_slice7   155.3  285.3    888.4    0.0   134.0  247.3   42.1   24.5  u_slice7/u_pi.beta[8] -> u_slice7/u_pi.beta_high[23]
    6    39.64  u_slice4 > u_slice4   155.4  277.8    888.8    0.0   134.2  240.3   41.6   24.5  u_slice4/u_pi.beta[8] -> u_slice4/u_pi.beta_high[23]
    7    39.64  u_slice0 > u_slice0   155.5  277.8    888.7    0.0   134.2  240.3   41.6   24.5  u_slice0/u_pi.beta[8] -> u_slice0/u_pi.beta_high[23]
    8    39.64  u_slice6 > u_slice6   155.7  291.2    889.1    0.0   134.4  252.9   42.5   24.5  u_slice6/u_pi.beta[8] -> u_slice6/u_pi.beta_high[23]
    9    39.64  u_slice2 > u_slice2   155.7  291.2    889.1    0.0   134.4  252.9   42.5   24.5  u_slice2/u_pi.beta[8] -> u_slice2/u_pi.beta_high[23]
    10   39.64  u_slice5 > u_slice5   156.1  277.0    888.9    0.0   134.8  239.6   41.5   24.5  u_slice5/u_pi.beta[8] -> u_slice5/u_pi.beta_high[23]

Hold at FF::

    1     9.21  u_slice6 > u_slice6    84.3  167.2     32.7    0.0   101.3  191.8   32.9    6.7  u_slice6/u_enq.e3_length[8] -> u_slice6/u_enq.e3_length[4]/SI
    2     9.21  u_slice2 > u_slice2    84.3  167.2     32.6    0.0   101.3  191.8   32.9    6.7  u_slice2/u_enq.e3_length[8] -> u_slice2/u_enq.e3_length[4]/SI
    3     9.21  u_slice7 > u_slice7    84.1  163.9     32.6    0.0   101.0  188.2   32.5    6.7  u_slice7/u_enq.e3_length[8] -> u_slice7/u_enq.e3_length[4]/SI
    4     9.21  u_slice0 > u_slice0    84.1  158.2     32.7    0.0   101.2  181.9   32.0    6.7  u_slice0/u_enq.e3_length[8] -> u_slice0/u_enq.e3_length[4]/SI
    5     9.21  u_slice1 > u_slice1    84.5  157.3     32.6    0.0   101.4  181.0   31.9    6.7  u_slice1/u_enq.e3_length[8] -> u_slice1/u_enq.e3_length[4]/SI
    6     9.21  u_slice3 > u_slice3    84.1  163.9     32.6    0.0   101.0  188.2   32.5    6.7  u_slice3/u_enq.e3_length[8] -> u_slice3/u_enq.e3_length[4]/SI
    7     9.21  u_slice4 > u_slice4    84.1  158.2     32.6    0.0   101.1  181.9   32.0    6.7  u_slice4/u_enq.e3_length[8] -> u_slice4/u_enq.e3_length[4]/SI
    8     9.21  u_slice5 > u_slice5    84.5  157.3     32.6    0.0   101.4  181.0   31.9    6.7  u_slice5/u_enq.e3_length[8] -> u_slice5/u_enq.e3_length[4]/SI
    9     9.43  u_slice2 > u_slice2    80.9  167.2     31.8    0.0    98.1  191.8   34.2    6.8  u_slice2/u_deq.u_merge.newest_row[2] -> u_slice2/u_deq.u_merge.newest_queue[6]/SI
    10    9.43  u_slice3 > u_slice3    80.6  163.9     31.9    0.0    97.8  188.2   33.9    6.8  u_slice3/u_deq.u_merge.newest_row[2] -> u_slice3/u_deq.u_merge.newest_queue[6]/SI

All endpoints are the D or SI pins of ``$_DFF_P_`` flops (names shortened). The hold paths are scan-chain links
from a flop's QN straight to the next flop's SI, the same path as the slice sign-off's worst hold path (+8.6 ps).

The gap between the sign-off figures and the flat figure is not at a boundary
------------------------------------------------------------------------------

The flat worst setup path (+29.51 ps) lies wholly in the top, and it is the top sign-off's worst path too
(``u_time_base.tick_count[1]`` to ``u_time_base.tick``, +41.4 ps there). The flat slice-internal worst
(+39.64 ps, ``u_pi.beta[8]`` to ``u_pi.beta_high[23]``) is the slice sign-off's second path (+48.7 ps; its worst,
+46.2 ps, is ``u_regs.g_count[1].count[0]`` to ``count[31]``). No slice view is on either path. The gaps come from the
timer and the parasitics, the same path timed four ways:

.. list-table:: Setup slack at SS, ps
   :header-rows: 1

   * - Path
     - place-and-route timer, flow's SPEF (the flat run)
     - place-and-route timer, sign-off's SPEF
     - OpenSTA, flow's SPEF
     - OpenSTA, sign-off's SPEF
   * - top: ``u_time_base.tick_count[1]`` to ``tick``
     - +29.51
     - +33.39
     - +37.43
     - +41.36 (sign-off +41.4)
   * - slice alone, worst
     - +39.63
     - +46.10
     - +40.22
     - +46.15 (sign-off +46.2)

Sign-off extracts the parasitics afresh with its own extractor, and they are lighter than the flow's ``final_*.spef``,
which the flat run and the views read. At the slice they make 6.5 ps of the 6.6 ps gap. At the top the timers differ
too: of the 7.9 ps between the two timers on the flow's SPEF, 5.6 ps is one cell, ``_14790_``
(``OA331x1_ASAP7_75t_R``, A1 to Y), 65.47 ps in the place-and-route timer against 59.91 ps in OpenSTA at the same 0.70 fF and 22.4 ps
input slew; the cell has a dozen state-dependent arcs from A1 and the timers take different ones. The rest is about
0.3 ps a stage. Which timer is right for that cell was not checked.

Boundary paths: the top by the views against flat
-------------------------------------------------

``scripts/boundary_slack.tcl`` compares, for each of the 2,136 data pins of the eight copies (``core_clk`` and the
pins that nothing inside reads or drives give no path), at SS setup and at FF hold:

- each slice input: the view's slack at the pin (the top's worst path ending there, whose setup or hold arc holds the
  rest) against the flat worst path through the pin; 1,376 items, starting at top registers (the spine's
  configuration, time base and pool terms) or at top ports (descriptors and ``scan_in``);
- each slice output with each top endpoint that it reaches: 536 items, ending at top registers (``cfg_rsp_*``,
  ``pool_occ_bytes``) or at top ports (ready, verdict, ``scan_out``).

No path runs from one slice to another through the top without a top register between, so there is no slice-to-slice
item. Every flat boundary path had its item in the view and the other way round.

Cause 1, the large one: the port budgets count from another register in the flat run
....................................................................................

The top's SDC places every ``core_clk`` port budget at the register clock pin nearest the registers' mean clock
arrival (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, as ``-reference_pin``). The top's sign-off sees only the
top's own 3,096 registers, since the slices are macros, and the hand-off notes publish that mean (408.4 ps at SS).
The flat run sees 27,080, of which 23,984 are inside the slices, so its budgets counted from a slice register:
``u_slice1/u_pi.slot_last_delay[1]`` in ``flat_timing.tcl``'s two-corner session, ``u_slice5/u_deq.d2_length[2]`` (SS)
and ``u_slice0/u_enq.u_merge.older[7]`` (FF) in one-corner sessions, against ``u_pool.g_sum[0].sum[3]`` (SS) and
``u_pool.g_class[7].term[14]`` (FF) by the views (sign-off's own timer takes ``g_sum[0].sum[14]`` and
``g_class[4].term[12]``). That moves every port budget, and where the reference register lies in the copy whose port
path is timed, the capture side shares that copy's clock tree with the launch and earns its reconvergence credit.

Evidence, ``report_checks`` (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Flat, budgets from all registers
     - Flat, budgets from the top's registers, one corner
     - Top by the view of release 1.1
   * - setup SS, ``p0_enq_data[0]`` to ``u_slice0/u_enq.e1_queue[0]``
     - reference late clock 452.10 (two corners), data 1122.23, required 1329.28: +207.05
     - reference 447.53, data 1117.66, required 1329.28: +211.62
     - reference 447.53, data at the pin 1015.06, required 1226.82 (pin clock 1241.44, setup arc -15.38): +211.76
   * - hold FF, ``u_slice6/u_enq.verdict[0]`` to ``p6_vrd_data[0]``
     - data 322.79, reference early clock 283.71 (``u_slice1/...``), required 280.75: +42.04
     - +52.83
     - data 322.85, reference 272.92, required 269.96: +52.89
   * - setup SS, ``u_slice5/u_enq.verdict[2]`` to ``p5_vrd_data[2]``
     - data 598.37, reference in ``u_slice5``, CRPR 46.71: +404.56
     - reference ``u_pool.g_sum[0].sum[3]``, CRPR 18.73: +380.18
     - +379.64

So by the flat run as committed, the top by the views was up to 3.5 ps kinder at setup on the descriptor and
``scan_in`` inputs and 10.9 ps kinder at hold on the ready, verdict and ``scan_out`` outputs (one-corner sessions;
4.7 and 11.0 ps against the two-corner ``flat_timing.tcl`` session), while the flat run itself was up to 24.9 ps
kinder than the views on the port outputs of the copy that held the reference (23.9 ps on ``u_slice1`` in
``flat_timing.tcl``). Between registers the budgets play no part.

Cause 2, the small one: the boundary nets are split at the pin
...............................................................

With both sides' budgets from the top's registers, one corner a session, the views of release 1.1 were within +0.23 ps
of flat on every item, but kinder on 1,377 items at setup (every slice input, by 0.08 to 0.17 ps, and one ``scan_out``
path by 0.23 ps) and on 450 at hold (slice outputs, by up to 0.21 ps). The model holds each boundary net's part inside
the slice, data pins and clock pin alike, as a lumped pin capacitance (0.738 fF at ``cfg_req_valid``: 0.109 fF of wire
and the first cell's pin; 3.628 fF at ``core_clk``: 1.37 fF of wire and the root buffer) and times its arcs from the
pin. The flat run drives one RC net from the top's driver through both parts.

- setup SS, ``u_spine_column0.slice_req_valid[0]`` to ``u_slice0/cfg_req_valid``: flat +543.22, view +543.37. The
  data reaches the pin at 676.68 ps by the view and the slice's first cell at 676.74 ps flat; the top's last clock
  buffer ``core_clk_column0_buf`` takes 23.68 ps by the view against 23.53 ps flat into the lumped pin, so the
  capture clock comes 0.15 ps later; CRPR (24.31) and uncertainty (30) are the same. Net +0.15 ps for the view.
- hold FF, ``u_slice6/u_occupancy.pool_occ_bytes[9]`` to ``u_spine_column2.occ_north[9]``: flat +44.90, view +45.07.
  ``core_clk_column2_buf`` takes 14.15 ps by the view against 13.98 ps flat; the view's arc (133.05 ps from the pin)
  and the top wire bring the data to ``rebuffer3449/A`` at 304.26 ps against 303.91 ps flat, and to the D pin at
  329.31 against 329.14 ps. Required time 284.24 ps on both. Net +0.17 ps for the view.

What the model folds in was checked against flat on these items and is not a cause: the clock tree inside the slice
with its own 0.95 and 1.05 derates (early in the checks, late and early in the clock-to-output groups), the same as
flat's; reconvergence credit, taken at the top up to the slice's clock pin on both sides; no uncertainty in the arcs
(the top adds its own once); input slew and output load, which index every table; no second derate on the model's arcs
at the top (the 133.05 ps arc above is the slice's own 131.2 ps from its root buffer to its output buffer plus its
wires, not 0.95 times that); the view's parasitics, the same file as the flat run's. Leaving out the view SDC's
``set_load`` or its port budgets writes the same views byte for byte. The SRAM derate (1.10 in the slice's SDC, 1.05
in the flat run, which reads the top's SDC) lies on no boundary path.

The fix
-------

- ``flow/abstract.tcl``: after ``write_timing_model``, a guard of 1.0 ps (``VIEW_GUARD``, 0 for none) on every
  boundary arc: every setup and hold check +1.0 ps, every late clock-to-output +1.0 ps and every early one (the groups
  with an ``sdf_cond``) -1.0 ps. It leaves transitions, the clock pin's pulse width, period and insertion arcs as
  written. Each corner's view gets 172 setup and 172 hold checks and 67 late and 67 early arcs guarded, and the script
  stops if the late and early groups do not pair up. 1.0 ps is four times the largest error found.
- ``scripts/flat_timing.tcl``: the slices' registers are hidden from the budget procedure while the SDC is read, so
  the port budgets count from the top's own registers, as in the top's sign-off and the hand-off notes; the script
  names the register and fails if it lies in a slice. Its figures on release 1.1 stay +29.5 ps setup SS, +9.2 ps hold
  FF, +28.8 ps hold SS, 475.5 ps insertion and 69.5 ps skew; setup at FF goes from +347.7 to +359.6 ps (a port path).
- ``scripts/boundary_slack.tcl``, the check below.

Before and after, boundary slack
--------------------------------

The largest excess of the view's slack over the flat slack in each class (ps; in brackets the items where the view is
kinder at all). "Before, as committed" is the release's views against flat with the budgets from all registers;
"before, budgets matched" the same views with the budgets from the top's registers; "after" the new views from
``final.odb`` with that flat run, which is the check's default. The last column is the worst slack of the class after.

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Items
     - Before, as committed
     - Before, budgets matched
     - After
     - Worst after: flat / view
   * - setup SS
     - top registers to slice
     - 760
     - +0.17 (760)
     - +0.17 (760)
     - -0.83 (0)
     - 351.47 / 350.63
   * - setup SS
     - top ports to slice: descriptors
     - 584
     - +3.50 (584)
     - +0.14 (584)
     - -0.86 (0)
     - 173.00 / 172.09
   * - setup SS
     - top ports to slice: ``scan_in``
     - 32
     - +3.53 (32)
     - +0.17 (32)
     - -0.83 (0)
     - 8,528.34 / 8,527.51
   * - setup SS
     - slice to top registers
     - 296
     - -0.27 (0)
     - -0.27 (0)
     - -1.32 (0)
     - 375.86 / 374.27
   * - setup SS
     - slice to top ports: ready, verdict
     - 208
     - +3.13 (104)
     - -0.47 (0)
     - -1.52 (0)
     - 251.01 / 249.45
   * - setup SS
     - slice to top ports: ``scan_out``
     - 32
     - +3.25 (16)
     - +0.23 (1)
     - -0.82 (0)
     - 8,541.90 / 8,539.95
   * - hold FF
     - top registers to slice
     - 760
     - -0.12 (0)
     - -0.12 (0)
     - -1.12 (0)
     - 59.40 / 58.21
   * - hold FF
     - top ports to slice: descriptors
     - 584
     - -8.85 (0)
     - -0.14 (0)
     - -1.14 (0)
     - 35.41 / 34.25
   * - hold FF
     - top ports to slice: ``scan_in``
     - 32
     - -8.88 (0)
     - -0.16 (0)
     - -1.16 (0)
     - 37.65 / 36.48
   * - hold FF
     - slice to top registers
     - 296
     - +0.17 (222)
     - +0.17 (222)
     - -0.78 (0)
     - 35.62 / 34.76
   * - hold FF
     - slice to top ports: ready, verdict
     - 208
     - +10.75 (156)
     - +0.10 (208)
     - -0.85 (0)
     - 37.78 / 36.92
   * - hold FF
     - slice to top ports: ``scan_out``
     - 32
     - +10.86 (24)
     - +0.21 (14)
     - -0.74 (0)
     - 73.44 / 72.43

After the fix the view's slack is below the flat slack on all 1,912 items at each check, by 0.82 to 2.18 ps at setup
and 0.74 to 1.91 ps at hold. The new views alone, against flat with the budgets from all registers, still leave the
port paths up to 2.5 ps (setup) and 9.9 ps (hold) kinder, so both parts of the fix are needed. Worst slack over all
paths is unchanged: +29.51 ps setup both ways, hold +9.21 ps flat and +13.04 ps by the views.

The check
---------

``scripts/boundary_slack.tcl`` takes the inputs of ``flat_timing.tcl`` from the environment (defaults in ``build/``)
and ``SLICE_VIEWS`` (the folder of ``aqm_slice_ss.lib`` and ``aqm_slice_ff.lib``, exported by the Makefile). Run from
a work folder, it runs four one-corner sessions of its own program (the flat design and the top by the views, at SS
and FF), compares every item and fails if a view's slack exceeds the flat slack by more than ``BOUNDARY_TOLERANCE``
(0.5 ps) or a flat item is missing from the view. It writes ``boundary_slack.rpt`` (the summary, the ten worst flat
setup and hold paths with their slice and top parts, and the items with the largest excess) and ``boundary_slack.tsv``
(every item with both paths). ``BOUNDARY_FLAT_BUDGETS=all`` reproduces the old flat budgets for diagnosis. On release
1.1 it takes 13 to 17 s wall with 2 threads (each session about 3 s) and about 1.1 GB. Results:

- the new views: PASS, at the default tolerance and at ``BOUNDARY_TOLERANCE=0``;
- the release's views: PASS at 0.5 ps (largest +0.23 ps), FAIL at 0 (1,377 setup and 450 hold items);
- the release's views with ``BOUNDARY_FLAT_BUDGETS=all``: FAIL (736 setup items up to +3.53 ps, 180 hold items up to
  +10.86 ps).

Three cases in ``tests/cases/run_script_cases.sh`` use a small design (``tests/cases/boundary_*``: a slice with a
four-buffer clock tree between a top flop and a top flop), whose views ``tests/cases/boundary_views.tcl`` writes:
``boundary_view`` (propagated clocks, as the flow writes views) must pass, and does (largest +0.00 ps);
``boundary_kind_view`` (the clock left ideal, so the arcs leave out the slice's tree, as an old view written before
the tree would) must fail, and does: setup +75.62 ps at ``out u_slice0/q > u_capture/D``, hold +45.06 ps at
``in u_slice0/d``; ``boundary_missing`` (no views) fails with "input missing". The two ``flat_timing.tcl`` cases still
fail as they must with the changed script.

To run it after ``make signoff``, the Makefile needs (not added here)::

    # Slack across the slice boundaries: the top by the slice's views against flat (final netlists, SPEF and views)
    check-boundary:
    	mkdir -p $(CHECKS)/boundary
    	cd $(CHECKS)/boundary && $(PNR_RUN) -log boundary.log $(CURDIR)/scripts/boundary_slack.tcl

with ``check-boundary`` added to the ``$(MAKE) ... -k`` list of ``checks-final`` and to its ``.PHONY`` line.

On sign-off's parasitics
------------------------

The check above compares both sides on the flow's own parasitics, from which the views are written. The
top's sign-off, however, reads sign-off's extraction of the top together with the views. On the build of
run ``eco_signoff_01`` the same check with sign-off's parasitics and netlists on both sides failed::

    boundary: FAIL setup ss: 1912 items, 132 with the view's slack over the flat by more than 0.5 ps; largest +1.72 ps at in u_slice7/scan_in[0]
    boundary: FAIL hold ff: 1912 items, 262 with the view's slack over the flat by more than 0.5 ps; largest +1.70 ps at out u_slice4/pool_occ_bytes[25]

The views lump the slice's side of each boundary net as the flow extracts it, and sign-off's extraction
of the same wires differs by up to 2.7 ps along a boundary path. A larger guard would cover it, but a
4 ps guard changed the top's trees in a trial build and raised flat skew to 110.5 ps, over the 100 ps
target. The views that the top's sign-off reads are now written a second time after the slice's
sign-off, from sign-off's own parasitics of the slice (``make signoff-views-eco``, ``VIEW_SPEF`` in
``flow/abstract.tcl``), with the same 1 ps guard. The top's layout is still built with the flow's views.
With those views the check on sign-off's parasitics passed on the same build::

    boundary: pass setup ss: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps; largest -0.79 ps at in u_slice2/scan_in[0]
    boundary: pass hold ff: 1912 items, 0 with the view's slack over the flat by more than 0.5 ps; largest -0.76 ps at out u_slice0/scan_out[2]

and the top's worst hold by the views read +4.1 ps against +5.3 ps flat. After ``make signoff``, flat timing
and the boundary check read sign-off's netlists and parasitics at both levels and these views.

Not checked
-----------

- The TT views, the shift mode (sign-off times it with the same functional views), recovery, removal and gating checks
  (sign-off turns them on; neither side does here), and slew, capacitance and pulse-width limits at the boundary.
- Boundary paths in sign-off's own timer. The view reads the same there, but the top's part differs as on the worst
  path above. Timed in OpenSTA without the layout, the budget procedure counts the slices' clock pins as
  registers and takes other reference registers, and OpenSTA gave no reconvergence credit against a reference register
  where the place-and-route timer gives it (0.00 against 18.73 ps on a verdict output). Not pursued.
- ``flat_timing.tcl`` still times both corners in one session, so its budgets count from the register nearest the mean
  at both corners, whose late clock at SS is 4.9 ps later than that of the register sign-off takes at SS alone: on the
  descriptor and ``scan_in`` inputs its setup slack at SS is about 4 ps below the top's by the views. The boundary
  check times each corner alone and has no such gap.
- The older run's figures (+7.1 flat, +27.6 top, +61.8 slice): no build of it is kept, so its worst paths were not
  found.
- Which of the two timers times ``OA331x1_ASAP7_75t_R`` right; the FF libraries' ``XNOR2`` and ``XOR2`` RVT groups
  that the flat run passes by (warning STA-1122); and the 247 ps clock slew at
  ``u_pool.g_sum[0].u_gate_sum.u_icg/GCLK`` (an ``ICGx1`` driving 19.5 fF at SS, in both timers), which feeds the
  top's budget reference register.