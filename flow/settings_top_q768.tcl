# Top settings of the 768-queue derivative, over the released top's

set slice_design aqm_slice_q768
source $::env(FLOW_DIR)/settings_top.tcl

# Floorplan. The pins of the west edge move with the spine.
set pin_table pins_top_q768.txt

# Power grid. The spine's M6 strap pairs repeat every 5.4 um from the core edge. With the taller slices they
# are moved up 1.376 um, so that they lie about the clock pins at the spine's middle as in release 2.0.
set spine_strap_offset 2.376

# Hold of the input ports. The first pass's top, timed with both corners in one session, counted the
# inputs' hold from a register 19 ps later at the fast corner than the one nearest that corner's mean, and
# missed hold at sign-off by 5.2 ps on 86 port-to-slice paths (run q768_first_pass_01). Count them from the
# register nearest the fast corner's mean after the tree (flow/hold_budgets.tcl), with 7 ps more margin than
# the other paths, which covers the 3.5 ps by which the flow's extraction read those paths better than
# sign-off's and the 4.7 ps by which flat timing read them worse than sign-off. A margin of 12 ps on
# every path of the routed top took 2,017 buffers and halved its setup slack.
set hold_budgets_at_fast_corner 1
set input_hold_margin 7
