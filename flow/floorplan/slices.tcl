set block [ord::get_db_block]

# rows, placed cells and the slice registers for the assignment
set export [file join $::env(OBJECTS_DIR) slices.txt]
set out [open $export w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach {unit range} [list syndrome $::env(FLOORPLAN_SYNDROME_X) lanes $::env(FLOORPLAN_LANE_X)] {
  puts $out "region $unit [ord::microns_to_dbu [lindex $range 0]] [ord::microns_to_dbu [lindex $range 1]]"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]"
}
# placement repair may upsize a fixed register in place, so each keeps room for the widest drive
# of its flop type
set widest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^((DFF|SDF)[A-Z]*)x\d+_} [$master getName] -> type]} {
      if {![dict exists $widest $type] || [$master getWidth] > [dict get $widest $type]} {
        dict set widest $type [$master getWidth]
      }
    }
  }
}

set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    puts $out "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [regexp {g_(slice|lane)\\?\[} [$inst getName]]} {
    regexp {^((DFF|SDF)[A-Z]*)x\d+_} [$master getName] -> type
    puts $out "register [$inst getName] [$master getWidth] [$master getHeight] [dict get $widest $type]"
    incr registers
  }
}
close $out

set table [file join $::env(RESULTS_DIR) slices.csv]
# registers keep the detailed placer's padding clear, since it checks fixed cells too
set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
exec python3 [file join [file dirname [info script]] slices.py] $export $table --padding $padding >@ stdout

# fixed, so that the placers build the logic around them and legalization cannot move them out
# of their slices
set in [open $table]
gets $in header
set placed 0
while {[gets $in line] >= 0} {
  lassign [split $line ,] name unit slice bit x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
close $in
if {$placed != $registers} {
  utl::error FLW 702 "$placed of $registers slice registers placed"
}
utl::info FLW 703 "$placed slice registers fixed in place, table $table"
