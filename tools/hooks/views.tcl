# Sign-off times a gate's inputs that share one net one at a time, through the fastest single arc. The layout
# tool's default times them as switching together, which made the AO32 behind cpl_ready 17 ps faster at SS and
# the model's hold at that port 15.5 ps too pessimistic.
set_joint_inputs 0
