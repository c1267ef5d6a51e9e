# Run by openroad with TOP_DIR, BANK_DIR, CORNER, PLATFORM_DIR, SDC_DIR and
# REPORT set. HIT_STAGES may name another stage table.

set ::env(MODE) func
source [file join [file dirname [info script]] flat_link.tcl]

# STAGES
# Each stage is a regular expression on the full instance names of the
# registers and macros that its edge loads, after the RTL's names as
# synthesis keeps them. The tag macros launch at E3, the data macros at E4.
set stages {
  E0 {^g_ingress\[[01]\]\.u_ingress\.head_(data|valid)}
  E1 {^cmd_(valid|op|id|kind|ray_tag|port|pend|gen)\[}
  E2 {^u_bank[0-3]/e2_}
  E3 {^u_bank[0-3]/(e3_|u_tags\.g_way\[[0-3]\]\.u_sram\.u_macro$)}
  E4 {^u_bank[0-3]/(e4_|u_data\..*\.u_macro$)}
  E5 {^u_bank[0-3]/res_}
  E6 {^lkp[01]_rsp_(data|valid)}
}
if {[info exists ::env(HIT_STAGES)] && $::env(HIT_STAGES) ne ""} {
  source $::env(HIT_STAGES)
}

set candidates [concat [all_registers -cells] \
  [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
foreach cell $candidates {
  set cell_of([get_full_name $cell]) $cell
}
set names [lsort [array names cell_of]]

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set handle [open $::env(REPORT).new w]
foreach {stage pattern} $stages {
  set members [lsearch -all -inline -regexp $names $pattern]
  if {[llength $members] == 0} {
    error "stage $stage: no register matches $pattern"
  }
  set stage_names($stage) $members
  set stage_cells($stage) {}
  foreach name $members {
    lappend stage_cells($stage) $cell_of($name)
  }
  set summary "STAGE $stage [llength $members] registers and macros"
  if {[string match {^u_bank*} $pattern]} {
    foreach bank $banks {
      set count [llength [lsearch -all -glob $members $bank/*]]
      if {$count == 0} {
        error "stage $stage: nothing in $bank matches $pattern"
      }
      append summary " $bank $count"
    }
  }
  puts $handle $summary
}

source [file join [file dirname [info script]] flat_constraints.tcl]

# SEGMENTS
# The two crossings are split by bank, because each bank sits at its own
# distance from the notch. The other segments take the worst of the four.
# The tag macros' read data to the data macros' address is also given
# alone, since other E3 to E4 paths can hide it.
set inputs [get_ports {lkp0_req_valid lkp0_req_data* lkp1_req_valid lkp1_req_data*}]
set outputs [get_ports {lkp0_rsp_valid lkp0_rsp_data* lkp1_rsp_valid lkp1_rsp_data*}]

proc pick {stage pattern} {
  set picked {}
  foreach name [lsearch -all -inline -regexp $::stage_names($stage) $pattern] {
    lappend picked $::cell_of($name)
  }
  return $picked
}

set segments [list lookup-E0 $inputs $stage_cells(E0) E0-E1 $stage_cells(E0) $stage_cells(E1)]
foreach bank $banks {
  set index [string index $bank end]
  lappend segments E1-E2/$bank [pick E1 "^cmd_\[a-z_\]+\\\[$index\\\]"] [pick E2 ^$bank/]
}
lappend segments E2-E3 $stage_cells(E2) $stage_cells(E3) E3-E4 $stage_cells(E3) $stage_cells(E4) \
  E3-E4/macros [pick E3 {u_macro$}] [pick E4 {u_macro$}] E4-E5 $stage_cells(E4) $stage_cells(E5)
foreach bank $banks {
  lappend segments E5-E6/$bank [pick E5 ^$bank/] $stage_cells(E6)
}
lappend segments E6-response $stage_cells(E6) $outputs

# The scheduler's last stage selects each bank's result fields at the chain
# stage beside that bank, so its paths run out to the band's west end and
# back to E6. Synthesis names that stage's registers after the nets that
# they drive, expect_bank and expect_valid, and the stages ahead of it
# after the scheduler's stage_bank and stage_valid.
set select_cells {}
foreach name [lsearch -all -inline -regexp $names {^(u_sched\.stage_(bank|valid)|expect_(bank|valid))\[}] {
  lappend select_cells $cell_of($name)
}
lappend segments select-E6 $select_cells $stage_cells(E6)

# One path per group comes back, so the worst is the least of them. A path
# end lives only until the next search, so it is read at once.
foreach {segment from to} $segments {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "segment $segment: an end matches nothing"
  }
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      error "segment $segment: no $check path"
    }
    lassign $worst slack start end
    puts $handle [format "HIT %s %s %-16s %-5s %8.1f  %s -> %s" $mode $::env(CORNER) $segment $check $slack $start $end]
  }
}

# The worst setup path of the tag segment in full, for the record.
report_checks -from $stage_cells(E3) -to $stage_cells(E4) -path_delay max -digits 1 -fields {cap slew} > $::env(REPORT).paths
close $handle
file rename -force $::env(REPORT).new $::env(REPORT)
