# Spare cell check on the placed slice

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
load_lefs
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Connect a pin to a net, lifting dont_touch for the edit as the ECO stage does
proc reconnect {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set net [[ord::get_db_block] findNet $net_name]
    set old [[$inst findITerm $pin] getNet]
    foreach object [list $inst $old $net] {
        $object setDoNotTouch 0
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    foreach object [list $inst $old] {
        $object setDoNotTouch 1
    }
}

# Hold the flops as the clock tree stage does, and check the plan as placed
hold_spare_flops
count_spares
puts "spare case: the placed spares pass"

# Use one spare as an ECO would, and name it
reconnect spare_enq0_7 A scan_en
count_spares {spare_enq0_7}
puts "spare case: a spare that the ECO names passes"

# Swap one spare's master, move an input of another off its tie net, and free a flop
set inst [$block findInst spare_enq1_7]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster AND2x4_ASAP7_75t_R]
$inst setDoNotTouch 1
reconnect spare_enq2_8 B scan_en
[$block findInst spare_enq3_19] setDoNotTouch 0
count_spares {spare_enq0_7}
