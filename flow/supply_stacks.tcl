# SUPPLY VIA STACKS
# Procedures of the ECO stage (flow/eco.tcl), also read by the test case
# tests/cases/supply_stacks.tcl.
#
# supply_shorts REPORT lists the router's shorts between one supply net and
# a signal net in a marker report: {supply signal layer x1 y1 x2 y2} in um.
# A short without sources or box stops it.
#
# remove_supply_stacks SHORTS takes out, shape by shape, the supply via
# stack that each short's box touches on its layer, where the stack's rail
# keeps another via of its lowest kind within its extent, and returns the
# centre of each stack that it took out, in database units. A short that touches no stack, or a stack whose
# rail has no other, is left with a warning.

proc supply_shorts {report} {
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set shorts {}
  foreach record [split [regsub -all {violation type:} $text "\x01"] "\x01"] {
    if {![regexp {^\s*(\S+)} $record - type] || ![string match -nocase "*short*" $type]} {
      continue
    }
    if {![regexp {srcs:([^\n]*)} $record - sources]} {
      error "a short without sources in $report: $record"
    }
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $record - x1 y1 x2 y2 layer]} {
      error "a short without a box in $report: $record"
    }
    set supplies {}
    set signals {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name in {VDD VSS}} {
        lappend supplies $name
      } else {
        lappend signals $name
      }
    }
    if {[llength $supplies] == 1 && [llength $signals]} {
      lappend shorts [list [lindex $supplies 0] [lindex $signals 0] $layer $x1 $y1 $x2 $y2]
    }
  }
  return $shorts
}

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc remove_supply_stacks {shorts} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(0.01 * $dbu)}]
  set small [expr {round(1.0 * $dbu)}]
  set removed {}
  foreach short $shorts {
    lassign $short supply signal layer x1 y1 x2 y2
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    lassign $box bx1 by1 bx2 by2
    set shapes {}
    foreach swire [[$block findNet $supply] getSWires] {
      lappend shapes {*}[$swire getWires]
    }
    # The stack shape that the marker touches, on the marker's layer.
    set hit NULL
    foreach sbox $shapes {
      if {[$sbox xMin] > $bx2 || [$sbox xMax] < $bx1 || [$sbox yMin] > $by2 || [$sbox yMax] < $by1} {
        continue
      }
      if {[$sbox getDX] >= $small || [$sbox getDY] >= $small} {
        continue
      }
      if {[$sbox isVia]} {
        if {$layer ni [via_layers $sbox]} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      set hit $sbox
      break
    }
    if {$hit eq "NULL"} {
      utl::warn FLW 80 "The $layer short of $signal with $supply at ($x1, $y1) touches no via stack and is left."
      continue
    }
    set cx [expr {([$hit xMin] + [$hit xMax]) / 2}]
    set cy [expr {([$hit yMin] + [$hit yMax]) / 2}]
    set stack {}
    set bottom {}
    foreach sbox $shapes {
      if {[$sbox getDX] >= $small || [$sbox getDY] >= $small} {
        continue
      }
      if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $cx) <= $near && abs(([$sbox yMin] + [$sbox yMax]) / 2 - $cy) <= $near} {
        lappend stack $sbox
        if {[$sbox isVia]} {
          lappend bottom [lindex [via_layers $sbox] 0]
        }
      }
    }
    # The stack's lowest via lands on a rail, which keeps another via of
    # that kind within its own extent.
    set lowest {}
    foreach name $bottom {
      set number [[[$block getTech] findLayer $name] getRoutingLevel]
      if {$lowest eq "" || $number < [lindex $lowest 1]} {
        set lowest [list $name $number]
      }
    }
    set rail NULL
    foreach sbox $shapes {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq [lindex $lowest 0]
          && ([$sbox getDX] >= $small || [$sbox getDY] >= $small)
          && [$sbox xMin] <= $cx && [$sbox xMax] >= $cx && [$sbox yMin] <= $cy && [$sbox yMax] >= $cy} {
        set rail $sbox
        break
      }
    }
    set others 0
    if {$rail ne "NULL"} {
      foreach sbox $shapes {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia] && [$sbox getDX] < $small && [lsearch -exact $stack $sbox] < 0
            && [lindex [via_layers $sbox] 0] eq [lindex $lowest 0]
            && $x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} {
          incr others
        }
      }
    }
    if {!$others} {
      utl::warn FLW 81 "The $layer short of $signal with $supply at ($x1, $y1) is at a stack whose rail has no other, and is left."
      continue
    }
    foreach sbox $stack {
      odb::dbSBox_destroy $sbox
    }
    lappend removed [list $cx $cy]
    utl::warn FLW 82 "The $supply via stack at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}]) um, [llength $stack] shapes, is taken out for the $layer short of $signal; its rail keeps $others other stacks."
  }
  return $removed
}

# check_stack_boxes REPORT CENTRES runs the router's own check on a box of
# 2 um about each stack taken out and returns the number of items found.
# Over the whole bank, that check named 448 spacing and end-of-line items
# that neither the router's last iteration nor sign-off named; about B24's
# two stacks, before they were taken out, it named the router's two shorts
# and nothing else.
proc check_stack_boxes {report centres} {
  global block
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set found 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set file [file rootname $report]_stack_$index.rpt
    file delete $file
    drt::check_drc -box [list [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach}] [expr {$cy + $reach}]] -output_file $file
    if {[file exists $file]} {
      set handle [open $file]
      incr found [regexp -all -line {^violation type:} [read $handle]]
      close $handle
    }
    incr index
  }
  return $found
}
