# TARGETS
# The core is sized to 53% from the synthesized cells and macros. Repair
# and the clock tree may add up to seven points before routing.
set utilization_low 52.0
set utilization_high 60.0
set aspect 1.5
set aspect_tolerance 0.01
set macro_halo 2.16
set min_row 14.0
set macro_orients {R0 MY}
set pin_layers {north M5 west M4}
set max_routing_layer M5
set scan_chains 8
set chain_balance 0.05
set north_groups {
  {cmd_valid cmd_op cmd_id cmd_kind cmd_ray_tag cmd_port cmd_pend cmd_gen ack_valid ack_delivered ack_entry busy}
  {fill_data}
  {res_valid res_status res_port res_id res_kind res_ray_tag res_replay res_entry res_data}
  {miss_valid miss_ready miss_id miss_pend miss_prefetch}
  {replay_valid}
  {full_replay full_pend}
  {rt_clk rst_n}
}
set west_ports {test_mode scan_en scan_in scan_out bist_start bist_done bist_fail}
set channel_ports {fill_data res_data}
set slvt_limit 25.0

# READ
set platform $::env(PLATFORM_DIR)
set design $::env(CHECK_DB)
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc result {name pass detail} {
  global failures
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc listing {items} {
  if {![llength $items]} {
    return none
  }
  return [lrange $items 0 9]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc base_name {name} {
  regsub {\[[0-9]+\]$} [string map {\\ {}} $name] {} base
  return $base
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result aspect [expr {abs($ratio - $aspect) <= $aspect * $aspect_tolerance}] \
  [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.2f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), window %.0f%% to %.0f%%" \
    $utilization $core_area $cell_area $macro_area $utilization_low $utilization_high]

# VT MIX
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
result slvt_share [expr {[llength $cells] && $slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt [llength $cells] $slvt_share $slvt_limit]

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, clear of
# the others, and keeps rows and cells out of its halo.
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "macro $name" [expr {$inside && $on_grid && $fixed}] \
    [format "at %.3f %.3f, %s, %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
  result "orientation $name" [expr {[$inst getOrient] in $macro_orients}] "[$inst getOrient]"
}

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Cells are judged once legalized. Global placement may still leave some in
# the halos, so CI sets CHECK_LEGALIZED=0 and the rows alone are judged.
set legalized [expr {![info exists ::env(CHECK_LEGALIZED)] || $::env(CHECK_LEGALIZED)}]
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr intrusions
    }
  }
  foreach cell [expr {$legalized ? $cells : {}}] {
    if {![$cell isPlaced]} {
      continue
    }
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
      incr intrusions
    }
  }
}
result keep_out [expr {$intrusions == 0}] [format "%d %s inside the %.2f um halos" \
  $intrusions [expr {$legalized ? "rows or cells" : "rows (cells not legalized, not judged)"}] $macro_halo]

# Pins sit on the west edge (R0) or the east edge (MY). The room in front of
# them, to the next macro or the core edge, must leave rows of min_row.
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set limit [$core xMax]
    set front [$box xMax]
  } else {
    set limit [$core xMin]
    set front [$box xMin]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} {
      continue
    }
    if {[$inst getOrient] eq "MY" && [$o xMin] >= $front} {
      set limit [expr {min($limit, [$o xMin])}]
    } elseif {[$inst getOrient] ne "MY" && [$o xMax] <= $front} {
      set limit [expr {max($limit, [$o xMax])}]
    }
  }
  set channel [expr {abs($limit - $front) / double($dbu) - 2 * $macro_halo}]
  result "pin channel $name" [expr {$channel >= $min_row}] [format "%.2f um of rows in front of the pins" $channel]
}

