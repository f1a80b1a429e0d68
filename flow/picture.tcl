# Layout picture
source flow/settings.tcl

# Draw without a display, as batch runs have none
set ::env(QT_QPA_PLATFORM) offscreen

read_views
set layout_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/4_place.def"}]
read_def $layout_def

# Draw the cells, memories, halos and pins without the supply grid, at a scale where the rows still show
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/layout.png"}]
save_image -resolution 3.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $picture
puts "picture: wrote $picture"
