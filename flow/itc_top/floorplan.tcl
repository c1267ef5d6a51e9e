# DIE
# The die is a 578 x 361 um box less its upper-right 40% x 45%, which the
# box-test unit occupies. The notch gets no rows, no grid and no wires.
set box_width 578.0
set box_height 361.0
set notch_x [expr {$box_width * (1.0 - 0.40)}]
set notch_y [expr {$box_height * (1.0 - 0.45)}]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# The core keeps the standard margin from every edge, the notch's included.
# Widths snap to sites and heights to row pairs, counted from the core origin.
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + [snap [expr {$box_width - 2 * $margin}] $site_width]}]
set core_top [expr {$margin + [snap [expr {$box_height - 2 * $margin}] $row_pair]}]
set core_notch_x [expr {$margin + [snap [expr {$notch_x - 2 * $margin}] $site_width]}]
set core_notch_y [expr {$margin + [snap [expr {$notch_y - 2 * $margin}] $row_pair]}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $box_width 0 $box_width $notch_y $notch_x $notch_y $notch_x $box_height 0 $box_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $platform/openRoad/make_tracks.tcl

# Every routing layer and placement are also blocked over the notch, so
# that it stays empty whether or not a tool honours the outline. The routing
# blockage stops one M9 pitch short of the notch's edges to keep it clear of
# the lookup pins there.
set notch_gap 0.08
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round(($notch_x + $notch_gap) * $dbu)}] [expr {round(($notch_y + $notch_gap) * $dbu)}] \
    [expr {round($box_width * $dbu)}] [expr {round($box_height * $dbu)}]
}
odb::dbBlockage_create $block \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($box_width * $dbu)}] [expr {round($box_height * $dbu)}]

# BANKS
# u_bank1 to u_bank3 stand in a row on the core's bottom edge, u_bank0 in
# the upper-left corner mirrored about the x axis. Every bank's north edge,
# where its functional pins are, faces the band of top logic between them.
set macro_halo 2.16
set bank_channel 12.0

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc box_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set banks [insts_of itc_bank]
if {[llength $banks] != 4} {
  error "expected 4 instances of itc_bank, found [llength $banks]"
}
foreach inst $banks {
  set bank([$inst getName]) $inst
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![info exists bank($name)]} {
    error "no bank instance $name"
  }
}

# The bank's size comes from its abstract (planned 181 x 120.5 um).
set bank_master [$bank(u_bank0) getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set row_width [expr {3 * $bank_width + 2 * $bank_channel}]
if {$core_left + $row_width > $core_right} {
  error [format "banks %.2f um wide do not fit three in a row of %.2f um" $bank_width [expr {$core_right - $core_left}]]
}
if {$core_left + $bank_width > $core_notch_x} {
  error [format "u_bank0 (%.2f um) reaches into the notch" $bank_width]
}

# place_macro moves each macro to the nearest position that puts its pins
# on the M4 and M5 tracks, which can widen a channel past 12 um. A bank that
# lands too far right is asked again one M4 pitch further left. Asking for
# half a pitch lower keeps tops inside the core.
set snap_margin 0.024
set x $core_left
set left_edge {}
foreach name {u_bank1 u_bank2 u_bank3} {
  place_at $bank($name) $x $core_bottom R0
  if {$left_edge ne ""} {
    set tries 0
    while {[lindex [box_of $bank($name)] 0] - $left_edge > $bank_channel + 1e-6} {
      if {[incr tries] > 4} {
        error "$name: no position on the tracks within $bank_channel um of its neighbour"
      }
      set x [expr {$x - 0.048}]
      $bank($name) setPlacementStatus UNPLACED
      place_at $bank($name) $x $core_bottom R0
    }
  }
  set left_edge [lindex [box_of $bank($name)] 2]
  set x [expr {$left_edge + $bank_channel - $snap_margin}]
}
place_at $bank(u_bank0) $core_left [expr {$core_top - $bank_height - $snap_margin}] MX

# Derived band, at the planned bank size:
#   band between the row and u_bank0     358.6 - 2.2 - 2 x 120.4 = 115.5 um
#   band under the notch                 196.0 - 122.6 = 73.4 um
#   beside u_bank0 up to the notch       344.6 - 182.8 = 161.8 um
#   channels                             12 um, and 7.7 um right of u_bank3
lassign [box_of $bank(u_bank1)] - - - row_top
lassign [box_of $bank(u_bank0)] - upper_bottom upper_right -
set band_height [expr {$upper_bottom - $row_top}]
set band_under_notch [expr {$core_notch_y - $row_top}]
set band_beside_upper [expr {$core_notch_x - $upper_right}]
lassign [box_of $bank(u_bank3)] - - row_right -
utl::info FLW 10 [format "Band %.2f um tall, %.2f um under the notch, %.2f um beside u_bank0, %.2f um right of u_bank3." \
  $band_height $band_under_notch $band_beside_upper [expr {$core_right - $row_right}]]
if {$band_under_notch < 40.0} {
  error [format "band under the notch is %.2f um" $band_under_notch]
}

# Manhattan run from the middle of each bank's north edge to the inner
# corner, at the planned size: u_bank0 294, u_bank1 330, u_bank2 138 and
# u_bank3 207 um.
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign [box_of $bank($name)] x_low y_low x_high y_high
  set north_y [expr {$name eq "u_bank0" ? $y_low : $y_high}]
  set run [expr {abs($notch_x - ($x_low + $x_high) / 2.0) + abs($north_y - $notch_y)}]
  utl::info FLW 11 [format "%s north edge to the inner corner: %.1f um." $name $run]
}

