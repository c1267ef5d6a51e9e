source [file join [file dirname [info script]] .. flow common.tcl]

set source $::env(CLOCK_SOURCE)
set corners {slow fast typ}
set modes {func bist shift}
if {[info exists ::env(CLOCK_MODES)]} {
  set modes $::env(CLOCK_MODES)
}
set ::clock_tree_built 1

read_db $out/$source.odb
read_corner_libraries $corners
set_parasitics
if {[file exists $out/$source.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $out/$source.spef
  }
  set parasitics "extracted ($source.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TREE PRESENCE
# Every clock port must reach its sinks through buffers. The walk passes
# clock gates and the register port's clock mux. A net of the clock
# network that drives more sinks than this has no tree under it. The tree
# builder's clusters stay well below it.
set max_sinks 64
set block [ord::get_db_block]

proc clock_network {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock net on port $port_name"
  }
  set buffers 0
  set widest 0
  set widest_net ""
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set clock_mux [string match *_mux.u_mux [[$iterm getInst] getName]]
      if {([regexp {^(BUF|INV|ICG)} [$master getName]] || $clock_mux) && ![$master isBlock]} {
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          incr buffers
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
      incr sinks
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }
  return [list $buffers $widest $widest_net]
}

# REPORT PARSING
# Each figure comes from its clock's section of the timer's report. A
# missing section or a line that does not parse stops the script. The
# reports cover every clock, because report_clock_skew -clocks fails in
# this OpenSTA.
proc captured {command} {
  utl::teeStringBegin
  uplevel 1 $command
  return [utl::teeStringEnd]
}

proc section {text clock what} {
  set start [string first "Clock $clock\n" $text]
  if {$start < 0} {
    error "no section for clock $clock in the $what report"
  }
  set text [string range $text [expr {$start + [string length "Clock $clock\n"]}] end]
  set next [string first "\nClock " $text]
  if {$next >= 0} {
    set text [string range $text 0 $next]
  }
  return $text
}

proc latency_figures {text clock} {
  set text [section $text $clock latency]
  if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $text -> early late skew]} {
    error "no rise latency and skew for clock $clock in the latency report"
  }
  return [list $early $late $skew]
}

proc skew_figure {text clock kind} {
  set text [section $text $clock "$kind skew"]
  if {![regexp "(-?\[0-9.\]+) $kind skew" $text -> skew]} {
    error "no $kind skew line for clock $clock"
  }
  return $skew
}

# TABLE
set rows {}
set failures {}
foreach mode $modes {
  read_mode $mode
  set clocks {}
  foreach clock_object [all_clocks] {
    lappend clocks [get_full_name $clock_object]
  }
  if {![llength $clocks]} {
    error "mode $mode defines no clock"
  }
  foreach clock $clocks {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    lassign [clock_network $port] buffers widest widest_net
    if {$buffers == 0 || $widest > $max_sinks} {
      lappend failures "$mode $clock: no clock tree ($buffers buffers, $widest sinks on $widest_net)"
    }
    foreach corner $corners {
      set latency [captured {report_clock_latency -scenes $corner -include_internal_latency -digits 1}]
      lassign [latency_figures $latency $clock] early late spread
      set setup [skew_figure [captured {report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1}] $clock setup]
      set hold [skew_figure [captured {report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1}] $clock hold]
      lappend rows [format "%-6s %-7s %-6s %8s %8s %8s %8s %8s %8d" $mode $clock $corner $early $late $spread $setup $hold $buffers]
    }
  }
}

# A second session, for modes that can't share one, appends its rows.
if {[info exists ::env(CLOCK_APPEND)]} {
  set handle [open $out/clock_report_$source.txt a]
} else {
  set handle [open $out/clock_report_$source.txt w]
  puts $handle "Clock tree of $source, parasitics $parasitics, times in ps"
  puts $handle [format "%-6s %-7s %-6s %8s %8s %8s %8s %8s %8s" mode clock corner early late spread setup hold buffers]
}
foreach row $rows {
  puts $handle $row
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle

if {[llength $failures]} {
  error "[llength $failures] clocks without a tree, see $out/clock_report_$source.txt"
}
utl::info FLW 40 "Clock report written to $out/clock_report_$source.txt."
