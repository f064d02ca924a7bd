# The layout tool times the inputs of a gate that carry one signal as
# switching together. At an AO32 whose A1 and B2 both follow ring_update
# that gave a delay below every arc of the cell, and a hold arc 5.08 ps
# above flat timing in the SS model, so models are written without it. The
# metal-only ECO stage times without it too: sign-off's timer does not use
# it, and with it the stage read 36 ps less on a u_weights path at 666.6 ps.
set_joint_inputs 0
