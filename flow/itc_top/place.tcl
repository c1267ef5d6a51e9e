# BANK RESET REGISTERS
# The bank keeps most of its rst_n budget for its own reset tree, so the
# last reset stage of each bank is fixed in the first free row in front of
# that bank's rst_n pin, outside the macro halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_halo 2.16

proc overlaps_any {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

foreach bank {0 1 2 3} {
  set macro [$block findInst u_bank$bank]
  set flop {}
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "bank_rst_n\[$bank\]\$_DFF_P_"} {
      set flop $inst
    }
  }
  if {$macro eq "NULL" || $flop eq ""} {
    error "no bank u_bank$bank or reset register bank_rst_n\[$bank\]"
  }
  set pin [[$macro findITerm rst_n] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set bank_box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]

  # Rows nearest the pin side first, walking away from the bank
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x - $width || [$box xMax] < $pin_x + $width} {
      continue
    }
    if {[$macro getOrient] eq "MX"} {
      if {[$box yMax] <= [$bank_box yMin] - $halo} {
        lappend rows [list [expr {[$bank_box yMin] - [$box yMax]}] $row]
      }
    } elseif {[$box yMin] >= [$bank_box yMax] + $halo} {
      lappend rows [list [expr {[$box yMin] - [$bank_box yMax]}] $row]
    }
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    # Sites to the left of the pin, then to the right
    foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
      set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site + $shift) * $site}]
      set y [$box yMin]
      if {$x < [$box xMin] || $x + $width > [$box xMax] || [overlaps_any $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        continue
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      set placed 1
      break
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no free site for bank_rst_n\[$bank\] in front of u_bank$bank/rst_n"
  }
  set box [$flop getBBox]
  set distance [expr {abs([$box xMin] + $width / 2 - $pin_x) + abs([$box yMin] + $height / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
  utl::info FLW 30 [format "bank_rst_n\[%d\] fixed at %.3f %.3f, %.2f um from u_bank%d/rst_n." \
    $bank [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($distance) / $dbu}] $bank]
}

# L2 PORT BUFFERS
# The L2 pins under u_bank2 are about 120 um from the nearest row, and a
# buffer that repair puts on a port net lands over the bank, where the
# legalizer either fails or moves it out to a channel. Every L2 input
# drives one buffer, which is placed with the rest of the logic, and the
# net between them is kept from repair. Hold repair then works on the
# buffer's output.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $port_buffer_master l2_port_buffer_$port_buffers]
  set buffered_net [odb::dbNet_create $block l2_port_net_$port_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
  $port_net setDoNotTouch 1
  incr port_buffers
}
utl::info FLW 37 "$port_buffers L2 inputs buffered at their ports."

# CELLS OVER THE BANKS
# The L2 pins pull their logic down over u_bank2, and the placer leaves a
# few hundred cells over the banks' outlines, some further from a row than
# the legalizer reaches (500 sites, 100 rows). Every cell left over a bank
# is lifted to the first row past the halo on the bank's north edge, which
# faces the band. Moving a group to the nearest channel instead splits it
# between the two channels and leaves nets across the bank.
proc level_after_global_placement {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set banks {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "itc_bank"} {
      lappend banks $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend cells $inst
    }
  }

  foreach bank $banks {
    set box [$bank getBBox]
    set count 0
    foreach inst $cells {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] - $halo || $y >= [$box yMax]} {
        continue
      }
      if {[$bank getOrient] eq "MX"} {
        $inst setLocation [$cell xMin] [expr {[$box yMin] - $halo - [$cell getDY]}]
      } else {
        $inst setLocation [$cell xMin] [expr {[$box yMax] + $halo}]
      }
      incr count
    }
    utl::info FLW 36 "$count cells lifted off [$bank getName] to its north edge."
  }
}

# PLACER
# Global routing of run R17 left 678 gcells of overflow, all within 20 um
# of the inner corner, where the result, fill and response wires of the
# banks cross between the band and the band under the notch. The placer
# inflates cells where its wire density estimate overflows.
set placement_options {-routability_driven}
