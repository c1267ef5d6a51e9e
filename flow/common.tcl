set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_DIR)/$block/$block.lef
  }
}

# Standard cells go first, so that the session's units are theirs (ps, fF)
# and not the macros' (ns, pF).
proc read_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  set tag [dict get {slow SS fast FF typ TT} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $vt $tag library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty $::env(BLOCK_DIR)/$block/${block}_$corner.lib
  }
}

# A constraint that names nothing reads as a warning in OpenSTA. The flow
# stops on it instead.
proc read_constraints {mode} {
  global level
  set sdc $::env(SDC_DIR)/${level}_$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} {
    error "$sdc: $line"
  }
}

# The clock tree is routed on M4 and M5. The platform's clock wire figure
# (51 ohm/um) is far above M5's 19, so clocks are estimated on M5.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# An output of a hardened block whose scan chains are not stitched yet has
# no arc in the block's Liberty. A port fed only by such a pin, through
# buffers at most, is listed in the log and not failed. Every other
# unconstrained endpoint fails.
proc arcless_block_output {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return 0
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      set pin [get_pins [$inst getName]/[[[lindex $drivers 0] getMTerm] getName]]
      return [expr {![llength [get_timing_edges -to $pin]]}]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle

  set kept {}
  set unstitched {}
  set section {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
      set section $line
      set items {}
      continue
    }
    if {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
      if {[arcless_block_output $name]} {
        lappend unstitched $name
      } else {
        lappend items $line
      }
      continue
    }
    if {$section ne ""} {
      if {[llength $items]} {
        lappend kept $section {*}$items
      }
      set section {}
    }
    lappend kept $line
  }
  if {$section ne "" && [llength $items]} {
    lappend kept $section {*}$items
  }

  if {[llength $unstitched]} {
    utl::info FLW 6 "[llength $unstitched] ports are fed only by block outputs without arcs (unstitched scan): [lsort -dictionary $unstitched]"
  }
  if {[string trim [join $kept "\n"]] ne ""} {
    error "check_setup is not clean, see $report"
  }
}

# Repair and the final reports load the slow and fast corners together. The
# macros have one view, which serves every corner.
proc read_corner_libraries {corners} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typ TT} $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
        if {[llength $files] != 1} {
          error "expected one $group $vt $tag library, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $::env(BLOCK_DIR)/$block/${block}_$corner.lib
    }
  }
}

# The placer's list: the platform's, scan flops, clock gates and DFFHQx4,
# which has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
}

# Stages that repair or report several modes read them in turn. Only func
# and bist hold the BIST state by case analysis, so it is cleared before
# each read.
proc read_mode {mode} {
  set bist_active [get_cells -quiet {*bist_active$*}]
  if {[llength $bist_active]} {
    unset_case_analysis [get_pins -of_objects $bist_active -filter "direction == output"]
  }
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# One line per corner: worst setup slack, its total and worst hold slack
# (ps), appended to the report under the mode's name.
proc report_corner_slacks {report mode corners} {
  set handle [open $report a]
  foreach corner $corners {
    set line "$mode $corner"
    foreach {delay name} {max setup min hold} {
      # One path per group comes back, so the worst is the least of them. A
      # path end lives only until the next search, so its slack is read at
      # once.
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      append line [format " %s WNS %.1f TNS %.1f" $name $worst $total]
    }
    puts $handle $line
  }
  close $handle
}

# Slack of func and bist at both corners, then the worst func paths. The
# session is left in func.
proc report_modes {report} {
  file delete $report
  foreach mode {func bist} {
    read_mode $mode
    report_corner_slacks $report $mode {slow fast}
  }
  read_mode func
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}

# Hold is repaired in every mode, since bist and shift have paths of their
# own into the SRAMs and along the scan chains. The SRAM inputs need 50 ps
# of hold, so the HB delay cells, which the platform list bars, are freed
# for hold repair only. The session is left in the first mode. The top's
# shift constraints can't follow func in one session, so it names its modes.
proc repair_hold {margin {modes {func bist shift}}} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  foreach mode $modes {
    read_mode $mode
    repair_timing -hold -hold_margin $margin
  }
  set_flow_dont_use
  read_mode [lindex $modes 0]
}

