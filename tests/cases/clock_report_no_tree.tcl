# A copy of a database with its clock tree taken out: every buffer and
# inverter under the clock ports is removed and its loads go back onto its
# input net. The clock report must fail on it.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set removed 0
set nets {}
foreach port {rt_clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set again 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    $iterm disconnect
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
    break
  }
  if {$again} {
    lappend nets $net
  }
}
puts "removed $removed clock buffers"
write_db $::env(CASE_OUT)
