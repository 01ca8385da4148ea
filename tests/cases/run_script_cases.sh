#!/usr/bin/env bash
# Check script cases: each script must reject its bad input
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
cases=$root/tests/cases
work=$root/build/checks/cases
mkdir -p "$work"
passed=0
failed=0

# Run one case, expect a non-zero exit, and look for the given lines in its output
expect_failure() {
    local name=$1
    shift
    local log=$work/$name.log
    echo "script case: $name"
    "${command[@]}" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "script case: $name passed a bad input"
        failed=$((failed + 1))
        return
    fi
    for pattern in "$@"; do
        if ! grep -q -- "$pattern" "$log"; then
            echo "script case: $name failed (exit $status) without reporting '$pattern'"
            failed=$((failed + 1))
            return
        fi
    done
    echo "script case: $name failed as it must (exit $status): $(grep -m1 -E 'FAIL|but the netlist|is x in|input missing|is not what|^Error' "$log")"
    passed=$((passed + 1))
}

# Scan shift: a chain report one flop longer than the stitched chain
command=(env CHECK_WORK="$work" python3 scripts/scan_shift.py build/slice/6_detail_place.odb "$cases/scan_chains_wrong_length.txt")
expect_failure scan_wrong_length "chain 2 on core_clk: 717 flops in the report, but the netlist has 716" "scan: FAIL"

# Reset: a valid output without a reset
command=(env CHECK_WORK="$work" python3 scripts/reset_sim.py tests/cases/reset_unknown.json)
expect_failure reset_unknown "out_valid is x" "reset: FAIL"

# Lockstep: the PI reads ALPHA and BETA a cycle after release 1.2 does, the merge forwards deltas, a draw of
# 0xFFFF meets congestion above p = 0xFFDF, and the dequeue merge drops bit 20 of the result three ahead
for fault in dr40_pi_parameters_late dr38_forwarded_delta mutant_draw_bound_bit5 mutant_merge_older_bit20; do
    command=(env CHECK_WORK="$work/lockstep_$fault" python3 scripts/lockstep.py slice --patch "tests/faults/$fault.patch")
    expect_failure "lockstep_$fault" "applied $fault.patch" "mismatch in cycle" "lockstep: FAIL"
done

# Lockstep: a reference commit that the history does not hold, and no history at all
command=(env CHECK_WORK="$work/lockstep_no_commit" python3 scripts/lockstep.py slice --reference 0123456789abcdef0123456789abcdef01234567)
expect_failure lockstep_no_commit "is not in the git history" "lockstep: FAIL"

command=(env GIT_DIR="$work/none" CHECK_WORK="$work/lockstep_no_history" python3 scripts/lockstep.py slice)
expect_failure lockstep_no_history "no git history" "lockstep: FAIL"

# Lockstep at 768 queues: a derivative slice built for 640, against release 2.0's slice at 768
command=(env CHECK_WORK="$work/lockstep_q768_queues_640" python3 scripts/lockstep.py slice_q768 --seeds 1 --cycles 50000 \
    --patch tests/cases/slice_q768_queues_640.patch)
expect_failure lockstep_q768_queues_640 "applied slice_q768_queues_640.patch" "mismatch in cycle" "lockstep: FAIL"

# Lockstep at 768 queues: a run too short to reach the queues above 511
command=(env CHECK_WORK="$work/lockstep_q768_short" python3 scripts/lockstep.py slice_q768 --seeds 1 --cycles 60)
expect_failure lockstep_q768_short "without an enqueue or a dequeue" "lockstep: FAIL"

# Derived levels: the released slice edited after its derivative was written
stale=$work/derived_stale
rm -rf "$stale" && mkdir -p "$stale/scripts" "$stale/rtl/slice" "$stale/rtl/top"
cp scripts/derive_q768.py "$stale/scripts/"
cp rtl/slice/aqm_slice.v rtl/slice/aqm_slice_q768.v "$stale/rtl/slice/"
cp rtl/top/aqm_top.v rtl/top/aqm_top_q768.v "$stale/rtl/top/"
echo "// edited after the derivative was written" >> "$stale/rtl/slice/aqm_slice.v"
command=(python3 "$stale/scripts/derive_q768.py" --check)
expect_failure derived_stale "rtl/slice/aqm_slice_q768.v is not what rtl/slice/aqm_slice.v gives" \
    "rtl/top/aqm_top_q768.v matches rtl/top/aqm_top.v"

