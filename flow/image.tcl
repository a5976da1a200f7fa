set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# Supplies and the M8 and M9 mesh hide the cells.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
  $flow_dir/$stage.png
