# RAIL FEEDS
# Every M2 rail segment of VDD and VSS must have a via up to M3, the first
# hop of the stack to the M5 straps, within RAIL_GAP um of any point on it.
# A rail fed only at its ends passes check_power_grid, which asks for
# connection alone, yet its middle can drop hundreds of millivolts.
# Sourced by the flow's grid stage, or run alone on RAILS_DB:
#   RAILS_DB=build/itc_top/2_pdn.odb openroad -exit -no_init scripts/check_rails.tcl
proc check_rail_feeds {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failures 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no $net_name net"
    }
    set rails {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            set bottom [[$via getBottomLayer] getName]
          } else {
            set bottom [[[$box getTechVia] getBottomLayer] getName]
          }
          if {$bottom eq "M2"} {
            dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2"} {
          lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    if {![llength $rails]} {
      error "$net_name has no M2 rails"
    }
    set worst 0
    set worst_at ""
    foreach rail $rails {
      lassign $rail x0 x1 y0 y1
      set xs {}
      dict for {y list} $vias {
        if {$y < $y0 || $y > $y1} {
          continue
        }
        foreach x $list {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
      set where [format "%s rail at y %.3f, x %.3f to %.3f um" $net_name \
        [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
      if {![llength $xs]} {
        utl::warn FLW 47 "$where has no via to M3."
        incr failures
        continue
      }
      set xs [lsort -integer $xs]
      set gap [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
      set previous [lindex $xs 0]
      foreach x $xs {
        set gap [expr {max($gap, ($x - $previous) / 2)}]
        set previous $x
      }
      if {$gap > $worst} {
        set worst $gap
        set worst_at $where
      }
      if {$gap > $limit_um * $dbu} {
        utl::warn FLW 48 [format "%s is %.2f um from its nearest via to M3." $where [expr {double($gap) / $dbu}]]
        incr failures
      }
    }
    utl::info FLW 49 [format "%s: %d rail segments, farthest point %.2f um from a via to M3 (%s)." \
      $net_name [llength $rails] [expr {double($worst) / $dbu}] $worst_at]
  }
  if {$failures} {
    error "$failures rail segments fed from farther than $limit_um um"
  }
}

if {[info exists ::env(RAILS_DB)]} {
  read_db $::env(RAILS_DB)
  check_rail_feeds 10.0
}
