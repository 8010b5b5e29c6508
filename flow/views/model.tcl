set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)
read_spef -corner $corner $::env(VIEW_SPEF)

# the func view's constraints without their driving cells: the top drives the clock pins from its
# own tree and the data pins from its own cells, and a driver here would enter every arc
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
utl::teeStringBegin
set read_error [catch {read_sdc $::env(VIEW_SDC)} message]
set sdc_log [utl::teeStringEnd]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {$read_error} {
  utl::error FLW 711 "$::env(VIEW_SDC) does not read: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log line]} {
  utl::error FLW 712 "$::env(VIEW_SDC): $line"
}

write_timing_model -scene $corner -library_name porpoise_fec_$::env(VIEW_KIT_CORNER) \
  -cell_name porpoise_fec $::env(VIEW_OUT)

# the block's own figures at each port and transition, from its worst path there: input figures
# count from a zero input delay at the port, output figures from the clock edge at the clock pin
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
if {![llength $macro_masters]} {
  utl::error FLW 716 "no macro master in $::env(VIEW_ODB)"
}

proc port_figures {port direction delay transition} {
  global macro_masters
  if {$direction eq "input"} {
    set ends [find_timing_paths -${transition}_from $port -path_delay $delay]
  } else {
    set ends [find_timing_paths -${transition}_to $port -path_delay $delay]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  set sram 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      set sram 1
    }
  }
  if {$direction eq "input"} {
    set clock [get_property $end endpoint_clock]
    if {$delay eq "max"} {
      set figure [expr {[get_property $clock period] - $slack - $start_arrival}]
    } else {
      set figure [expr {$start_arrival - $slack}]
    }
  } else {
    set clock [get_property $end startpoint_clock]
    set figure $end_arrival
  }
  return [list [get_name $clock] $figure $slack $sram]
}

# latency from the clock pin to the earliest and the latest register clock pin, and the mean over
# the registers at the rising edge, from which the port budgets count
source /opt/signoff/sdc.tcl

proc tree_figures {clock} {
  global corner
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -scenes $corner -digits 3
  set report [sta::redirect_string_end]
  set figures {}
  foreach {transition section} {rise "rise -> rise" fall "fall -> fall"} {
    set start [string first $section $report]
    if {$start < 0 || ![regexp -start $start {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $report -> early late]} {
      utl::error FLW 713 "unparsed latency report for $clock: [string range $report 0 300]"
    }
    dict set figures tree_min $transition [list $clock $early {} 0]
    dict set figures tree_max $transition [list $clock $late {} 0]
  }
  dict set figures tree_mean rise [list $clock [mean_clock_arrival $clock] {} 0]
  return $figures
}

proc block_figures {} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      dict set figures $name {}
    } elseif {[llength [get_clocks -quiet $name]]} {
      dict set figures $name [tree_figures $name]
    } else {
      if {$direction eq "input"} {
        set arcs {setup max hold min}
      } else {
        set arcs {output_max max output_min min}
      }
      foreach {arc delay} $arcs {
        foreach transition {rise fall} {
          dict set figures $name $arc $transition [port_figures $port $direction $delay $transition]
        }
      }
    }
  }
  return $figures
}

# three passes: as signed off, for the port slack; without the uncertainty, which the top applies to
# its own clocks; and without the derates too, which are the model's own terms
set signed_off [block_figures]
set_clock_uncertainty 0 [all_clocks]
set derated [block_figures]
unset_timing_derate
set model_terms [block_figures]

set out [open $::env(VIEW_PORTS) w]
puts $out "port,direction,clock,arc,transition,block_ps,derated_ps,slack_ps,sram"
set estimate 0
dict for {name arcs} $model_terms {
  set direction [get_property [get_ports $name] direction]
  if {$arcs eq ""} {
    puts $out "$name,$direction,,supply,,,,,"
    continue
  }
  dict for {arc transitions} $arcs {
    dict for {transition entry} $transitions {
      if {$entry eq ""} {
        puts $out "$name,$direction,,$arc,$transition,,,,"
        continue
      }
      lassign $entry clock figure
      lassign [dict get $derated $name $arc $transition] - derated_figure - sram
      set slack [lindex [dict get $signed_off $name $arc $transition] 2]
      if {$slack ne ""} {
        set slack [format %.3f $slack]
      }
      # a model with an arc through a row buffer rests on that macro's typical-only view
      set sram [expr {$sram || [lindex $entry 3]}]
      set estimate [expr {$estimate || $sram}]
      puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s,%d" $name $direction $clock $arc $transition $figure \
        $derated_figure $slack $sram]
    }
  }
}
close $out

set comment "porpoise_fec, $::env(VIEW_RUN_NAME), $::env(VIEW_KIT_CORNER), func mode; no OCV derate and no clock uncertainty"
if {$estimate} {
  set comment "Estimate: arcs through fakeram_256x128, which has a typical view only. $comment"
}
set stream [open $::env(VIEW_OUT)]
set library [read $stream]
close $stream
if {[regsub {comment\s*: "";} $library "comment : \"$comment\";" library] != 1} {
  utl::error FLW 715 "no comment line in $::env(VIEW_OUT)"
}
set stream [open $::env(VIEW_OUT) w]
puts -nonewline $stream $library
close $stream
utl::info FLW 714 "model $::env(VIEW_OUT) ($comment), block figures $::env(VIEW_PORTS)"
