# Options of the layout tool (laypnr) that OpenROAD lacks

# Hold repair pads only the ends that miss the margin. By default laypnr
# also pads ends that meet it narrowly: at the top that put 336 buffers on
# out_data paths that had 29 ps of hold at FF against a margin of 10.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
