source flow/hemstitch_rrs/setup.tcl
set stage $::env(STAGE)

read_lef $tech_lef
# The routed stages can hold SLVT cells (flow/lib/slvt.tcl).
foreach lef [concat [lmap vt {L R SL} { cell_lef $vt }] $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# Macros as outlines over the density of the placed cells, with pins and without supply or wiring.
save_image -width 2400 \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $build_dir/$stage.png
