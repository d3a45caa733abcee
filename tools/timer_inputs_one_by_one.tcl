# Settings of laypnr's timer for make halt_handoff_path: time the inputs of a gate that carry one
# signal one by one, as OpenROAD's timer and the sign-off command do. laypnr's default (1) times them
# as switching together, which adds delay where one net drives two inputs of a gate.
set_joint_inputs 0
