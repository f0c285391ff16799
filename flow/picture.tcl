source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The display settings act only inside the viewer, so they run there.
set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set group 0
  foreach unit $::picture_units {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  gui::clear_selections
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
}
gui::show $view false
