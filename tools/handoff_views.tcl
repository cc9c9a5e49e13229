# laypnr timer settings for the hand-off timing views

# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer does. With
# laypnr's default (set_joint_inputs 1) they switch together, and the model of run r05's layout
# held up to 22 ps less slack than the flat slice in sign-off's timer (hold of hreadyout at SS).
set_joint_inputs 0
