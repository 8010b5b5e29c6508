set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]

# every scan input waits on one tie net until the chains are stitched by placement
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set scan_tie [odb::dbNet_create $block scan_in_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie_lo]
[$tie findITerm $tie_pin] connect $scan_tie

# both flops give QN = !D in functional mode, so the swap keeps every polarity
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge size flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets [dict create SE $scan_enable SI $scan_tie]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_${flavor}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr count
}

# the tie net goes away with the stitching, so it is kept from buffering
$scan_tie setDoNotTouch 1
puts "scan flops: $count"