# CHANNEL REGIONS
# Buffers added after global placement belong to no region, so the placer
# would push a buffer between two cells of a bank data channel out into the
# band. A chain or tree of buffers whose every other end lies in one region
# joins that region before legalization.
proc buffer_like {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc join_channel_groups {{adopt 0}} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![buffer_like $inst]} {
      continue
    }
    set seen [dict create $inst 1]
    set queue [list $inst]
    set cluster {}
    set groups {}
    set open 0
    while {[llength $queue] && !$open} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend cluster $current
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 64} {
          set open 1
          break
        }
        foreach other [$net getITerms] {
          set next [$other getInst]
          if {[dict exists $seen $next]} {
            continue
          }
          dict set seen $next 1
          if {[[$next getMaster] isBlock]} {
            continue
          }
          set group [$next getGroup]
          if {$group ne "NULL"} {
            lappend groups $group
          } elseif {[buffer_like $next]} {
            lappend queue $next
          } else {
            set open 1
          }
        }
      }
    }
    set groups [lsort -unique $groups]
    if {$open || [llength $groups] != 1} {
      continue
    }
    foreach member $cluster {
      if {[$member getGroup] eq "NULL"} {
        [lindex $groups 0] addInst $member
        incr joined
      }
    }
  }

  # The global placer can leave a cell of no region inside one, further
  # from its edge than the legalizer reaches, so such a cell is lifted to
  # the region's top first. A buffer stands there because repair put it on
  # a wire that runs through the channel, and so does any cell after routing
  # (adopt 1): those join the region instead, since lifting them would
  # stretch the wires that they were put there to mend.
  set lifted 0
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          if {$adopt || [buffer_like $inst]} {
            [$block findGroup [$region getName]] addInst $inst
            incr adopted
          } else {
            $inst setLocation $x [$box yMax]
            incr lifted
          }
        }
      }
    }
  }
  utl::info FLW 33 "$joined buffers joined the data channel regions, $adopted other cells joined the region they stand in, $lifted cells lifted out of them."
}

# LEGALIZING WITH FULL REGIONS
# A repair buffer can stand where the legalizer finds no site in reach: in a
# full data channel region, or inside one without being its member, where
# the nearest free row is further than the legalizer looks (DPL-0036 on one
# buffer in run B12's and B14's global routes). Each cell that the legalizer
# names leaves its region, or else moves onto its driver and joins the
# driver's region, and placement runs again.
proc legalize_releasing_regions {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set released {}
  set moved {}
  foreach {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    utl::info FLW 67 [format "%s at (%.3f, %.3f) um, %s, region group %s." $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getPlacementStatus] \
      [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
      lappend released $name
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          $inst setLocation {*}[$driver getLocation]
          if {[$driver getGroup] ne "NULL"} {
            [$driver getGroup] addInst $inst
          }
          lappend moved $name
          break
        }
      }
      break
    }
  }
  if {![llength $released] && ![llength $moved]} {
    error $message
  }
  utl::warn FLW 66 "Legalizing again: [llength $released] cells left their region ([join $released { }]), [llength $moved] moved onto their driver ([join $moved { }])."
  detailed_placement
}

