source [file join [file dirname [info script]] common.tcl]

read_db $out/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# Higher scan ports belong to the hardened blocks and are left alone.
set chain_count [dict get {itc_bank 8 itc_top 6} $level]
set max_spread 0.05
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Both stages of every itc_sync stay out of the chains, so that no chain ends
# on a first stage and no stage feeds anything but the next one.
set synchronizer_patterns {*.u_sync.first_stage* *.u_sync.q*}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock gates, buffers and inverters belong to the clock that feeds them.
# Anything else that drives a clock, such as the AHB clock mux, starts a
# branch of its own.
set branch_of_net {}
proc clock_branch {net} {
  global branch_of_net
  set start [$net getName]
  if {[dict exists $branch_of_net $start]} {
    return [dict get $branch_of_net $start]
  }
  set branch "undriven $start"
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set branch [plain_name [lindex $ports 0]]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set branch "[plain_name $inst]/[[$driver getMTerm] getName]"
      break
    }
  }
  dict set branch_of_net $start $branch
  return $branch
}

# Orders points {name u v} in strips along u, walking v up and down in turn.
# The box overstates the area of a wedge, and flops cluster, so the strips
# are narrower than for an even spread. On the bank a factor of 0.2 gave a
# third less wire than 2.
proc serpentine {points} {
  set count [llength $points]
  if {$count < 3} {
    return [lsort -real -index 1 $points]
  }
  set us [lmap point $points {lindex $point 1}]
  set vs [lmap point $points {lindex $point 2}]
  set u_low [tcl::mathfunc::min {*}$us]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$us] - $u_low) * ([tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs]))}]
  set strip [expr {sqrt(0.2 * $area / $count)}]
  set strips {}
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point 1] - $u_low) / $strip)}] $point
  }
  set order {}
  set upward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set sorted [lsort -real -index 2 [dict get $strips $index]]
    lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# PORTS
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach side {scan_in scan_out} {
    set bterm [$block findBTerm "$side\[$chain\]"]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      error "no placed port $side\[$chain\]"
    }
    dict set ports $chain $side [center [$bterm getBBox]]
  }
}

# The chains fan out from the middle of their ports into the die.
set origin_x 0.0
set origin_y 0.0
dict for {chain sides} $ports {
  dict for {side point} $sides {
    set origin_x [expr {$origin_x + [lindex $point 0] / (2.0 * $chain_count)}]
    set origin_y [expr {$origin_y + [lindex $point 1] / (2.0 * $chain_count)}]
  }
}
lassign [center [$block getDieArea]] die_x die_y
set reach [expr {hypot($die_x - $origin_x, $die_y - $origin_y)}]
set axis_x [expr {($die_x - $origin_x) / $reach}]
set axis_y [expr {($die_y - $origin_y) / $reach}]

proc polar {point} {
  global origin_x origin_y axis_x axis_y
  set dx [expr {[lindex $point 0] - $origin_x}]
  set dy [expr {[lindex $point 1] - $origin_y}]
  set radius [expr {hypot($dx, $dy)}]
  set angle [expr {atan2($axis_x * $dy - $axis_y * $dx, $axis_x * $dx + $axis_y * $dy)}]
  return [list $radius $angle]
}

# Position across the fan, counterclockwise positive
proc across {point} {
  global origin_x origin_y axis_x axis_y
  return [expr {$axis_x * ([lindex $point 1] - $origin_y) - $axis_y * ([lindex $point 0] - $origin_x)}]
}

