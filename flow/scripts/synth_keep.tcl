# Kept cells

# Keep the kit cells behind the clock gate and clamp wrappers, so that no pass removes or merges them
setattr -set keep 1 {clock_gate*/t:ICGx1_ASAP7_75t_R}
setattr -set keep 1 {iso_and*/t:AND2x2_ASAP7_75t_R} {iso_and*/t:INVx1_ASAP7_75t_R}
setattr -set keep 1 {iso_or*/t:OR2x2_ASAP7_75t_R}
setattr -set keep 1 {scan_gate*/t:AND2x2_ASAP7_75t_R}
