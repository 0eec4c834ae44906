# Router timing settings for the views

# Time the inputs of a gate that carry one signal one by one, as sign-off does. The router
# takes them as switching together by default, which made hold arcs into the SDFH flops up
# to 20 ps larger at SS than sign-off's timing of the same paths.
set_joint_inputs 0
