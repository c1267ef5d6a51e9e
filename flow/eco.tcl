source [file join [file dirname [info script]] common.tcl]

# ECO ON THE ROUTED DATABASE
# Cells on failing setup paths swap to their SLVT twins, which share the LVT
# cells' footprint and pins, so no wire moves. Hold is then repaired with
# buffers against the parasitics extracted in a session before this one, and
# only the nets that repair changed are routed again.

set ::clock_tree_built 1
read_db $out/5_2_route.odb
read_corner_libraries {slow fast}
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco_before.spef
}

set report $out/5_3_eco_timing_before.txt
file delete $report
foreach mode {func bist} {
  read_mode $mode
  report_corner_slacks $report $mode {slow fast}
}

# Every net that the ECO changes is routed globally again at the end.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
set route_args {}
set eco_setup_margin 5
set level_script $flow_dir/$level/route.tcl
if {[file exists $level_script]} {
  source $level_script
}

# BANK PINS AGAINST THE ROUTED BANK
# The tree stage aims each bank's mean flop, its clock pin plus the mean of
# its view's two clock tree paths, at the top's mean register arrival less
# 25 ps, with delay buffers beside the pin. Run R27's tree stage read the
# views of the bank's placement, whose clock pin carries every flop's clock
# pin unbuffered: the last delay buffer before each pin took 417 ps there,
# and 30 ps on the routed bank of B15, whose pin is one buffer's input.
# Extracted on B15's views, R27's bank pins came 313 to 428 ps after the
# port against an aim of 743 ps, and R27 missed hold by 307.0 ps at SS and
# setup by 317.6 ps. Here each pin that comes early gets as many delay
# buffers as its gap holds, at the delay of the buffers already before it,
# and a pin that comes late loses its delay buffers, nearest the pin first,
# while what they add fits in its gap. The nets that change lose their
# wires and are routed again.
if {[llength $::env(BLOCKS)]} {
  global_route -start_incremental -allow_congestion -congestion_iterations 1
  read_mode func
  set path_sum 0.0
  set path_count 0
  foreach block_name $::env(BLOCKS) {
    set handle [open $::env(BLOCK_DIR)/$block_name/${block_name}_slow.lib]
    set text [read $handle]
    close $handle
    foreach {- value} [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
      set path_sum [expr {$path_sum + $value}]
      incr path_count
    }
  }
  if {$path_count == 0} {
    error "no clock tree path in the slow views of $::env(BLOCKS)"
  }
  set bank_path [expr {1.05 * $path_sum / $path_count}]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock rt_clk -edge_triggered] -filter "is_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / $count - $bank_path + 25}]
  set added_delay 0
  set removed_delay 0
  set pin_buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    set pin_name "$inst_name/rt_clk"
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set gap [expr {$arrival - $target}]
    set changed 0.0
    # The delay of one buffer, from the one before the pin.
    set net [[$inst findITerm rt_clk] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set buffer_name [string map {\\ {}} [$buffer getName]]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "$pin_name is not driven by a buffer"
    }
    set input_net [[$buffer findITerm A] getNet]
    set before [[$input_net getFirstOutput] getInst]
    set before_name [string map {\\ {}} [$before getName]]
    set step [expr {[get_property [get_pins $before_name/Y] arrival_max_rise] - [get_property [get_pins $before_name/A] arrival_max_rise]}]
    if {$gap < -12} {
      set count [expr {int(round(-$gap / $step))}]
      lassign [$buffer getLocation] x y
      set master [[$buffer getMaster] getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -net [[[$inst findITerm rt_clk] getNet] getName] \
          -load_pins [get_pins $pin_name] -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name bank_delay_eco
        lappend pin_buffers [[[[$inst findITerm rt_clk] getNet] getFirstOutput] getInst]
        incr added_delay
      }
      set changed [expr {$count * $step}]
    } else {
      while {$gap > 12} {
        set net [[$inst findITerm rt_clk] getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {![string match bank_delay* [$buffer getName]] || [llength [$net getITerms]] != 2} {
          break
        }
        set buffer_name [string map {\\ {}} [$buffer getName]]
        set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
        if {-$changed + $delay > $gap + 6} {
          break
        }
        set input [[$buffer findITerm A] getNet]
        foreach wired [list $net $input] {
          if {[$wired getWire] ne "NULL"} {
            odb::dbWire_destroy [$wired getWire]
          }
        }
        [$inst findITerm rt_clk] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        [$inst findITerm rt_clk] connect $input
        set changed [expr {$changed - $delay}]
        incr removed_delay
      }
    }
    utl::info FLW 75 [format "%s at %.1f ps, aim %.1f ps (bank path %.1f ps, %.1f ps a buffer): %+.1f ps of delay buffers." \
      $pin_name $arrival $target $bank_path $step $changed]
  }
  utl::info FLW 76 "Bank pins: $added_delay delay buffers added, $removed_delay taken out."
  global_route -end_incremental -allow_congestion -congestion_iterations 5 {*}$route_args
}

