source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE)
# the top is 2.5 times wider than high: a wider picture keeps its strip readable
set picture_width [expr {$flow_level eq "roif" ? 1800 : 900}]
read_def $flow_dir/$stage.def
set die [[ord::get_db_block] getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
# a routed stage shows its signal and clock wires over the cells, without the grid
if {[string match 8_* $stage]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
save_image -area $die_box -width $picture_width $flow_dir/reports/$stage.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $die_box -width $picture_width $flow_dir/reports/$stage.density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# global route: the router's congested gcells, drawn as blockages of this session only on
# TopMetal2, which holds nothing else at a partition
set congestion $flow_dir/reports/$stage.congestion.rpt
if {$stage eq "7_1_groute" && [file exists $congestion]} {
  set block [ord::get_db_block]
  set marker_layer [[$block getTech] findLayer TopMetal2]
  set input [open $congestion r]
  set gcells 0
  while {[gets $input line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      odb::dbObstruction_create $block $marker_layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
      incr gcells
    }
  }
  close $input
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -area $die_box -width $picture_width $flow_dir/reports/$stage.congestion.png
  puts "picture: $gcells congested gcells"
}
