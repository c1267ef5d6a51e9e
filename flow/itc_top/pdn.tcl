# BUMPS
# Each rail has bumps on a 50 um grid, VSS offset by half a pitch in x and
# y from VDD. A bump site is kept where its 16 um pad lies inside the die and
# clear of the notch. The list is what sign-off's power sources will name.
set bump_pitch 50.0
set bump_pad 16.0
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The notch's inner corner is the outline's one vertex off the box edges.
set notch_x $die_width
set notch_y $die_height
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $x < $die_width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $die_height} {
    set notch_y $y
  }
}

proc inside_die {x y half} {
  global die_width die_height notch_x notch_y
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
    return 0
  }
  return [expr {$x + $half <= $notch_x || $y + $half <= $notch_y}]
}

set bump_sites {}
foreach {net first} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {[inside_die $x $y [expr {$bump_pad / 2}]]} {
        lappend bump_sites [list $net $x $y]
      }
    }
  }
}
set handle [open $out/2_bumps.txt w]
foreach site $bump_sites {
  puts $handle [join $site "\t"]
}
close $handle
utl::info FLW 20 "[llength $bump_sites] bump sites, written to $out/2_bumps.txt."

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 for the top's own cells and over
# the banks, and an M8/M9 mesh that spreads the bump current.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M7 pairs stand 5.4 um apart, half the M6 pitch, at 0.544 um. The drop
# over a bank is carried mostly by M7 from the M6 crossings to the nearest
# M8 strap: with M7 made ideal, the own drop estimate (scripts/ir_estimate.tcl)
# on R22's placed top fell from 24.4 to 8.8 mV on VDD. Widening the straps
# from 0.288 um took 4.5 mV off VDD and VSS. Each pair now blocks about 21
# M7 tracks instead of 13, which takes the notch's bottom-edge cut from
# 46% to about 54% of the router's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0

# M6 straps over the banks' data rows are widened, because those rows draw
# about 1.9 W/mm2 through the banks' M5 supply pins. The data row is the
# 84 um of 256x128 macros on the bank's 2.16 um margin, at the south edge
# of u_bank1 to u_bank3 and, mirrored, at the north edge of u_bank0.
set strap_pitch 10.8
set strap_offset 1.0
set data_row 86.16
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "itc_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$inst getOrient] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $bank_boxes] != 4} {
  error "expected 4 banks, found [llength $bank_boxes]"
}
set low_row_top 0.0
set high_row_bottom $die_height
foreach box $bank_boxes {
  lassign $box orient y_low y_high
  if {$orient eq "MX"} {
    set high_row_bottom [expr {min($high_row_bottom, $y_high - $data_row)}]
  } else {
    set low_row_top [expr {max($low_row_top, $y_low + $data_row)}]
  }
}

# Sign-off's drop check draws each bank's current at the bank's centre,
# which R22's grid left 5.4 um from the nearest M6 strap of either net, half
# a pitch, the worst place. One M6 pair now straddles each row's centre line:
# the own estimate on R22's placed top went from 57.4 to 36.7 mV on VDD. The
# upper row gets its own offset, since the rows' centres lie 21.7 pitches
# apart. Much of that gain is the alignment itself: with the M6 and M8 pairs
# of this grid moved half a pitch off the centre lines, the estimate reads
# 36.5 mV on VDD and 36.3 mV on VSS, and a bank drawing its current over its
# whole area sees that figure rather than the aligned one.
set centres {}
foreach box $bank_boxes {
  lappend centres [expr {([lindex $box 1] + [lindex $box 2]) / 2}]
}
set low_centre [tcl::mathfunc::min {*}$centres]
set high_centre [tcl::mathfunc::max {*}$centres]
set wide_strap 0.544
set pair_offset [expr {($wide_strap + 0.096) / 2}]

