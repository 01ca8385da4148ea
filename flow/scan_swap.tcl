# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
load_stage 2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Each plain rising-edge flop becomes the muxed-D scan flop of the same drive and threshold. The twin
# has extra pins, so the instance is made anew under the same name, place and connections.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        continue
    }
    set twin [find_master SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops that remain have no scan twin and would break the chains
set unswapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend unswapped "[$inst getName] ($name)"
    }
}
if {[llength $unswapped]} {
    error "flops without a scan twin: [lrange $unswapped 0 9]"
}
connect_supplies
puts "scan: $swapped flops swapped for muxed-D scan flops"

save_stage 3_scan_swap
