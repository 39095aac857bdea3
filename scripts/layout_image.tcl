# Vicenza-DOA layout picture from the final DEF
# Environment: TECH_LEF, CELL_LEF (list), DEF, IMAGE

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
read_def $::env(DEF)

# macros, pins and clock nets; signal and supply wires would cover them
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