# VT SWAP
# Every LVT cell on a path that misses setup at the slow corner, in func
# and bist, a few rounds over. Clock tree cells are left alone. The swaps
# stay outside incremental global routing, which counts a swapped cell's
# nets as changed and takes their wires off: on run B22's routed bank that
# was 1,489 nets for 746 swaps, all of which the ECO's router had to route
# again.
set swapped 0
set swapped_from [dict create]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set candidates [dict create]
  foreach mode {func bist} {
    read_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                    -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {![string match *dbITerm $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
          dict set candidates $inst ${base}_ASAP7_75t_SL
        }
      }
    }
  }
  set count 0
  dict for {inst twin} $candidates {
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set master [[ord::get_db] findMaster $twin]
    if {$clock_cell || $master eq "NULL"} {
      continue
    }
    dict set swapped_from $inst [[$inst getMaster] getName]
    $inst swapMaster $master
    incr count
  }
  incr swapped $count
  utl::info FLW 43 "ECO round $round: $count cells on failing setup paths swapped to SLVT."
  if {!$count} {
    break
  }
}
utl::info FLW 44 "$swapped cells swapped to SLVT in all."

# Without hold repair after it, a swap must not cost hold. On run B22's
# routed bank the swaps left SRAM enables 28.5 ps short of their hold time at
# FF. Swapped cells on paths that miss hold at the fast corner go back to
# LVT, a few rounds over.
if {!$::env(ECO_REPAIR)} {
  set reverted 0
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set back [dict create]
    foreach mode {func bist} {
      read_mode $mode
      foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                      -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {[string match *dbITerm $iterm] && [dict exists $swapped_from [$iterm getInst]]} {
            dict set back [$iterm getInst] 1
          }
        }
      }
    }
    foreach inst [dict keys $back] {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped_from $inst]]
      dict unset swapped_from $inst
    }
    incr reverted [dict size $back]
    if {![dict size $back]} {
      break
    }
  }
  utl::info FLW 78 "$reverted swapped cells on paths that miss hold went back to LVT."
}

global_route -start_incremental -allow_congestion -congestion_iterations 1

# SETUP AND HOLD REPAIR
# What the swap leaves of setup is repaired by sizing and buffering, then
# hold with buffers. On R22's routed top hold repair took SS from -110.8 to
# -13.9 ps and FF from -81.4 to -14.6 ps with 2,407 buffers in 14 minutes,
# setup unchanged. The cells already placed are fixed while the new and
# resized ones are legalized, so that no other routed cell moves. Repair's
# new nets get global routes at once, and the detailed router then routes
# them. The bank's worst setup path after the swap (run B4) was a NAND2x2
# driving 16 fF of wire to a clock gate's enable at 178 ps slew, which no
# swap reaches: sizing, buffering and a clone took it to -0.2 ps after
# routing. No electrical repair runs here, since it rebuilt the high-fanout
# rst_n tree on run B5's bank with no parasitics on its new nets, read
# +0.5 ps and missed by 66.2 ps once routed. Sizing alone (B6) left
# -73.5 ps. The small margins cover sign-off's 1.3 ps output setup and
# 1.0 ps hold misses on B4.
report_modes $out/5_3_eco_timing_swap.txt
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
# The bank pins' new delay buffers count as added cells.
if {[info exists pin_buffers]} {
  foreach inst $pin_buffers {
    dict unset placed [$inst getName]
    $inst setPlacementStatus PLACED
  }
}

