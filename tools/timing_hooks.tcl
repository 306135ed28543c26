# laypnr's own timing options, for the timing set-up of the ECO stages

# Delay calculation as sign-off's timer does it
# laypnr by default times the inputs of a gate that carry one signal as
# switching together (set_joint_inputs 1), which sign-off's timer does not.
proc time_gates_as_signoff {} {
    set_joint_inputs 0
}
