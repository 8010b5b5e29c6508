set corner [lindex $::env(CORNERS) 0]
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)

# the view must read without a warning and write out again the same constraints
utl::teeStringBegin
set read_error [catch {read_sdc $::env(VIEW_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  utl::error FLW 717 "$::env(VIEW_SDC) does not read: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log line]} {
  utl::error FLW 718 "$::env(VIEW_SDC): $line"
}

set copy $::env(VIEW_OUT).sdc
write_sdc -no_timestamp $copy
set lines {}
foreach path [list $::env(VIEW_SDC) $copy] {
  set stream [open $path]
  lappend lines [split [read $stream] "\n"]
  close $stream
}
file delete $copy
# a view written with both corners loaded repeats the row buffer's derates, once for each library
lassign $lines view written
foreach {first second} [list $view $written $written $view] {
  foreach line [lsort -unique $first] {
    if {[lsearch -exact $second $line] < 0} {
      utl::error FLW 719 "$::env(VIEW_SDC): '$line' does not come back the same on reading and writing"
    }
  }
}

set out [open $::env(VIEW_OUT) w]
puts $out "sdc_check: $::env(VIEW_SDC) reads without a warning and writes back the same [llength [lsort -unique $view]] lines"
close $out
utl::info FLW 720 "$::env(VIEW_SDC) reads without a warning and writes back the same lines"
