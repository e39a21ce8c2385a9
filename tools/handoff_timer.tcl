# ------------------------------------------------------------------
# handoff_timer.tcl  Timer settings of the hand-off view sessions
# ------------------------------------------------------------------

# The layout tool times gate inputs that share one net as switching together,
# which the sign-off timer does not. Timed one at a time, the model's arcs match
# the block's own timing (an OA332 on the AHB read path has A2 and A3 on one net).
set_joint_inputs 0
