# MACROS
# Five 256x128 macros hold the transform (three) and the root (two), one
# 256x64 the record, and four 64x28 the tag ways. Each macro is found by a
# part of its RTL instance name.
set data_order {record transform[0] transform[1] transform[2] root[0] root[1]}
set tag_order {way[0] way[1] way[2] way[3]}
set macro_halo 2.16
set min_row 14.04

proc macros_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc pick {insts part} {
  set found {}
  foreach inst $insts {
    # The database escapes the brackets of generate indices.
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $part $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$part names [llength $found] macro instances"
  }
  return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set data_macros [macros_of {fakeram_256x128 fakeram_256x64}]
set tag_macros [macros_of {fakeram7_64x28}]
if {[llength $data_macros] != 6 || [llength $tag_macros] != 4} {
  error "expected 6 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# DATA ROW
# Three pairs along the south edge, pin edges facing each other across a
# shared channel. The left macro of a pair is mirrored so that its pins face
# east. Address and enables sit at the top of the pin edge, next to the tags.
set data_width 16.72
set channel [expr {($core_width - 6 * $data_width) / 3.0}]
if {$channel - 2 * $macro_halo < $min_row} {
  error [format "data channel %.2f um leaves rows under %.2f um" $channel $min_row]
}
set pair_width [expr {2 * $data_width + $channel}]
set index 0
foreach part $data_order {
  set inst [pick $data_macros $part]
  set pair [expr {$index / 2}]
  set start [expr {$pair * $pair_width}]
  if {$index % 2} {
    set x [snap [expr {$start + $pair_width - $data_width}] $site_width]
    set orient R0
  } else {
    set x [snap_up $start $site_width]
    set orient MY
  }
  place_macro_at $inst [expr {$margin + $x}] $margin $orient
  incr index
}

# TAG CLUSTER
# The four tag ways stand in one column in the pocket above the record
# macro, pins facing east into the first channel, next to the command pins
# at the west end of the north edge. The band above the data row is left
# free of macros, because every wire between the channels and the north
# pins turns horizontal there.
set tag_width 14.63
set tag_height 6.0
set record [pick $data_macros record]
set row_top [expr {$margin + 84.0}]
set tag_x [snap_up $margin $site_width]
# Each way's lowest read pin lies on its bottom edge, so abutting ways broke
# M4 spacing to the obstruction of the way below (run R14). The ways stand
# 6.24 um apart, the least multiple of the M4 pitch (0.048 um) that leaves
# 0.21 um between them, so that once the first way's pins are moved onto the
# tracks every way's pins are on them.
set tag_pitch [snap_up [expr {$tag_height + 0.21}] 0.048]
set tag_low [expr {$row_top - 3 * $tag_pitch - $tag_height}]
if {$tag_low < [[$record getBBox] yMax] / double($dbu) + 2 * $macro_halo} {
  error "the tag column does not fit above the record macro"
}
# The pins stand on the M4 pitch of 0.048 um from each way's own edge. Each
# way moves by the least amount, under half a track, that puts its pins on
# the tracks.
proc track_shift {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set off [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
    return [expr {$off <= $step / 2 ? -$off : $step - $off}]
  }
  error "[$inst getName] has no signal pin on a horizontal layer"
}
set index 0
foreach part $tag_order {
  set inst [pick $tag_macros $part]
  place_macro_at $inst $tag_x [expr {$tag_low + $index * $tag_pitch}] MY
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + [track_shift $inst]}]
  $inst setPlacementStatus FIRM
  incr index
}