# FLOPS
set flops {}
set excluded {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[regexp {^(DFF|SDFL)} $master]} {
    lappend unscanned $name
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend excluded $name
    continue
  }
  set point [center [$inst getBBox]]
  lassign [polar $point] radius angle
  dict set flops $inst [dict create name $name point $point radius $radius angle $angle \
    branch [clock_branch [[$inst findITerm CLK] getNet]]]
}
set flop_count [dict size $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

set branch_sizes {}
dict for {inst flop} $flops {
  dict incr branch_sizes [dict get $flop branch]
}
set main_branch [lindex [lsort -integer -decreasing -stride 2 -index 1 $branch_sizes] 0]
dict for {branch size} $branch_sizes {
  utl::info FLW 11 "Clock branch $branch: $size scan flops."
}

# SECTORS
# Chains are taken in the order of their ports across the fan, and each gets
# the sector of flops at the same place in the angle order.
set chain_order {}
dict for {chain sides} $ports {
  set position [expr {([across [dict get $sides scan_in]] + [across [dict get $sides scan_out]]) / 2.0}]
  lappend chain_order [list $chain $position]
}
set chain_order [lmap entry [lsort -real -decreasing -index 1 $chain_order] {lindex $entry 0}]

set targets {}
for {set index 0} {$index < $chain_count} {incr index} {
  dict set targets [lindex $chain_order $index] [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
}

set angle_order [lmap entry [lsort -real -decreasing -index 1 [lmap {inst flop} $flops {
  list $inst [dict get $flop angle]
}]] {lindex $entry 0}]

# Flops on another clock branch form one segment, joined to the chain whose
# sector holds their middle. That chain takes fewer flops of the main branch.
set segments {}
foreach branch [dict keys $branch_sizes] {
  if {$branch eq $main_branch} {
    continue
  }
  set members {}
  set angle_sum 0.0
  dict for {inst flop} $flops {
    if {[dict get $flop branch] eq $branch} {
      lappend members $inst
      set angle_sum [expr {$angle_sum + [dict get $flop angle]}]
    }
  }
  set middle [expr {$angle_sum / [llength $members]}]
  set rank 0
  foreach inst $angle_order {
    if {[dict get $flops $inst angle] <= $middle} {
      break
    }
    incr rank
  }
  set chain [lindex $chain_order [expr {min($chain_count - 1, $rank * $chain_count / $flop_count)}]]
  if {[dict exists $segments $chain]} {
    error "clock branches $branch and another fall to chain $chain"
  }
  if {[llength $members] >= [dict get $targets $chain]} {
    error "clock branch $branch has [llength $members] flops, more than chain $chain takes"
  }
  dict set segments $chain $members
  utl::info FLW 12 "Clock branch $branch joins chain $chain as a segment of [llength $members] flops."
}

set sectors {}
set next 0
foreach chain $chain_order {
  set wanted [dict get $targets $chain]
  if {[dict exists $segments $chain]} {
    set wanted [expr {$wanted - [llength [dict get $segments $chain]]}]
  }
  set sector {}
  while {[llength $sector] < $wanted} {
    set inst [lindex $angle_order $next]
    incr next
    if {[dict get $flops $inst branch] eq $main_branch} {
      lappend sector $inst
    }
  }
  dict set sectors $chain $sector
}

# ORDER
# Each sector is split along the fan. The chain runs outward through the half
# on its scan_in side and comes back through the other, so both ends are near
# the ports. Within a half the flops are taken in strips by radius.
proc arc_points {insts} {
  global flops
  return [lmap inst $insts {
    set radius [dict get $flops $inst radius]
    list $inst $radius [expr {$radius * [dict get $flops $inst angle]}]
  }]
}

set orders {}
foreach chain $chain_order {
  set sector [dict get $sectors $chain]
  set half [expr {[llength $sector] / 2}]
  set upper [lrange $sector 0 [expr {$half - 1}]]
  set lower [lrange $sector $half end]
  if {[across [dict get $ports $chain scan_in]] < [across [dict get $ports $chain scan_out]]} {
    lassign [list $lower $upper] upper lower
  }
  set order [lmap point [serpentine [arc_points $upper]] {lindex $point 0}]
  lappend order {*}[lreverse [lmap point [serpentine [arc_points $lower]] {lindex $point 0}]]
  dict set orders $chain $order
}

# A segment goes in where it adds the least wire, in either direction.
dict for {chain members} $segments {
  set segment [lmap point [serpentine [lmap inst $members {
    lassign [dict get $flops $inst point] x y
    list $inst $x $y
  }]] {lindex $point 0}]
  set order [dict get $orders $chain]
  set stops [list [dict get $ports $chain scan_in]]
  foreach inst $order {
    lappend stops [dict get $flops $inst point]
  }
  lappend stops [dict get $ports $chain scan_out]
  set best {}
  foreach candidate [list $segment [lreverse $segment]] {
    set first [dict get $flops [lindex $candidate 0] point]
    set last [dict get $flops [lindex $candidate end] point]
    for {set index 0} {$index <= [llength $order]} {incr index} {
      set before [lindex $stops $index]
      set after [lindex $stops [expr {$index + 1}]]
      set added [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $index $candidate]
      }
    }
  }
  lassign $best added index candidate
  dict set orders $chain [linsert $order $index {*}$candidate]
}

# STITCH
# SI of each flop takes the previous flop's QN. Where the chain passes to
# another clock branch, a latch open while the launching clock is low holds
# the bit for half a cycle against the skew between the branches.
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set scan_tie_net [$block findNet scan_si_low]
if {$scan_tie_net ne "NULL"} {
  $scan_tie_net setDoNotTouch 0
}

set chain_records {}
set lockups {}
foreach chain [lsort -integer [dict keys $orders]] {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst {}
  set elements {}
  set wire 0.0
  set here [dict get $ports $chain scan_in]
  foreach inst [dict get $orders $chain] {
    set flop [dict get $flops $inst]
    if {$previous_inst ne "" && [dict get $flops $previous_inst branch] ne [dict get $flop branch]} {
      set name "scan_lockup_${chain}_[llength $lockups]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lappend lockups $name
      lappend elements "lockup $name"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "scan_${chain}_[llength $elements]"]
    set previous_inst $inst
    lappend elements "flop [dict get $flop name]"
    set wire [expr {$wire + [distance $here [dict get $flop point]]}]
    set here [dict get $flop point]
  }

  # The RTL ties scan_out low, through a buffer at the port. The tie goes and
  # the buffer is kept to drive the port from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set port_driver [$driver getInst]
  if {[string match TIE* [[$port_driver getMaster] getName]]} {
    set box [$port_driver getBBox]
    odb::dbInst_destroy $port_driver
    set port_driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $port_driver setLocation [$box xMin] [$box yMin]
    $port_driver setPlacementStatus PLACED
    [$port_driver findITerm Y] connect $port_net
  } elseif {[regexp {^BUF} [[$port_driver getMaster] getName]]} {
    set buffer_input [$port_driver findITerm A]
    set tie_net [$buffer_input getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied off in the netlist"
    }
    $buffer_input disconnect
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    error "scan_out\[$chain\] is driven by [plain_name $port_driver], not a tie"
  }
  [$port_driver findITerm A] connect $previous
  set wire [expr {$wire + [distance $here [dict get $ports $chain scan_out]]}]

  set flop_total [llength [dict get $orders $chain]]
  dict set chain_records $chain [dict create length $flop_total parity [expr {$flop_total % 2}] \
    elements $elements wire [expr {$wire / $dbu}] lockups [expr {[llength $elements] - $flop_total}]]
}

# SI of the synchronizers stays on the tie. Without them the tie goes.
if {$scan_tie_net ne "NULL"} {
  if {[llength [$scan_tie_net getITerms]] <= 1} {
    foreach iterm [$scan_tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $scan_tie_net
  } else {
    $scan_tie_net setDoNotTouch 1
  }
}

# LISTING
set lengths {}
set listing [open $out/3_2_scan_chains.txt w]
dict for {chain record} $chain_records {
  set flop_total [dict get $record length]
  set parity [dict get $record parity]
  set latches [dict get $record lockups]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $flop_total parity $parity lockups $latches"
  puts $listing [join [dict get $record elements] "\n"]
  lappend lengths $flop_total
  utl::info FLW 13 [format "Chain %d: %d flops, %d lockups, parity %d, %.0f um from port to port." \
    $chain $flop_total $latches $parity [dict get $record wire]]
}
puts $listing "excluded [llength $excluded]"
foreach name [lsort $excluded] {
  puts $listing "synchronizer $name"
}
puts $listing "unscanned [llength $unscanned]"
foreach name [lsort $unscanned] {
  puts $listing "register $name"
}
close $listing

set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
utl::info FLW 14 [format "%d chains of %s flops, spread %.2f%%, %d lockups, %d synchronizer flops excluded, %d registers without scan." \
  $chain_count $lengths [expr {100 * $spread}] [llength $lockups] [llength $excluded] [llength $unscanned]]
if {$spread > $max_spread} {
  error [format "chains spread %.1f%%, more than %.0f%%" [expr {100 * $spread}] [expr {100 * $max_spread}]]
}

# CHECK
read_libraries slow
read_constraints $::env(MODE)
check_constrained $out/3_2_check_setup.txt

write_db $out/3_2_scan.odb