# Lockstep: the unchanged RTL, one short seed of each unit; it must pass
echo "script case: lockstep_current"
if env CHECK_WORK="$work/lockstep_current" python3 scripts/lockstep.py slice time_base --seeds 1 --cycles 50000 \
        > "$work/lockstep_current.log" 2>&1 && grep -q "lockstep: PASS" "$work/lockstep_current.log"; then
    echo "script case: lockstep_current passed as it must: $(grep -m1 'slice seed 1 pass' "$work/lockstep_current.log")"
    passed=$((passed + 1))
else
    echo "script case: lockstep_current failed the unchanged RTL"
    failed=$((failed + 1))
fi

# Bench counts: the bench without its verdict compare, against release 2.0's bench
command=(env CHECK_WORK="$work/bench_counts_check_removed" python3 scripts/bench_counts.py --runs test=double_reset \
    --patch tests/cases/bench_verdict_check_removed.patch)
expect_failure bench_counts_check_removed "applied bench_verdict_check_removed.patch" "test=double_reset,seed=1: checks:" \
    "bench counts: FAIL"

# Bench counts: the unchanged bench, one short run; it must pass
echo "script case: bench_counts_current"
if env CHECK_WORK="$work/bench_counts_current" python3 scripts/bench_counts.py --runs test=first_access \
        > "$work/bench_counts_current.log" 2>&1 && grep -q "bench counts: PASS" "$work/bench_counts_current.log"; then
    echo "script case: bench_counts_current passed as it must: $(grep -m1 'test=first_access,seed=1' "$work/bench_counts_current.log")"
    passed=$((passed + 1))
else
    echo "script case: bench_counts_current failed the unchanged bench"
    failed=$((failed + 1))
fi

# SLVT share: one small module, repeated, that is mostly SLVT
command=(python3 scripts/slvt_share.py "$cases/slvt_heavy.v")
expect_failure slvt_heavy "slvt: FAIL design slvt_case" "slvt: FAIL"

# Starting utilization of a sparse slice floorplan
command=(bash -c "cd '$work' && env LEVEL=slice FLOW_DIR='$root/flow' CHECK_LAYOUT='$cases/floorplan_sparse_slice.def' \
    $PNR_RUN -log floorplan_sparse.log '$root/scripts/floorplan_margins.tcl'")
expect_failure floorplan_sparse_slice "FAIL starting utilization" "floorplan: FAIL"

# Die-edge channel of a top with a block far from the east edge
command=(bash -c "cd '$work' && env LEVEL=top FLOW_DIR='$root/flow' CHECK_LAYOUT='$cases/floorplan_wide_edge_top.def' \
    $PNR_RUN -log floorplan_wide_edge.log '$root/scripts/floorplan_margins.tcl'")
expect_failure floorplan_wide_edge_top "FAIL die-edge channels" "floorplan: FAIL"

# Audit: a trunk wire on M3, a signal on a reserved M6 track and an unpadded five-pin cell
command=(bash -c "cd '$work' && env LEVEL=slice FLOW_DIR='$root/flow' CHECK_LAYOUT='$cases/route_audit_bad.def' \
    $PNR_RUN -log route_audit_bad.log '$root/scripts/route_audit.tcl'")
expect_failure route_audit_bad "FAIL clock trunk" "FAIL reserved tracks" "FAIL padding" "audit: FAIL"

# Audit: a top trunk net on its layers but without the tree's double-spacing rule
command=(bash -c "cd '$work' && env LEVEL=top FLOW_DIR='$root/flow' CHECK_LAYOUT='$cases/route_audit_trunk_rule.def' \
    $PNR_RUN -log route_audit_trunk_rule.log '$root/scripts/route_audit.tcl'")
expect_failure route_audit_trunk_rule "without the tree's rule: clk_trunk" "FAIL trunk rule" "audit: FAIL"

# Flat timing: a slice whose clock passes sixty buffers
command=(bash -c "cd '$work' && env SLICE_NETLIST='$cases/flat_slice.v' TOP_NETLIST='$cases/flat_top.v' \
    SLICE_SPEF_SS='$cases/flat_slice.spef' SLICE_SPEF_FF='$cases/flat_slice.spef' \
    TOP_SPEF_SS='$cases/flat_top.spef' TOP_SPEF_FF='$cases/flat_top.spef' FLAT_SDC='$cases/flat_case.sdc' \
    $PNR_RUN -log flat_case.log '$root/scripts/flat_timing.tcl'")
expect_failure flat_long_clock "FAIL insertion" "FAIL skew" "flat: FAIL"

