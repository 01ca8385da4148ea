# Common flow setup

set level $::env(LEVEL)
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/settings_$level.tcl

set_thread_count $::env(THREADS)

# Read the technology, cells and macros
proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    foreach lef $::block_lefs {
        read_lef $lef
    }
    foreach lib $::env(PNR_LIBS_SS) {
        read_liberty $lib
    }
    foreach lib $::block_libs {
        read_liberty $lib
    }
}

# Open a saved stage with its constraints and wire values
proc load_stage {odb} {
    load_libraries
    read_db $odb
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc save_stage {name {def 0}} {
    write_db $name.odb
    if {$def} {
        write_def $name.def
    }
}

# Tie every supply pin, also of cells added since the last call
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Instances with five or more signal pins get one site of padding each side
proc pad_dense_cells {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master getType] ne "CORE"} {
                continue
            }
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {$pins >= 5} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
    return [llength $masters]
}

# Macros, by the hierarchical instance name of their wrapper
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set iterm $input
    }
    return ""
}

proc report_stage_timing {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} >> $file
}
