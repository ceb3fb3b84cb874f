# laypnr's hold repair also pads ends that meet the margin narrowly: at a margin of 8 ps that took 2,164 buffers
# for 12 ends under it, so only the ends under the margin are repaired.
lappend hold_repair_options -hold_missed_only
