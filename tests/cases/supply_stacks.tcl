# Cases of the ECO's supply via stack step (flow/supply_stacks.tcl) on a
# routed database, CASE_DB, and its router's marker report, CASE_REPORT.
# Each line that starts with CASE is one case's result; any failed case
# stops the run with an error.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/supply_stacks.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set cases [file dirname [file normalize [info script]]]

# A record without a box stops the step.
if {![catch {supply_shorts $cases/supply_short_no_box.rpt} message]} {
  error "supply_shorts read a short without a box"
}
puts "CASE no_box: stopped as it must ($message)"

# A short away from every stack is left.
set shorts [supply_shorts $cases/supply_short_off_stack.rpt]
if {[llength $shorts] != 1} {
  error "supply_shorts found [llength $shorts] shorts in supply_short_off_stack.rpt, not 1"
}
set removed [llength [remove_supply_stacks $shorts]]
if {$removed != 0} {
  error "a short away from every stack took out $removed stacks"
}
puts "CASE off_stack: left as it must"

# The router's own supply shorts each take out one stack, and no supply
# shape of a stack is left at them.
set shorts [supply_shorts $::env(CASE_REPORT)]
if {![llength $shorts]} {
  error "no supply short in $::env(CASE_REPORT)"
}
set centres [remove_supply_stacks $shorts]
set removed [llength $centres]
if {$removed != [llength $shorts]} {
  error "[llength $shorts] supply shorts took out $removed stacks"
}
set dbu [$block getDbUnitsPerMicron]
foreach short $shorts {
  lassign $short supply signal layer x1 y1 x2 y2
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getDX] < $dbu && [$sbox getDY] < $dbu
          && [$sbox xMin] <= round($x2 * $dbu) && [$sbox xMax] >= round($x1 * $dbu)
          && [$sbox yMin] <= round($y2 * $dbu) && [$sbox yMax] >= round($y1 * $dbu)} {
        error "a $supply stack shape is left at the short of $signal at ($x1, $y1)"
      }
    }
  }
}
set found [check_stack_boxes $::env(BUILD_DIR)/supply_stacks_cases.rpt $centres]
if {$found} {
  error "the router's check finds $found items within 2 um of the stacks taken out"
}
puts "CASE router_shorts: [llength $shorts] shorts, $removed stacks taken out, no stack shape left at them, no item within 2 um"
