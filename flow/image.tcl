# ============================================================================
# image.tcl  Picture of the placed design
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $flow_dir/6_placed.def

file mkdir $report_dir
# Cells and macros only: the supply straps would hide the placement.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Layers/V1 false} \
    $report_dir/6_placed.png
