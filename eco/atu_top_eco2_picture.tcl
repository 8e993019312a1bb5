# Picture of ECO 2's region of the routed top: the cells around spare groups 0 and 1 and the APB
# registers, with only the ECO's nets drawn (highlighted) and its spares in a second colour
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] eco2_*]
set eco_cells {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [string match eco2_* [[$term getNet] getName]]} {
      lappend eco_cells [$inst getName]
    }
  }
}
if {[llength $eco_nets] == 0 || [llength $eco_cells] == 0} {
  puts "no ECO nets or cells in $::env(PICTURE_DEF)"
  exit 1
}

# Window
# The used spares' and their nets' extent, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $eco_nets {
  foreach term [[$block findNet $name] getITerms] {
    set box [[$term getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {8 * $dbu}]
set window [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]] {expr {$value / double($dbu)}}]
puts "picture window [join $window { }] um, [llength $eco_nets] nets, [llength $eco_cells] spares"

set drawing {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $eco_nets {
    gui::highlight_net $name 0
  }
  foreach name $eco_cells {
    gui::highlight_inst $name 1
  }
  gui::zoom_to {*}$window
  save_image -area $window -resolution 0.02 $::env(PICTURE_PNG)
}
gui::show $drawing false
