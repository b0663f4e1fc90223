# Layout picture of a database, for the run records
read_db $::env(PICTURE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_SUPPLIES)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_SUPPLIES)

# With PICTURE_MARK set (a name pattern), the matching cells are highlighted
# over the placement alone, without wires, so they stand out.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set marked [get_cells $::env(PICTURE_MARK)]
  puts "picture: [llength $marked] cells marked"
  if {[llength $marked] == 0} {
    error "picture.tcl: no cell matches $::env(PICTURE_MARK)"
  }
  select -type Inst -name $::env(PICTURE_MARK) -highlight 0
}

# The whole die at 1,000 pixels wide. Without an area the offscreen viewer
# has no size and writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
