source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

set def_file $::env(LAYOUT_DEF)
set prefix $::env(LAYOUT_IMAGES)

flow_read_lefs [flow_memories]
read_def $def_file

# PLACED CELLS
save_image -width 800 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  $prefix.png

# CELL DENSITY
# The heat map is filled only once its grid has been set in this session.
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -width 700 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Layers/*} false} -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} -display_option {{Instances/Physical/*} false} \
  ${prefix}_density.png