# PINS
set north_order {}
set sides_bad {}
set layers_bad {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [string map {\\ {}} [$bterm getName]]
  set base [base_name $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend sides_bad "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side east
  }
  set expected [expr {$base in $west_ports ? "west" : "north"}]
  if {$side ne $expected} {
    lappend sides_bad "$name $side"
  } elseif {$layer ne [dict get $pin_layers $side]} {
    lappend layers_bad "$name $layer"
  }
  if {$side eq "north" && $base ni $channel_ports} {
    lappend north_order [list [$box xMin] $base]
  }
}
result pin_sides [expr {![llength $sides_bad]}] \
  "$signal_ports signal ports, misplaced: [listing $sides_bad]"
result pin_layers [expr {![llength $layers_bad]}] "north on [dict get $pin_layers north], west on [dict get $pin_layers west], others: [listing $layers_bad]"

set group_of {}
set index 0
foreach group $north_groups {
  foreach base $group {
    dict set group_of $base $index
  }
  incr index
}
set last -1
set order_bad {}
foreach entry [lsort -integer -index 0 $north_order] {
  set base [lindex $entry 1]
  if {![dict exists $group_of $base]} {
    lappend order_bad "$base not in a group"
    continue
  }
  set group [dict get $group_of $base]
  if {$group < $last} {
    lappend order_bad "$base after group $last"
  }
  set last [expr {max($last, $group)}]
}
result pin_order [expr {![llength $order_bad]}] "north groups west to east, fill and result data over their channels, out of order: [listing $order_bad]"

# ROUTING LAYERS
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_layer eq "NULL" ? "none" : [$top_layer getName]}]
result routing_layers [expr {$top_name eq $max_routing_layer}] "signal routing up to $top_name"

set high_wires 0
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
result supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $max_routing_layer"

# SCAN CHAINS
# A chain runs from a scan_in port through SI and QN pins, buffers and
# inverters, to a scan_out port. Until stitching every SI is tied low.
set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set tied 0
set tie_nets {}
foreach flop $scan_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $tie_nets $net]} {
    set low 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set low 1
      }
    }
    dict set tie_nets $net $low
  }
  incr tied [dict get $tie_nets $net]
}

# A flop's QN can also feed functional logic through buffers, so a buffer
# is followed only when its output reaches an SI pin or a scan_out port.
proc chain_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

proc reaches_chain {net depth} {
  if {$depth > 32} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[base_name [$bterm getName]] eq "scan_out"} {
      return 1
    }
  }
  foreach output [chain_buffers $net] {
    if {[reaches_chain [$output getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$inst findITerm QN]]
    }
  }
  foreach output [chain_buffers $net] {
    if {[reaches_chain [$output getNet] 0]} {
      return [list buffer $output]
    }
  }
  return {}
}

if {![llength $scan_flops]} {
  result scan_chains 0 "no scan flops"
} elseif {$tied == [llength $scan_flops]} {
  puts "NOTE scan_chains: not stitched, all [llength $scan_flops] SI pins tied low; chain count not judged"
} else {
  set lengths {}
  set ends_bad 0
  foreach bterm [$block getBTerms] {
    if {[base_name [$bterm getName]] ne "scan_in"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      set stage [next_stage $net]
      if {![llength $stage]} {
        break
      }
      if {[lindex $stage 0] eq "flop"} {
        incr length
      }
      set net [[lindex $stage 1] getNet]
      incr steps
    }
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [base_name [[lindex [$net getBTerms] 0] getName]] ne "scan_out"} {
      incr ends_bad
    }
    if {$length} {
      lappend lengths $length
    }
  }
  set total [tcl::mathop::+ 0 {*}$lengths]
  set count [llength $lengths]
  set spread [expr {$count ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::max {*}$lengths]) : 1.0}]
  result scan_chains [expr {$count == $scan_chains && $ends_bad == 0 && $total == [llength $scan_flops] && $spread <= $chain_balance}] \
    [format "%d chains of %s flops (%d scan flops), %d not ending on scan_out, spread %.1f%%" \
      $count $lengths [llength $scan_flops] $ends_bad [expr {100 * $spread}]]
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