# Flat timing with no final views
command=(bash -c "cd '$work' && env SLICE_NETLIST='$work/none.v' $PNR_RUN -log flat_missing.log '$root/scripts/flat_timing.tcl'")
expect_failure flat_missing "input missing" "flat: FAIL"

# Boundary slack: the small case's slice, flat and by its view, with the view written as flow/abstract.tcl
# writes one (propagated clocks, its parasitics); it must pass
boundary_case="cd '$work' && env SLICE_NETLIST='$cases/boundary_slice.v' TOP_NETLIST='$cases/boundary_top.v' \
    SLICE_SPEF_SS='$cases/boundary_slice.spef' SLICE_SPEF_FF='$cases/boundary_slice.spef' \
    TOP_SPEF_SS='$cases/boundary_top.spef' TOP_SPEF_FF='$cases/boundary_top.spef' FLAT_SDC='$cases/boundary_case.sdc'"
echo "script case: boundary_view"
if bash -c "$boundary_case SLICE_VIEWS='$cases/boundary_view' BOUNDARY_REPORT='$work/boundary_view.rpt' \
        $PNR_RUN -log boundary_view.log '$root/scripts/boundary_slack.tcl'" > "$work/boundary_view_case.log" 2>&1 \
    && grep -q "boundary: PASS" "$work/boundary_view_case.log"; then
    echo "script case: boundary_view passed as it must: $(grep -m1 'pass setup' "$work/boundary_view_case.log")"
    passed=$((passed + 1))
else
    echo "script case: boundary_view failed a view written as the flow writes it"
    failed=$((failed + 1))
fi

# Boundary slack: the same slice by a view written with its clock left ideal, whose arcs leave out the slice's
# clock tree: kinder than flat at setup out of the slice and at hold into it
command=(bash -c "$boundary_case SLICE_VIEWS='$cases/boundary_kind_view' BOUNDARY_REPORT='$work/boundary_kind.rpt' \
    $PNR_RUN -log boundary_kind.log '$root/scripts/boundary_slack.tcl'")
expect_failure boundary_kind_view "FAIL setup ss" "largest +75.62 ps at out u_slice0/q > u_capture/D" "FAIL hold ff" \
    "largest +45.06 ps at in u_slice0/d" "boundary: FAIL"

# Boundary slack with no views
command=(bash -c "$boundary_case SLICE_VIEWS='$work/none' $PNR_RUN -log boundary_missing.log '$root/scripts/boundary_slack.tcl'")
expect_failure boundary_missing "input missing" "boundary: FAIL"

# Bump points: one VDD point 1 um north of its place in the bump plan
command=(python3 scripts/bump_sources.py --check --die 525.12 161.26 "$cases/bump_point_moved.toml")
expect_failure bump_point_moved "VDD point (M9, 52.216, 14.63) missing" "VDD point (M9, 52.216, 15.63) not in the bump plan" "bumps: FAIL"

# Reserved tracks: an abstract whose M6 blockages leave all reserved tracks open but two, one closed by a
# stray blockage and one by a pin
command=(python3 scripts/reserved_tracks.py --tech "${TECH_LEF:-}" --lef "$cases/reserved_tracks_closed.lef" \
    --def "$cases/reserved_tracks_case.def" --settings flow/settings_slice.tcl)
expect_failure reserved_tracks_closed "17 of 19 reserved M6 tracks open" "closed at 1.232, 3.280 um" "tracks: FAIL"

# DRC windows: one run's folder with two clips of the same window
command=(bash -c "python3 '$cases/drc_window_clips.py' '$work/drc_two_clips' && python3 scripts/drc_windows.py '$work/drc_two_clips'")
expect_failure drc_window_repeated "repeats window (0, 0) within one run" "drc windows: FAIL"

# DRC windows: a clip whose deck run never finished
command=(bash -c "python3 '$cases/drc_window_clips.py' '$work/drc_unfinished' && rm '$work/drc_unfinished/window1.log' \
    && python3 scripts/drc_windows.py '$work/drc_unfinished'")
expect_failure drc_window_unfinished "window1.gds has no finished deck run beside it" "drc windows: FAIL"

# DRC windows of an ECO: a net routed again in the block's east window, which only the west window's run checked
eco_drc=$work/drc_eco
eco_drc_run="python3 '$cases/drc_eco_case.py' '$eco_drc' > /dev/null && python3 scripts/drc_windows.py"
command=(bash -c "$eco_drc_run --changed '$eco_drc/base.def' '$eco_drc/eco.def' '$eco_drc/block_west'")
expect_failure drc_eco_unchecked "changed net moved (wiring differs): column 1 row 0" \
    "column 1 row 0, 1 changed nets (moved): UNCHECKED" "drc windows: FAIL"