# PINS
# Functional pins on the north edge, test pins on the west edge above the
# tag column.
proc ports_of {names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

set north [ports_of {
  cmd_valid cmd_op cmd_id cmd_kind cmd_ray_tag cmd_port cmd_pend cmd_gen
  ack_valid ack_delivered ack_entry busy
  fill_data
  res_valid res_status res_port res_id res_kind res_ray_tag res_replay res_entry res_data
  miss_valid miss_ready miss_id miss_pend miss_prefetch
  replay_valid
  full_replay full_pend
  rt_clk rst_n
}]
set west [ports_of {
  test_mode scan_en scan_in scan_out bist_start bist_done bist_fail
}]
if {[llength $north] + [llength $west] != [llength [$block getBTerms]]} {
  error "[llength [$block getBTerms]] ports, [llength $north] north and [llength $west] west"
}

# NORTH PIN SLOTS
# Below the data row top only M5 crosses a macro, so a data bit that enters
# or leaves the bank far from its macro's channel runs across the band on
# the horizontal layers. Each fill and result bit is therefore given the x
# of the channel that its macros face, found through its logic cone, and
# the other pins keep their place in the group order. Pins take the free
# slot nearest their target, two M5 tracks apart.
#
# Fill bits 255 to 0 load the record and transform arrays and the root
# arrays alike, so they reach two channels. Such a bit goes over the one of
# its channels that holds the fewest single-channel data pins. A pin between
# two channels pulled both fill registers of its bit into the band over the
# middle channel (run R21), far from both of their macros.
set track 0.048
set offset 0.012
set slot_pitch [expr {2 * $track}]
set first_slot [expr {$offset + ceil(($margin - $offset) / $track) * $track}]
set slot_count [expr {int(floor(($die_width - $margin - $first_slot) / $slot_pitch)) + 1}]

proc facing_channel_x {inst} {
  global channel
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [expr {[$box xMax] / double($dbu) + $channel / 2.0}]
  }
  return [expr {[$box xMin] / double($dbu) - $channel / 2.0}]
}

# Breadth-first through nets of small fanout, registers included, until the
# first level that reaches a data macro.
proc data_macros_near {bterm} {
  global data_macros
  set seen [dict create]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set insts {}
    foreach net $nets {
      if {[llength [$net getITerms]] > 8 || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $seen $inst]} {
          dict set seen $inst 1
          lappend insts $inst
        }
      }
    }
    set found [lmap inst $insts {expr {$inst in $data_macros ? $inst : [continue]}}]
    if {[llength $found]} {
      return [lsort -unique $found]
    }
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
  }
  return {}
}

set even_step [expr {($die_width - 2 * $margin) / [llength $north]}]
set channel_pins {}
set other_pins {}
set index 0
foreach name $north {
  set target [expr {$margin + ($index + 0.5) * $even_step}]
  if {[regexp {^(fill_data|res_data)\[} $name]} {
    set macros [data_macros_near [$block findBTerm $name]]
    if {![llength $macros]} {
      error "$name reaches no data macro"
    }
    # The two macros of a pair face their channel from x values a site
    # apart, so a channel is known by its whole micron.
    set channels [lsort -unique -real [lmap inst $macros {format %.0f [facing_channel_x $inst]}]]
    lappend channel_pins [list $channels $name]
  } else {
    lappend other_pins [list $target $name]
  }
  incr index
}

set single [dict create]
foreach entry $channel_pins {
  set channels [lindex $entry 0]
  if {[llength $channels] == 1} {
    dict incr single $channels
  }
}
set data_pins {}
set shared 0
foreach entry $channel_pins {
  lassign $entry channels name
  set best [lindex $channels 0]
  foreach x $channels {
    set count [expr {[dict exists $single $x] ? [dict get $single $x] : 0}]
    set best_count [expr {[dict exists $single $best] ? [dict get $single $best] : 0}]
    if {$count < $best_count} {
      set best $x
    }
  }
  if {[llength $channels] > 1} {
    incr shared
  }
  lappend data_pins [list $best $name]
}

set taken [dict create]
proc nearest_free_slot {target} {
  upvar taken taken first_slot first_slot slot_pitch slot_pitch slot_count slot_count
  set center [expr {int(round(($target - $first_slot) / $slot_pitch))}]
  for {set distance 0} {$distance < $slot_count} {incr distance} {
    foreach slot [list [expr {$center - $distance}] [expr {$center + $distance}]] {
      if {$slot >= 0 && $slot < $slot_count && ![dict exists $taken $slot]} {
        dict set taken $slot 1
        return [expr {$first_slot + $slot * $slot_pitch}]
      }
    }
  }
  error "no free north pin slot"
}

foreach entry [concat $other_pins [lsort -real -index 0 $data_pins]] {
  lassign $entry target name
  set x [nearest_free_slot $target]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
}
utl::info FLW 31 [format "%d fill and result pins placed over their channels (%d of them reach two channels), %d other north pins in group order." \
  [llength $data_pins] $shared [llength $other_pins]]

set west_low [expr {$row_top + 2 * $macro_halo}]
set west_high [expr {$die_height - $margin}]
set step [expr {($west_high - $west_low) / [llength $west]}]
set index 0
foreach name $west {
  set y [expr {$offset + round(($west_high - ($index + 0.5) * $step - $offset) / $track) * $track}]
  place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}
