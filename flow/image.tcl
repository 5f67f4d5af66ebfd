# IMAGE_STAGE names the database: placed (the default) or final, the routed one.
set stage placed
if { [info exists ::env(IMAGE_STAGE)] } {
  set stage $::env(IMAGE_STAGE)
}
read_db $::env(LEVEL_DIR)/$stage.odb

# placement picture with the supply wires hidden
# save_image needs the GUI, which is started offscreen to run the commands and close again.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # On a routed database the fill cells would cover the wires, which are drawn with their shape types.
  if { $stage ne "placed" } {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
  }

  # At the top a cell is smaller than a pixel, so the placed picture shows placement density instead; the
  # routed one shows the wires.
  if { [file tail $::env(LEVEL_DIR)] eq "spm_top" && $stage eq "placed" } {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
  }
  # IMAGE_AREA, "x0 y0 x1 y1" in um, draws one window of the die; at the top the whole die is too large for
  # its wires to show.
  if { [info exists ::env(IMAGE_AREA)] } {
    save_image -area $::env(IMAGE_AREA) -width 1600 $::env(LEVEL_DIR)/reports/$stage.png
  } else {
    gui::fit
    save_image -width 1600 $::env(LEVEL_DIR)/reports/$stage.png
  }
} false
if { ![file exists $::env(LEVEL_DIR)/reports/$stage.png] } {
  error "no picture written"
}
