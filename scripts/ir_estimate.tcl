# OWN DROP ESTIMATE FOR GRID VARIANTS
# A quick static drop estimate, for choosing between grids before a run; it
# is not sign-off's drop check, whose figures alone count. It reads a placed
# top, can replace its grid by another grid script, and solves one net:
# - power: 64 mW for each bank, 1.5 mW for each predictor macro, and 48 mW
#   shared out over the top's cells by area (an even density, no activity);
# - feed points: 1.6 um squares every 2 um along the M9 strap under each
#   bump site of build/itc_top/2_bumps.txt, where the net's M9 lies;
# - sheet and via resistances of the extraction rules (ohm a square, ohm a
#   cut); IR_OVERRIDE replaces some, to find which layers carry the drop.
# Usage:
#   IR_DB=build/itc_top/3_place.odb IR_NET=VDD IR_OUT=dir [IR_PDN=grid.tcl] \
#   [IR_OVERRIDE="M5 0.001 V5 0.001"] openroad -exit -no_init scripts/ir_estimate.tcl
# The grid script sees $block and $out as flow/itc_top/pdn.tcl does.
foreach name {IR_DB IR_NET IR_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
file mkdir $out
set sites [file join [file dirname $::env(IR_DB)] 2_bumps.txt]
if {![file exists $sites]} {
  error "no bump sites at $sites"
}

if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(IR_PDN)
  pdngen
}

foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
if {[info exists ::env(IR_OVERRIDE)]} {
  foreach {layer ohms} $::env(IR_OVERRIDE) {
    [$tech findLayer $layer] setResistance $ohms
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER
proc is_cell {master} {
  return [expr {![$master isBlock] && ![string match *FILL* [$master getName]] && ![string match *TAP* [$master getName]]}]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_cell $master]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$area == 0} {
  error "no placed cells"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    itc_bank { set watts 0.064 }
    fakeregfile_64x64 { set watts 0.0015 }
    default {
      set watts [expr {[is_cell $master] ? 0.048 * [$master getWidth] * [$master getHeight] / $area : 0.0}]
    }
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# FEED POINTS
set net [$block findNet $::env(IR_NET)]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_estimate_source]
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set points 0
set handle [open $sites]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line net_name x y
  if {$net_name ne $::env(IR_NET)} {
    continue
  }
  set cx [expr {round($x * $dbu)}]
  for {set dy -8} {$dy <= 8} {incr dy 2} {
    set cy [expr {round(($y + $dy) * $dbu)}]
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$x0 <= $cx && $x1 >= $cx && $y0 <= $cy - 800 && $y1 >= $cy + 800} {
        odb::dbBox_create $pin $m9 [expr {$cx - 800}] [expr {$cy - 800}] [expr {$cx + 800}] [expr {$cy + 800}]
        incr points
        break
      }
    }
  }
}
close $handle
if {!$points} {
  error "no feed point lies on an M9 strap of $::env(IR_NET)"
}
$pin setPlacementStatus FIRM
utl::info FLW 50 "$points feed points on $::env(IR_NET)."
analyze_power_grid -net $::env(IR_NET) -voltage_file $out/$::env(IR_NET).voltage.csv
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "itc_bank"} {
    lappend banks [$inst getName]
  }
}
utl::info FLW 51 "Banks: [join [lsort $banks] {, }]; their voltages are in $out/$::env(IR_NET).voltage.csv."
