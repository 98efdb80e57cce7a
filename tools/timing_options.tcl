# Inputs of one gate that carry the same signal are timed one at a time, as sign-off's timer
# does. Timed as switching together they cost up to 12 ps on the wakeup paths at SS.
set_joint_inputs 0
