# Timing views as the sign-off timer reads the level

# laypnr times the inputs of a gate that carry one signal as switching
# together, which makes such a gate's early delay shorter. The sign-off timer
# times each input on its own, so a view written with the joint reading needs
# more hold at a port than the level has when timed flat: 16 ps at the
# stage's in_valid, through an AO221 with A1 and B1 on one net. Views are
# written with each input timed on its own.
set_joint_inputs 0
