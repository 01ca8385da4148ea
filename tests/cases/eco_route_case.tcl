# Metal-only ECO route checks on a small routed layout

source $::env(FLOW_DIR)/routing.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Draw a net's wiring anew as one straight piece on a layer
proc redraw {net_name layer_name x0 y0 x1 y1} {
    set net [[ord::get_db_block] findNet $net_name]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

switch $::env(ECO_CASE) {
    violations {
        # Check an empty router report, which passes, then one that holds a short
        close [open clean_drc.rpt w]
        check_router_violations clean_drc.rpt
        puts "eco case: an empty report passes"
        check_router_violations $::env(CASE_REPORT)
    }
    moved {
        # Move the touched net alone, which passes, then also move an untouched one by a track
        set before [wiring_snapshot]
        redraw clknet_0 M3 5836 2560 5836 9000
        check_wiring $before [wiring_snapshot] {clknet_0}
        puts "eco case: a change of the touched net alone passes"
        redraw sig_a M6 1000 5392 9000 5392
        check_wiring $before [wiring_snapshot] {clknet_0}
    }
    unmoved {
        # List a net to move that the route leaves as it was
        set before [wiring_snapshot]
        redraw clknet_0 M3 5836 2560 5836 9000
        check_wiring $before [wiring_snapshot] {clknet_0} {sig_a}
    }
}
puts "eco case: no check failed"