# Two more steps were tried here and are left out (record of run B9): moving
# a late clock gate's input to an earlier tree net on the extracted wires
# (balance_gates in the common procedures), and giving the driver of each
# net over its slew limit the next larger drive. On B9 the result gate's
# move to a net 100 um away left its registers 104 ps after the mean once
# routed, against 40 ps before, and the ECO's router stalled at 2,109 to
# 2,538 markers, many of them on the nets of resized cells, from 2 before
# the ECO.

# Buffering builds each new net's tree from the global routes, and on B9's
# routed bank and R25's routed top it stopped on a net whose route reached
# one of its two pins (RSZ-0074). Repair then runs again without buffering.
# Buffer removal builds trees the same way and crashed OpenROAD (segmentation
# fault in UnbufferMove, which no catch stops): in that retry on B14's routed
# bank, and in the first setup repair on R27's routed top. It is left out,
# and so is cloning: on B15 a clone put a load 100 um from its driver on a
# routed net of 19 loads, which then had 176 um of wire and 0.389 ns of slew
# at SS, with no electrical repair after it.
# With ECO_REPAIR at 0 only the swaps stand. On run B22's routed bank, with
# 122 markers left in the band above the data row, the ECO's router stayed
# at about 2,550 markers there through its ten iterations after repair had
# added or resized 87 cells.
if {$::env(ECO_REPAIR)} {
  foreach mode {func bist} {
    read_mode $mode
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning} message]} {
      utl::warn FLW 65 "Setup repair in $mode stopped ($message), so it runs again without buffering."
      repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
  }
  repair_hold 3 {func bist}
} else {
  utl::warn FLW 77 "ECO_REPAIR is 0: no setup or hold repair, only the swaps."
}
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $placed [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend added $inst
    incr resized
  }
}
utl::info FLW 52 "[expr {[llength $added] - $resized}] cells added and $resized resized by repair."
# The new buffers' nets lose their wires. Freeing the nets of every cell
# beside a new buffer as well made the router's first pass on R24's top far
# larger than the buffers (576,141 violations at 10%), so only the pins that
# the router names below are freed.
proc destroy_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Hold buffers come off the macros, and those inside a data channel join
# its region, as at global routing.
move_off_macros
join_channel_groups 1

# A new buffer with no free site in reach stops the legalizer (DPL-0036 on
# the bank's ECO). The routed cells within 10 um of every new buffer are then
# freed and placement runs again, and a freed cell that moves is routed again.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 50 "Legalizing the ECO cells failed ($message), so the cells around them are freed."
  set reach [expr {round(10 * [$block getDbUnitsPerMicron])}]
  set near [dict create]
  foreach inst $added {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set freed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
          dict set freed $inst [list $x $y]
        }
      }
    }
  }
  dict for {inst location} $freed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set moved 0
  dict for {inst location} $freed {
    if {[$inst getLocation] ne $location} {
      destroy_wires $inst
      incr moved
    }
  }
  utl::info FLW 51 "[dict size $freed] cells freed around the ECO cells, $moved moved and are routed again."
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $added {
  destroy_wires $inst
}
global_route -end_incremental -allow_congestion -congestion_iterations 5 {*}$route_args
utl::info FLW 45 "[llength $added] cells added or resized on the routed database."

set iteration_limit {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set iteration_limit [list -droute_end_iter $::env(DRT_END_ITER)]
}
proc eco_markers {report} {
  set violations 0
  set nets {}
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^violation type:} $text]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  return [list $violations [lsort -unique $nets]]
}

# A pin that still has no access point stops the router, also on nets
# that the ECO did not touch (B24's ECO, and a round on its marked nets).
# The pin's cell loses the wires of its nets and the router starts again,
# a few times at most.
proc eco_detailed_route {} {
  global out block iteration_limit
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1 {*}$iteration_limit} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] && [file exists $out/5_3_eco.log]} {
      set handle [open $out/5_3_eco.log]
      set pins [lrange [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] end-1 end]
      close $handle
    }
    if {$attempt >= 4 || ![llength $pins]} {
      error "detailed routing of the ECO failed: $message"
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "no pin $pin to free"
      }
      destroy_wires [$iterm getInst]
      utl::warn FLW 47 "Attempt $attempt: $pin had no access point, its cell's nets are routed again."
    }
  }
}

