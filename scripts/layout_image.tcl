# Picture of a placed or routed DEF: openroad -exit scripts/layout_image.tcl,
# with LAYOUT_DEF and LAYOUT_PNG set and QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Cells, SRAMs and pins; the grid and the labels hide them
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/*" visible true
}
gui::show "$view; save_image -width 1000 $::env(LAYOUT_PNG)" false
