# =============================================================================
# views.tcl : laypnr settings of the Liberty models and their check
# =============================================================================

# Inputs of a gate that carry one signal are timed one by one, as sign-off
# times them. write_timing_model follows one input port at a time, so two
# branches of that port that meet again at a gate are timed as switching
# together, even when they arrive tens of picoseconds apart, while the
# block's own timing keeps them apart (run 015). compare_views.tcl sources
# this file too, so that the block is timed alike.
set_joint_inputs 0
