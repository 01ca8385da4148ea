# Slice settings of the 768-queue derivative, over the released slice's

source $::env(FLOW_DIR)/settings_slice.tcl

# Floorplan. The die makes a block of two rows of four slices about 3:1 with the top's 8 um channels,
# 12 um spine and 2 um margins, so its width is 1.5 times its height plus 5 um.
unset frozen_core_sites
set block_aspect 3.0
set die_width_ratio 1.5
set die_width_offset 5.0
set macro_columns macros_slice_q768.tcl
set pair_channel 9.5
set back_gap 1.0
set pin_table pins_slice_q768.txt

