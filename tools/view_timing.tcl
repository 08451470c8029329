# Timer setting of the router for the hand-off Liberty views, sourced by
# flow/timing_view.tcl through VIEW_TIMING_HOOK_FILE (tools.mk) just before the
# view is written.
#
# The router's timer counts the inputs of one gate that carry one signal
# (synthesis ties such pins together, as in AO332 cells with A2 and A3 on
# one net) as switching together, and adds the delay of that to the arc:
# 10.6 ps on the path from in_child[1] to u_ingress.present_q[1] at SS
# (run R33). The sign-off's timer times them one by one, as the kit's
# tables are characterized. A view written with the router's default then
# stood up to 10.9 ps above flat timing of the block. Here the view times
# them as the sign-off's timer does.
set_joint_inputs 0
