source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_pins

# The converter block fills the notch. Its pins mirror the top's notch pins across the common edge,
# with the opposite direction, so that its outline and pin order follow the top's floorplan.
set notch_x 0
set notch_y 0
set die [[block] getDieArea]
foreach point [[[block] getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}

set pins {}
foreach term [bus_bits cnv_*] {
  set box [[lindex [$term getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] == $notch_y} {
    set edge N
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    set rect [list [$box xMin] [expr {2 * $notch_y - [$box yMax]}] [$box xMax] $notch_y]
  } elseif {[$box xMin] == $notch_x} {
    set edge E
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
    set rect [list [expr {2 * $notch_x - [$box xMax]}] [$box yMin] $notch_x [$box yMax]]
  } else {
    error "port [$term getName] is not on the notch"
  }
  set direction [expr {[$term getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
  lappend pins [list $edge $along [$term getName] $direction $layer $rect]
}

# north edge west to east, then east edge south to north
set pins [lsort -integer -index 1 $pins]
set pins [concat [lsearch -all -inline -index 0 $pins N] [lsearch -all -inline -index 0 $pins E]]

set lef [open $::results/cnv_abstract.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $::env(CNV_MASTER)"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $::env(CNV_MASTER) 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [microns $notch_x] [microns $notch_y]]
puts $lef "  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin edge along name direction layer rect
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { microns $value }]]
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0 0 %.3f %.3f ;" [microns $notch_x] [microns $notch_y]]
}
puts $lef "  END"
puts $lef "END $::env(CNV_MASTER)\n\nEND LIBRARY"
close $lef

set order [open $::results/cnv_pin_order.txt w]
puts $order "# edge index pin layer position_um"
set index 0
foreach pin $pins {
  lassign $pin edge along name direction layer rect
  puts $order [format "%s %d %s %s %.3f" $edge $index $name $layer [microns $along]]
  incr index
}
close $order
puts "converter abstract with [llength $pins] pins"
