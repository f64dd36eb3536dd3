# Timing views follow the sign-off timer, which takes each input of a gate alone. Left on,
# joint switching of inputs that carry one signal shortens early arcs, and the top's view
# read 20 ps more hold than its routed netlist through rc1_req_valid (OA331x1 at SS).
set_joint_inputs 0
