# Options of the layout tool (laypnr) that OpenROAD lacks

# Hold repair pads only the ends that miss the margin. By default laypnr
# also pads ends that meet it narrowly: at the top that put 336 buffers on
# out_data paths that had 29 ps of hold at FF against a margin of 10.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair of an ECO patch (flow/eco/hub_eco.tcl): laypnr's repair may
# otherwise move cells off sagging rails or along late paths, released
# cells too, and place a crowded die again. In the first revision B run it
# moved a released register and a released inverter (RSZ-9496), which the
# ECO stage refuses.
proc repair_patch_setup {} {
  repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_placing_again
}
