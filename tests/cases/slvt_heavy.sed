/^ *- /s/ \(SDFHx[1-4]\|HB[1-4]xp67\|INVxp67\)_ASAP7_75t_L / \1_ASAP7_75t_SL /