proc centred_offset {centre} {
  global core_bottom pair_offset strap_pitch
  set offset [expr {$centre - $pair_offset - $core_bottom}]
  return [expr {$offset - floor($offset / $strap_pitch) * $strap_pitch}]
}

set low_offset [centred_offset $low_centre]
set low_count [expr {int(ceil(($low_row_top - $core_bottom - $low_offset) / $strap_pitch))}]
set middle_offset [expr {$low_offset + $low_count * $strap_pitch}]
set high_offset [centred_offset $high_centre]
set high_offset [expr {$high_offset + floor(($high_row_bottom - $core_bottom - $high_offset) / $strap_pitch) * $strap_pitch}]
set middle_count [expr {int(floor(($high_offset - $middle_offset) / $strap_pitch))}]
add_pdn_stripe -grid core -layer M6 -width $wide_strap -spacing 0.096 -pitch $strap_pitch \
  -offset $low_offset -number_of_straps $low_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset $middle_offset -number_of_straps $middle_count
add_pdn_stripe -grid core -layer M6 -width $wide_strap -spacing 0.096 -pitch $strap_pitch \
  -offset $high_offset

# M9 straps stand a quarter bump pitch apart in pairs of one net. The first
# of each pair runs under a bump column of its net, the second a quarter
# pitch further on. Both run out to the die edge, so that the bumps next to
# it sit on strap along their whole pad, and their ends there become the
# VDD and VSS pins.
set mesh_width 1.6
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
set core_left [expr {[$core xMin] / double($dbu)}]
foreach shift [list 0.0 [expr {$bump_pitch / 4}]] {
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
    -offset [expr {$bump_pitch / 2 + $shift - $core_left}] -starts_with POWER -extend_to_boundary
}

# M8 carries no bump and runs in VDD and VSS pairs about a quarter bump
# pitch apart, on a pitch that divides the distance between the two bank
# rows, so that one pair straddles both rows' centre lines. With R22's M8,
# which followed the bump rows, a bank centre lay up to 12 um from the
# nearest M8 strap of a net. The own estimate with the M6 and M8 pairs on the
# centre lines read 24.4 mV on VDD and 22.1 mV on VSS, and with the wider
# M7 above, 20.1 and 17.4 mV (R22 grid: 57.4 and 49.3 mV).
set rows_apart [expr {$high_centre - $low_centre}]
set mesh_pitch [expr {$rows_apart / round($rows_apart / ($bump_pitch / 4))}]
set mesh_gap 2.0
set mesh_offset [expr {$low_centre - ($mesh_width + $mesh_gap) / 2 - $core_bottom}]
set mesh_offset [expr {$mesh_offset - floor($mesh_offset / $mesh_pitch) * $mesh_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER -extend_to_boundary
utl::info FLW 21 [format "M6 pairs centred on y %.2f and %.2f um, M8 pairs every %.3f um." $low_centre $high_centre $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays between these straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Each bank's supply pins are its M5 straps. The top's M6 straps cross them
# and drop vias onto them.
# The grid's halo below and above a bank is half the floorplan's. With the
# whole halo, the core's M5 straps were cut back past the first rail above
# the south banks, whose via would have stood 9 nm inside the halo, and that
# VSS rail (y = 126.36 um) was fed only from its ends, 574 um apart: the
# sign-off drop check read 385 mV at its middle in run R21.
set macro_halo 2.16
set rail_halo [expr {$macro_halo / 2}]
define_pdn_grid -name bank -voltage_domains CORE -macro -cells itc_bank \
  -halo [list $macro_halo $rail_halo $macro_halo $rail_halo]
add_pdn_connect -grid bank -layers {M5 M6}

# PREDICTOR MACROS
# The core's M5 straps run over the macros, whose obstructions end at M4,
# and drop onto their M4 supply pins.
define_pdn_grid -name predictor -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid predictor -layers {M4 M5}

# M8 AND M9 RESISTANCE
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values in kohm/um. No Liberty is
# read in this session, so the units are set here.
set_cmd_units -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
