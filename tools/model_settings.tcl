# Sign-off times the inputs of a gate that share one net one at a time, as
# OpenSTA does. laypnr switches them together by default, which put the top's
# timing models up to 12 ps off sign-off through AO32 and OA332 gates.
set_joint_inputs 0
