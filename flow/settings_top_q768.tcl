# Top settings of the 768-queue derivative, over the released top's

set slice_design aqm_slice_q768
source $::env(FLOW_DIR)/settings_top.tcl

# Floorplan. The pins of the west edge move with the spine.
set pin_table pins_top_q768.txt

# Power grid. The spine's M6 strap pairs repeat every 5.4 um from the core edge. With the taller slices they
# are moved up 1.376 um, so that they lie about the clock pins at the spine's middle as in release 2.0.
set spine_strap_offset 2.376
