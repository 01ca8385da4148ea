# Starting utilization and die-edge channels

proc finish {failures message} {
    if {$failures} {
        puts "floorplan: $message"
        puts "floorplan: FAIL"
        exit 1
    }
    puts "floorplan: PASS"
    exit 0
}

foreach name {LEVEL FLOW_DIR CHECK_LAYOUT TECH_LEF CELL_LEFS SRAM_LEF SLICE_VIEWS} {
    if {![info exists ::env($name)]} {
        finish 1 "$name is not set"
    }
}
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set layout $::env(CHECK_LAYOUT)
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : ""}]
set settings settings_$level[expr {$product eq "" ? "" : "_$product"}].tcl
source $flow_dir/$settings

# Read the layout, with the views that a DEF needs
if {![file exists $layout] || [file size $layout] == 0} {
    finish 1 "missing or empty layout $layout"
}
if {[string match *.def $layout]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
        read_lef $lef
    }
    foreach lef $block_lefs {
        if {[file exists $lef]} {
            read_lef $lef
        }
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish 1 "no design in $layout"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "floorplan: [$block getName], $layout"

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set failures 0
set checked 0

# Starting utilization counts netlist cells and macros over the core, without the taps and end caps
# that the floorplan adds, as the floorplan sizes the core
if {$core_utilization > 0} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$core_area <= 0 || $cells == 0} {
        finish 1 "no core area or no cells in $layout"
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set tolerance 0.005
    set ok [expr {abs($utilization - $core_utilization) <= $tolerance}]
    puts "floorplan: [expr {$ok ? "pass" : "FAIL"}] starting utilization [format %.2f [expr {100 * $utilization}]]%\
        ($cells cells [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2, macros [format %.1f [expr {$macro_area / $dbu / $dbu}]] um2,\
        core [format %.1f [expr {$core_area / $dbu / $dbu}]] um2), target [format %.0f [expr {100 * $core_utilization}]]%\
        within [format %.1f [expr {100 * $tolerance}]] points"
    if {!$ok} {
        incr failures
    }
    incr checked
}

# Measure die-edge channels from each block, on every side that no other block shades
if {[info exists max_channel]} {
    set die [$block getDieArea]
    set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    if {[llength $blocks] == 0} {
        finish 1 "no placed blocks in $layout"
    }
    set widest 0
    set worst ""
    foreach inst $blocks {
        set box [$inst getBBox]
        set shaded {west 0 east 0 south 0 north 0}
        foreach other $blocks {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            set across_y [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
            set across_x [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
            if {$across_y && [$other_box xMax] <= [$box xMin]} {dict set shaded west 1}
            if {$across_y && [$other_box xMin] >= [$box xMax]} {dict set shaded east 1}
            if {$across_x && [$other_box yMax] <= [$box yMin]} {dict set shaded south 1}
            if {$across_x && [$other_box yMin] >= [$box yMax]} {dict set shaded north 1}
        }
        set gaps [dict create \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edges {}
        dict for {side gap} $gaps {
            if {[dict get $shaded $side]} {
                continue
            }
            lappend edges "$side [microns $gap]"
            if {$gap < 0} {
                puts "floorplan: FAIL [$inst getName] lies outside the die on the $side"
                incr failures
            }
            if {$gap > $widest} {
                set widest $gap
                set worst "[$inst getName] $side"
            }
        }
        puts "floorplan: [$inst getName] to the die edge: [join $edges {, }] um"
    }
    set ok [expr {$widest <= round($max_channel * $dbu)}]
    puts "floorplan: [expr {$ok ? "pass" : "FAIL"}] die-edge channels, widest [microns $widest] um ($worst), at most $max_channel um"
    if {!$ok} {
        incr failures
    }
    incr checked
}

if {$checked == 0} {
    finish 1 "$settings sets neither a utilization target nor a channel limit"
}
finish $failures "$failures failed"