# CELLS OVER MACROS
# Repair after global routing puts buffers along the routes, and some of
# them land over an SRAM or a bank, further from a row than the legalizer
# reaches (DPL-0036 on 68 buffers in the bank). Each such cell is moved
# just past the nearest edge of the macro that it stands on, and joins a
# data channel region if it lands in one.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(2.5 * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $macros {
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set best {}
      foreach {new_x new_y} [list \
          [expr {[$box xMin] - $gap - $width}] [$cell yMin] \
          [expr {[$box xMax] + $gap}] [$cell yMin] \
          [$cell xMin] [expr {[$box yMin] - $gap - $height}] \
          [$cell xMin] [expr {[$box yMax] + $gap}]] {
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
          continue
        }
        set blocked 0
        foreach other $macros {
          if {$new_x + $width > [$other xMin] && $new_x < [$other xMax] && $new_y + $height > [$other yMin] && $new_y < [$other yMax]} {
            set blocked 1
          }
        }
        set distance [expr {abs($new_x - [$cell xMin]) + abs($new_y - [$cell yMin])}]
        if {!$blocked && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $new_x $new_y]
        }
      }
      if {$best eq ""} {
        error "no place next to its macro for [$inst getName]"
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
      break
    }
  }
  utl::info FLW 45 "$moved cells moved off macros."
}

# GATED BRANCHES
# A clock gate whose registers' mean arrival at the corner lies more than
# tolerance (ps) after the clock's mean register arrival moves its clock
# input to the tree net whose arrival brings them nearest that mean, at most
# attempts times; with estimate 1 the wires are estimated again after
# each move. With reach (um) above zero, only tree nets whose driver
# stands within reach of the gate are taken, so that the new wire stays
# short. Gates on other clocks' trees are left alone. Returns the gates
# moved, with the nets they left.

# Register clock pins under a gate's output, through buffers
proc gate_registers {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [string map {\\ {}} [$load getName]]/CLK]
      }
    }
  }
  return $pins
}

# Outputs of the tree's buffers from a clock port: net, driver, arrival
proc tree_nets {port_name} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      lappend found [list $output $inst [get_property [get_pins [string map {\\ {}} [$inst getName]]/Y] arrival_max_rise]]
    }
  }
  return $found
}

proc balance_gates {clock corner tolerance reach attempts estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set clock_nets [list [[$block findBTerm $clock] getNet]]
  foreach entry [tree_nets $clock] {
    lappend clock_nets [lindex $entry 0]
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_input [$inst findITerm CLK]
    if {[$clock_input getNet] ni $clock_nets} {
      continue
    }
    set gate_name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] gate_x gate_y
    set first_net [$clock_input getNet]
    for {set attempt 0} {$attempt < $attempts} {incr attempt} {
      set registers [gate_registers $inst]
      if {![llength $registers]} {
        break
      }
      set target [mean_clock_arrival $clock $corner]
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      set offset [expr {$sum / [llength $registers] - $target}]
      if {$offset <= $tolerance} {
        break
      }
      set want [expr {[get_property [get_pins $gate_name/CLK] arrival_max_rise] - $offset}]
      set best ""
      foreach candidate [tree_nets $clock] {
        lassign $candidate net driver arrival
        lassign [$driver getLocation] x y
        if {$reach > 0 && abs($x - $gate_x) + abs($y - $gate_y) > $reach * $dbu} {
          continue
        }
        if {$best eq "" || abs($arrival - $want) < $best_error} {
          set best $net
          set best_error [expr {abs($arrival - $want)}]
          set best_arrival $arrival
        }
      }
      if {$best eq "" || $best eq [$clock_input getNet]} {
        utl::info FLW 63 [format "%s: %d registers %.1f ps after the mean of %.1f ps, no better tree net within reach." \
          $gate_name [llength $registers] $offset $target]
        break
      }
      $clock_input disconnect
      $clock_input connect $best
      if {$estimate} {
        estimate_parasitics -placement
      }
      utl::info FLW 61 [format "%s: %d registers %.1f ps after the mean of %.1f ps, clock input moved to %s (%.1f ps, wanted %.1f ps)." \
        $gate_name [llength $registers] $offset $target [$best getName] $best_arrival $want]
    }
    if {[$clock_input getNet] ne $first_net} {
      lappend moved [list $inst $first_net]
    }
  }
  utl::info FLW 62 "[llength $moved] clock gate inputs moved."
  return $moved
}
