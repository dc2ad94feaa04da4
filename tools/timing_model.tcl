# Router settings for writing a timing model

# The router times the inputs of a gate that carry one signal as switching
# together, and sign-off's timer takes them one by one. On AHB hold paths
# through such gates that alone put the model further from the block than the
# view comparison allows, so the model is written the way sign-off times.
set_joint_inputs 0

# The model leaves out the exceptions that have -through or -to points, which
# in the functional mode are the bounds and hold exclusions between the clock
# domains, and warns about it in every session.
suppress_message LPN 6
