# Picture of a layout, from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Cells only, with the spares in magenta and each group labelled, and the
# register-file clock gates highlighted
# Every metal and cut layer is hidden, since the supply straps and rails
# would cover the cells. Highlights and labels need the GUI, so the drawing
# runs inside a hidden one.
proc draw_picture {} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set corners [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend corners $group [list [$box xMin] [$box yMax]]
    }
  }
  dict for {group points} $corners {
    set x [::tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
    set y [::tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    gui::add_label [expr {$x / $units}] [expr {$y / $units + 1.0}] g$group
  }
  set spares [select -type Inst -name spare_g* -highlight 3]
  puts "picture: $spares spare cells in [dict size $corners] groups"

  # Register-file clock gates in green
  set gates [select -type Inst -name *_gate.u_icg -highlight 2]
  puts "picture: $gates register-file clock gates"

  save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_OUT)
}
gui::show draw_picture false
