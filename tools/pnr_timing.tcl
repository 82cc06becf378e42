# inputs of one gate on one net switch one at a time, as sign-off's timer takes them
set_joint_inputs 0
