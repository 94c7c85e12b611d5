# Inputs of a gate that carry one signal are timed one at a time, as OpenSTA
# times every input. The router otherwise has them switch together, which
# slowed OA332x1 with A2 and A3 on one signal by 4.8 ps in the 1.2 GHz grade.
set_joint_inputs 0
