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

# ROUTED AGAINST ESTIMATED
# Each register's rt_clk arrival at SS in func, from the extracted wires
# and then from the placement estimate that the tree builder balanced on,
# and the same for the clock pins of hardened blocks. On R22's top the
# registers came a mean 60 ps later on routes, while the bank pins stayed
# within 25 ps.
if {$parasitics ne "estimated from placement" && ![info exists ::env(CLOCK_APPEND)]} {
  read_mode func
  set sinks [get_pins -of_objects [all_registers -clock rt_clk -edge_triggered] -filter "is_clock"]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm rt_clk] ne "NULL"} {
      lappend blocks [get_pins [string map {\\ {}} [$inst getName]]/rt_clk]
    }
  }
  if {![llength $sinks]} {
    error "no rt_clk register for the routed against estimated comparison"
  }
  set routed {}
  foreach pin [concat $sinks $blocks] {
    lappend routed [get_property $pin arrival_max_rise]
  }
  estimate_parasitics -placement
  set differences {}
  set block_lines {}
  set index 0
  foreach pin [concat $sinks $blocks] {
    set estimate [get_property $pin arrival_max_rise]
    set difference [expr {[lindex $routed $index] - $estimate}]
    if {$index < [llength $sinks]} {
      lappend differences $difference
    } else {
      lappend block_lines [format "%-24s estimated %8.1f routed %8.1f" [get_full_name $pin] $estimate [lindex $routed $index]]
    }
    incr index
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  set variance 0.0
  foreach difference $differences {
    set variance [expr {$variance + ($difference - $mean) ** 2}]
  }
  set handle [open $out/clock_report_$source.txt a]
  puts $handle [format "rt_clk at SS in func, routed minus estimated over %d registers: mean %.1f, deviation %.1f, from %.1f to %.1f" \
    $count $mean [expr {sqrt($variance / $count)}] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  foreach line $block_lines {
    puts $handle $line
  }
  close $handle
}

if {[llength $failures]} {
  error "[llength $failures] clocks without a tree, see $out/clock_report_$source.txt"
}
utl::info FLW 40 "Clock report written to $out/clock_report_$source.txt."
