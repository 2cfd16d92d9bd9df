# ============================================================================
# flat_hook.tcl : laypnr settings for flat timing
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which put up to 10 ps on each full adder and majority gate of
# the front end when timed flat. Sign-off's timer takes them one by one.
set_joint_inputs 0
