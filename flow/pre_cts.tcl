# The tree builder would give the row buffers a macro tree of their own, clocked well ahead of the
# registers around them, so their clock pins leave the net here and join the register tree after it.
global row_buffer_clocks
set row_buffer_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend row_buffer_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "row buffer clock pins set aside: [llength $row_buffer_clocks]"
