# ==============================================================================
# picture.tcl : small picture of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage   [setting STAGE   final]
set image   [setting PICTURE $layout_dir/$stage.png]
set width   800

read_physical_views
read_def $layout_dir/$stage.def

# Supply straps over the whole die would hide the signal routing, and fill
# adds nothing at this size.
save_image -width $width \
  -display_option {Nets/Power                     false} \
  -display_option {Nets/Ground                    false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $image
puts "picture: $image"
