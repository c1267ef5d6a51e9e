# DATA CHANNELS
# Below the data row top no horizontal layer crosses a macro, so a cell in
# one channel that talks to a macro of another channel forces a wire through
# the macros. Each channel becomes an exclusive region that holds exactly
# the cells wired to its own two macros. Every other cell is placed in the
# band above the row, from where its wires drop straight down a channel.
# The regions reach the macro edges, since the halo keeps out only taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_halo 2.16
set max_fanout 64

set data_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    lappend data_macros $inst
  }
}
if {[llength $data_macros] != 6} {
  error "expected 6 data macros, found [llength $data_macros]"
}

# A macro's pins face east when it is mirrored, west otherwise. Each channel
# is named by the left edge of the gap that both of its macros face.
set edges {}
foreach inst $data_macros {
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax] [$box yMax] $inst]
}
set edges [lsort -integer -index 0 $edges]
set channels [dict create]
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
  lassign [lindex $edges $index] - left_end left_top left
  lassign [lindex $edges [expr {$index + 1}]] right_start - right_top right
  set row_top [expr {max($left_top, $right_top)}]
  if {$right_start - $left_end < 2 * round($macro_halo * $dbu)} {
    continue
  }
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    error "[$left getName] and [$right getName] do not face the channel between them"
  }
  dict set channels $left_end [list $right_start $row_top $left $right $left_top $right_top]
}
if {[dict size $channels] != 3} {
  error "expected 3 data channels, found [dict size $channels]"
}

set halo [expr {round($macro_halo * $dbu)}]
set channel_index 0
foreach left_end [lsort -integer [dict keys $channels]] {
  lassign [dict get $channels $left_end] right_start row_top left right left_top right_top
  incr channel_index
  set region [odb::dbRegion_create $block data_channel$channel_index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left_end [[$block getCoreArea] yMin] $right_start $row_top
  # The record macro is shorter than the row, and the pocket above it opens
  # onto this channel only.
  foreach macro [list $left $right] top [list $left_top $right_top] {
    if {$top < $row_top} {
      set box [$macro getBBox]
      odb::dbBox_create $region [$box xMin] $top [$box xMax] $row_top
    }
  }
  dict set channel_mouth $channel_index [list [expr {($left_end + $right_start) / 2}] [expr {$row_top + $halo}]]
  set group [odb::dbGroup_create $region data_channel$channel_index]
  foreach macro [list $left $right] {
    dict set macro_channel $macro $channel_index
  }
  dict set channel_group $channel_index $group
}

# Cells wired to the macros of one channel only
set members [dict create]
foreach macro $data_macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > $max_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      dict lappend members $inst [dict get $macro_channel $macro]
    }
  }
}
set counts [dict create 1 0 2 0 3 0]
set shared 0
set channel_of [dict create]
dict for {macro channel_index} $macro_channel {
  dict set channel_of $macro $channel_index
}
dict for {inst found} $members {
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    incr shared
    continue
  }
  [dict get $channel_group $found] addInst $inst
  dict set channel_of $inst $found
  dict incr counts $found
}
set direct [expr {[dict get $counts 1] + [dict get $counts 2] + [dict get $counts 3]}]

# LOGIC OF ONE CHANNEL
# Cells one level from the macros left every register of the data path,
# the second level of the BIST compare and the fill inverters in the band.
# In run R21 the band over the middle channel stood at 58% utilization after
# placement and 77% after repair, the channels at 2% to 3%, and each compare
# tree's partial terms crossed the channel mouth.
#
# A cell joins a channel when every signal input comes from that channel,
# or when every load of its outputs lies in it. A register counts only its
# data input, and joins by its loads only when every other load of its data
# input net lies in that channel too. A fill bit that loads registers in two
# channels keeps both beside its pin, because the port leaves them little
# time.
proc channel_index_of {inst} {
  upvar channel_of channel_of
  expr {[dict exists $channel_of $inst] ? [dict get $channel_of $inst] : ""}
}

proc signal_net {iterm max_fanout} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
    return ""
  }
  if {[llength [$net getITerms]] > $max_fanout} {
    return ""
  }
  return $net
}

proc from_channel {inst max_fanout} {
  upvar channel_of channel_of
  set sequential [[$inst getMaster] isSequential]
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$sequential && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set net [signal_net $iterm $max_fanout]
    if {$net eq "" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    lappend found [channel_index_of $driver]
  }
  set found [lsort -unique $found]
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

proc to_channel {inst max_fanout} {
  upvar channel_of channel_of
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [signal_net $iterm $max_fanout]
    if {$net eq "" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend found [channel_index_of [$other getInst]]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1 || [lindex $found 0] eq ""} {
    return ""
  }
  set channel_index [lindex $found 0]
  if {[[$inst getMaster] isSequential]} {
    set net [signal_net [$inst findITerm D] $max_fanout]
    if {$net eq ""} {
      return ""
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {[$other isInputSignal] && $load ne $inst && [channel_index_of $load] ne $channel_index} {
        return ""
      }
    }
  }
  return $channel_index
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $channel_of $inst] || [dict exists $members $inst] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set channel_index [from_channel $inst $max_fanout]
    if {$channel_index eq ""} {
      set channel_index [to_channel $inst $max_fanout]
    }
    if {$channel_index ne ""} {
      [dict get $channel_group $channel_index] addInst $inst
      dict set channel_of $inst $channel_index
      dict incr counts $channel_index
      set changed 1
    }
  }
}
utl::info FLW 32 [format "Data channel regions hold %d, %d and %d cells (%d of them wired to a macro), %d cells reach macros of several channels and stay in the band." \
  [dict get $counts 1] [dict get $counts 2] [dict get $counts 3] $direct $shared]

# CHANNEL BUFFERS
# A net with sinks in several channels would be joined below the row top
# straight through the macros. After global placement each channel's sinks
# of such a net get a buffer of their own at the channel's mouth, so that
# the net joins the buffers in the band.
proc level_after_global_placement {} {
  global channel_mouth macro_channel
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set sinks [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        dict lappend sinks [regsub {^data_channel} [$group getName] {}] $iterm
      } elseif {[dict exists $macro_channel $inst]} {
        dict lappend sinks [dict get $macro_channel $inst] $iterm
      }
    }
    if {[dict size $sinks] < 2} {
      continue
    }
    incr nets
    dict for {channel_index iterms} $sinks {
      lassign [dict get $channel_mouth $channel_index] x y
      set buffer [odb::dbInst_create $block $master channel_buffer_$count]
      set branch [odb::dbNet_create $block channel_branch_$count]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  utl::info FLW 34 "$count channel buffers on $nets nets with sinks in several data channels."
}
