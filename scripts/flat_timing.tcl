# Run by openroad with TOP_DIR, BANK_DIR, MODE, CORNER, PLATFORM_DIR, SDC_DIR
# and REPORT set.

source [file join [file dirname [info script]] flat_link.tcl]
source [file join [file dirname [info script]] flat_constraints.tcl]
set report $::env(REPORT)

# REPORTS
proc least_slack {paths} {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

set boundary [get_pins -of_objects [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}]]
set handle [open $report w]
foreach {delay name} {max setup min hold} {
  # One path per group comes back, so the worst is the least of them. A
  # path end lives only until the next search, so its slack is read at once.
  set worst_slack [least_slack [find_timing_paths -path_delay $delay -group_path_count 1]]
  if {$worst_slack eq ""} {
    error "no $name path found"
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  set crossing_slack [least_slack [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]]
  if {$crossing_slack eq ""} {
    error "no $name path through the banks' pins found"
  }
  puts $handle [format "FLAT %s %s %s WNS %.1f TNS %.1f violating %d crossing WNS %.1f" $mode $corner $name \
    $worst_slack $total $count $crossing_slack]
}
close $handle

report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -through $boundary -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -through $boundary -group_path_count 3 -digits 1 >> $report