# PREDICTOR
# Both macros stand in one column beside u_bank0, from the height of its
# south edge up, mirrored so that their pins face the notch's left edge.
# Their obstructions cover M1 to M4, so they are kept out of the band, where
# the result and fill wires of every bank run to the inner corner. Above
# u_bank0's south edge no bank traffic runs. The strip between the column
# and the notch holds the hold buffers on the macro pins and leaves a way
# down for the upper lookup 0 pins.
set predictors [insts_of fakeregfile_64x64]
if {[llength $predictors] != 2} {
  error "expected 2 predictor macros, found [llength $predictors]"
}
set notch_reserve 12.0

set predictor_master [[lindex $predictors 0] getMaster]
set predictor_width [expr {[$predictor_master getWidth] / double($dbu)}]
set predictor_x [expr {$core_notch_x - $notch_reserve - $predictor_width}]
set predictor_bottom [expr {$upper_bottom + $macro_halo}]
foreach inst $predictors {
  place_at $inst $predictor_x [expr {$predictor_bottom + $snap_margin}] MY
  set predictor_bottom [expr {[lindex [box_of $inst] 3] + 2 * $macro_halo}]
}
if {$predictor_x - $macro_halo < $upper_right + $macro_halo || $predictor_bottom - $macro_halo > $core_top} {
  error "predictor column does not fit beside u_bank0"
}
lassign [box_of [lindex $predictors 0]] - predictor_low predictor_right -
utl::info FLW 15 [format "Predictor column from %.2f um up, pins at x %.2f um, %.1f um from the inner corner." \
  $predictor_low $predictor_right [expr {abs($notch_x - $predictor_right) + abs($predictor_low - $notch_y)}]]

# PINS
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

# Track origin and pitch of each pin layer, as in the platform's tracks.
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.192
set placed_pins {}

# Spreads the pins evenly from one end of a stretch of edge to the other,
# taking the layers in turn. The edge is the die's left or bottom side, or
# the notch's left or bottom side, whose pins reach back into the die.
proc place_group {names side from to layers} {
  global pin_tracks pin_widths pin_depth notch_x notch_y placed_pins
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset pitch
    if {$step * [llength $layers] < $pitch} {
      error "$side pins from $from to $to are closer than the $layer pitch"
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [dict get $pin_widths $layer]
    switch $side {
      left {
        place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $along] \
          -pin_size [list $pin_depth $width] -force_to_die_boundary
      }
      bottom {
        place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_depth / 2}]] \
          -pin_size [list $width $pin_depth] -force_to_die_boundary
      }
      notch_left {
        place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $pin_depth / 2}] $along] \
          -pin_size [list $pin_depth $width]
      }
      notch_bottom {
        place_pin -pin_name $name -layer $layer -location [list $along [expr {$notch_y - $pin_depth / 2}]] \
          -pin_size [list $width $pin_depth]
      }
    }
    lappend placed_pins $name
    incr index
  }
}

# Lookup port 0 on the lower 80% of the notch's left edge and port 1 on
# the left 70% of its bottom edge, so that both meet at the inner corner.
# Both rows start 6 um from the corner, since a global-route probe of run
# R15 left all of its overflow in the gcells where both rows began 1 um from
# it. With rows over half and 40% of the edges, run R17 placed port 0's
# output registers under the corner, and their wires turning up through it
# into the strip beside u_bank0 overflowed there.
set lookup_fields {req_valid req_ready req_data rsp_valid rsp_ready rsp_data}
set corner_gap 1.0
set lookup_gap 6.0
set lookup0 {}
set lookup1 {}
foreach field $lookup_fields {
  lappend lookup0 lkp0_$field
  lappend lookup1 lkp1_$field
}
place_group [ports_of $lookup0] notch_left \
  [expr {$notch_y + $lookup_gap}] [expr {$notch_y + 0.8 * ($box_height - $notch_y)}] {M4 M6}
place_group [ports_of $lookup1] notch_bottom \
  [expr {$notch_x + $lookup_gap}] [expr {$notch_x + 0.7 * ($box_width - $notch_x)}] {M5 M7}

# L2 pins on the bottom edge under u_bank2. They run up over the bank on M7.
lassign [box_of $bank(u_bank2)] l2_from - l2_to -
place_group [ports_of {
  l2_req_valid l2_req_ready l2_req_addr l2_req_id
  l2_ret_valid l2_ret_id l2_ret_data l2_ret_credit
}] bottom [expr {$l2_from + $corner_gap}] [expr {$l2_to - $corner_gap}] {M7}

# Register port, swap, clocks, resets and test on the left edge within the
# band, top to bottom. The test pins come last, nearest u_bank1's test pins
# and the channels that lead to u_bank2 and u_bank3.
set left_pins [ports_of {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata
  swap_valid swap_ready swap_id swap_gen
  hclk hresetn rt_clk rt_rst_n
  test_mode scan_en scan_in scan_out bist_done bist_fail
}]
place_group [lreverse $left_pins] left [expr {$row_top + $corner_gap}] [expr {$upper_bottom - $corner_gap}] {M4 M6}

set port_count [llength [$block getBTerms]]
if {[llength [lsort -unique $placed_pins]] != $port_count || [llength $placed_pins] != $port_count} {
  error "$port_count ports, [llength $placed_pins] pins placed"
}