# ROUTING
# With cells added or resized, their nets are routed, and the marked-net
# rounds below take what the router leaves. With none, the routing stays as
# the detailed routing stage left it: on run B24 a round on the 2 nets that
# its 2 markers named lost a flop's pin access (DRT-1231) and ended at 110
# markers after 14 iterations, in the middle data channel's mouth.
set rerouted [llength $added]
if {[llength $added]} {
  eco_detailed_route
  lassign [eco_markers $out/5_3_eco_drc.rpt] violations marked
  utl::info FLW 21 "$violations routing violations after detailed route of the ECO."
} else {
  set violations 0
  set marked {}
  utl::info FLW 79 "No cell changed, so the routing stays as it is."
}

# MARKED NETS
# What the router leaves can sit on one net: on run B15 four markers, all
# shorts of one SRAM read-data net run onto the macro's edge at its pin.
# The signal nets that the markers name lose their wires and the router
# runs again, twice at most. Freeing that net on B15's database with two
# threads left no marker after four iterations, but in B16's ECO, with
# six, the router drew the same short again on the same global route. So
# the second round routes those nets globally again first: their driver
# pins are joined to their nets once more inside an incremental global
# routing, which counts the nets as changed.
for {set round 1} {$violations && [llength $marked] && $round <= 2} {incr round} {
  set nets {}
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "no net $name to route again"
    }
    lappend nets $net
  }
  if {$round > 1} {
    global_route -start_incremental -allow_congestion -congestion_iterations 1
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        $driver disconnect
        $driver connect $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$round > 1} {
    global_route -end_incremental -allow_congestion -congestion_iterations 5 {*}$route_args
  }
  utl::warn FLW 74 "Round $round: [llength $marked] nets named by the router's markers are routed again: [join $marked { }]."
  eco_detailed_route
  lassign [eco_markers $out/5_3_eco_drc.rpt] violations marked
  utl::info FLW 21 "$violations routing violations after detailed route of the ECO."
}

# SUPPLY VIA STACKS
# A short between a signal wire and a supply via stack can be left by the
# router where a wire passes a strap's landing: on run B24 the router left
# 2 M3 shorts after 30 iterations, each wire 4 nm into the M3 landing of a
# VDD stack from an M5 strap down to an M2 rail at the middle data
# channel's mouth, and routing those nets again lost a flop's pin access
# (110 markers). Each rail meets a strap every 3.6 um, so a stack that such
# a short touches is taken out, via by via, where its rail keeps a stack at
# another strap; no signal wire moves. A short that touches no stack, or a
# stack whose rail has no other, is left and stays in the report. The die
# is then checked again by the router's own check.
source $flow_dir/supply_stacks.tcl

if {$rerouted} {
  set marker_report $out/5_3_eco_drc.rpt
} else {
  set marker_report $out/5_2_route_drc.rpt
  file delete $out/5_3_eco_drc.rpt
}
set shorts [supply_shorts $marker_report]
if {[llength $shorts]} {
  utl::info FLW 83 "[llength $shorts] shorts of signal wires with a supply in $marker_report."
  set centres [remove_supply_stacks $shorts]
  if {[llength $centres]} {
    set found [check_stack_boxes $out/5_3_eco_drc.rpt $centres]
    lassign [eco_markers $marker_report] violations marked
    set violations [expr {$violations - [llength $centres] + $found}]
    utl::info FLW 84 "[llength $centres] supply via stacks taken out; the router's check finds $found items within 2 um of them."
    utl::info FLW 21 "$violations routing violations after the supply via stacks were taken out."
  }
}

# The database is written ahead of extraction, which drops the router's
# patches. Written after it, R25's top and B4's bank reached sign-off with
# thousands of corner-spacing items that their routers had not reported
# (6,202 on M3 of R25 against the router's 235 markers).
write_db $out/5_3_eco.odb

if {$rerouted} {
  # The new buffers' wires are extracted for the report, once routing is
  # done. The final stage extracts the whole database again after fill.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_3_eco.spef
  }
}

report_modes $out/5_3_eco_timing.txt