# DRC windows of an ECO: the same net with its window checked, once in the block and once in a mirrored copy at the top
for checked in "block_east||'$eco_drc/block_east'" "top|--within drc_case='$eco_drc/top.def'|'$eco_drc/top_east'"; do
    IFS='|' read -r name options folder <<< "$checked"
    name=drc_eco_checked_$name
    echo "script case: $name"
    if bash -c "$eco_drc_run $options --changed '$eco_drc/base.def' '$eco_drc/eco.def' '$eco_drc/block_west' $folder" \
            > "$work/$name.log" 2>&1 && grep -q "drc windows: PASS" "$work/$name.log"; then
        echo "script case: $name passed as it must: $(grep -m1 '1 changed nets (moved)' "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "script case: $name failed a changed net whose window was checked"
        failed=$((failed + 1))
    fi
done

# DRC windows of an ECO: a number in a net's wiring where a via belongs
command=(bash -c "$eco_drc_run --changed '$eco_drc/base.def' '$eco_drc/eco_garbled.def' '$eco_drc/block_west' '$eco_drc/block_east'")
expect_failure drc_eco_garbled "net moved: cannot parse '250' in the wiring" "drc windows: FAIL"

# SPEF scaling: a copy cut off inside its last net
command=(python3 scripts/scale_spef.py "$cases/spef_truncated.spef" "$work/spef_truncated_scaled.spef" --factor 0.9)
expect_failure spef_truncated "net \*3 has no \*END" "spef: FAIL"

# Hold on scaled parasitics with no slice netlist
command=(bash -c "cd '$work' && env HOLD_LEVEL=slice HOLD_SLICE_NETLIST='$work/none.v' HOLD_SLICE_SPEF='$cases/spef_truncated.spef' \
    $PNR_RUN -log hold_missing.log '$root/scripts/hold_scaled_rc.tcl'")
expect_failure hold_missing "input missing" "hold: FAIL"

# Pin table: a pin moved by one track, and a missing DEF
cat > "$work/pins_moved.def" <<'DEF'
VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10212 42 ) N ;
END PINS
DEF
printf '# name layer x1 y1 x2 y2 (um)\nenq_valid M5 10.152 0.000 10.176 0.084\n' > "$work/pins_table.txt"
command=(python3 "$root/scripts/pin_table.py" "$work/pins_moved.def" "$work/pins_table.txt")
expect_failure pins_moved "1 of 1 pins differ" "pins: FAIL"
command=(python3 "$root/scripts/pin_table.py" "$work/none.def" "$root/flow/pins_slice.txt")
expect_failure pins_no_def "no DEF" "pins: FAIL"

# Endpoint cones with no slice netlist
command=(bash -c "cd '$work' && env CONES_LEVEL=slice SLICE_NETLIST='$work/none.v' SLICE_SPEF_SS='$cases/spef_truncated.spef' \
    $PNR_RUN -log cones_missing.log '$root/scripts/endpoint_cones.tcl'")
expect_failure cones_missing "input missing" "cones: FAIL"

# Metal-only ECO: a rerouted net and a rewired spare pass, and each bad input fails
metal=$work/metal_only
metal_run="python3 '$cases/metal_only_case.py' '$metal' > /dev/null && python3 scripts/metal_only.py \
    --base '$metal/base.def' '$metal/base.gds' --eco"
echo "script case: metal_only_change"
if bash -c "$metal_run '$metal/eco.def' '$metal/eco.gds'" > "$work/metal_only_change.log" 2>&1 \
    && grep -q "metal only: PASS in" "$work/metal_only_change.log"; then
    echo "script case: metal_only_change passed as it must: $(grep -m1 'layers that differ' "$work/metal_only_change.log")"
    passed=$((passed + 1))
else
    echo "script case: metal_only_change failed a metal-only change"
    failed=$((failed + 1))
fi

# Metal-only ECO: one cell moved by a site
command=(bash -c "$metal_run '$metal/moved.def' '$metal/eco.gds'")
expect_failure metal_only_moved "moved u_inv0 from (1.080, 1.620) N PLACED to (1.134, 1.620) N PLACED" "FAIL def" \
    "metal only: FAIL"

# Metal-only ECO: one cell of another master
command=(bash -c "$metal_run '$metal/remastered.def' '$metal/eco.gds'")
expect_failure metal_only_remastered "re-mastered u_nand0 from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R" "FAIL def" \
    "metal only: FAIL"

