source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

set def_file $::env(LAYOUT_DEF)
set image $::env(LAYOUT_IMAGE)

flow_read_lefs [flow_memories]
read_def $def_file

# ROUTED WIRES
# Supply wires and fillers would cover everything else.
save_image -width 800 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  $image

# CLOCK NETS
save_image -width 800 \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Reset} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  [file rootname $image]_clock.png