# Metal-only ECO: one gate moved in a cell that only the block holds, seen through both copies of the block
command=(bash -c "$metal_run '$metal/eco.def' '$metal/gate_moved.gds'")
expect_failure metal_only_gate "PASS def" "7/0 (GATE): 4 polygons of difference" "FAIL gds" "metal only: FAIL"

# Metal-only ECO: a shape on a layer that the layer map does not list
command=(bash -c "$metal_run '$metal/eco.def' '$metal/odd_layer.gds'")
expect_failure metal_only_layer "cannot classify layer 63/0" "FAIL gds" "metal only: FAIL"

# Metal-only ECO: no ECO GDS
command=(bash -c "$metal_run '$metal/eco.def' '$metal/none.gds'")
expect_failure metal_only_missing "missing file $metal/none.gds" "FAIL gds" "metal only: FAIL"

# Metal-only ECO: one cell turned in place
command=(bash -c "$metal_run '$metal/turned.def' '$metal/eco.gds'")
expect_failure metal_only_turned "re-oriented u_inv0 from N to FN" "FAIL def" "metal only: FAIL"

# Metal-only ECO: one cell of another placement status
command=(bash -c "$metal_run '$metal/fixed.def' '$metal/eco.gds'")
expect_failure metal_only_status "status changed u_nand0 from PLACED to FIXED" "FAIL def" "metal only: FAIL"

# Metal-only ECO: one cell added, and one removed
command=(bash -c "$metal_run '$metal/added.def' '$metal/eco.gds'")
expect_failure metal_only_added "added u_inv1 (INVx1_ASAP7_75t_R) at (2.700, 1.620) N PLACED" "FAIL def" "metal only: FAIL"
command=(bash -c "$metal_run '$metal/removed.def' '$metal/eco.gds'")
expect_failure metal_only_removed "removed u_spare0 (NAND2x2_ASAP7_75t_R)" "FAIL def" "metal only: FAIL"

# Metal-only ECO: an ECO DEF cut off inside its nets, and none at all
command=(bash -c "$metal_run '$metal/cut.def' '$metal/eco.gds'")
expect_failure metal_only_cut_def "cut.def has no NETS section" "FAIL def" "metal only: FAIL"
command=(bash -c "$metal_run '$metal/none.def' '$metal/eco.gds'")
expect_failure metal_only_no_def "missing file $metal/none.def" "FAIL def" "metal only: FAIL"

# ECO route: a router report with one violation, after an empty one passes
eco_route="cd '$work' && env FLOW_DIR='$root/flow' CASE_DEF='$cases/route_audit_bad.def' CASE_REPORT='$cases/eco_route_violation.rpt'"
command=(bash -c "$eco_route ECO_CASE=violations $PNR_RUN -log eco_route_violations.log '$cases/eco_route_case.tcl'")
expect_failure eco_route_violations "eco case: an empty report passes" "route: the router left 1 violations"

# ECO route: an untouched net moved by one track, after a change of the touched net alone passes
command=(bash -c "$eco_route ECO_CASE=moved $PNR_RUN -log eco_route_moved.log '$cases/eco_route_case.tcl'")
expect_failure eco_route_moved "eco case: a change of the touched net alone passes" "route: sig_a moved by the router" \
    "route: the router moved 1 nets that the edit did not touch"

# ECO route: a net listed to move that kept its wiring
command=(bash -c "$eco_route ECO_CASE=unmoved $PNR_RUN -log eco_route_unmoved.log '$cases/eco_route_case.tcl'")
expect_failure eco_route_unmoved "route: 1 nets listed to move kept their wiring: sig_a"

# Spare cells: on the placed slice, one spare of another master, one input off its tie net and a free flop,
# after the placed spares and a spare that an ECO names pass
command=(bash -c "cd '$work' && env LEVEL=slice DESIGN=aqm_slice FLOW_DIR='$root/flow' CASE_DB='$root/build/slice/6_detail_place.odb' \
    $PNR_RUN -log spare_check.log '$cases/spare_check_case.tcl'")
expect_failure spare_check "spare case: the placed spares pass" "spare case: a spare that the ECO names passes" \
    "spare_enq1_7 is AND2x4_ASAP7_75t_R, the mix has AND2x2_ASAP7_75t_R" "spare_enq2_8/B is on scan_en, not on spare_enq2_tie_lo" \
    "spare_enq3_19 is not dont_touch" "spares: 3 problems with the spare cells"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
