source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries slow
read_verilog $out/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS
# Synthesis leaves one tie cell of each kind. One per load keeps the nets short.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_port [get_lib_pins */$cell/$pin]
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]]} {
    repair_tie_fanout -separation 0 $lib_port
  }
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# SI is tied low until the chains are stitched. Stitching replaces that net,
# so repair leaves it alone.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_tie_net [odb::dbNet_create $block scan_si_low]
[$scan_tie findITerm L] connect $scan_tie_net

set scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr scan_count
}
$scan_tie_net setDoNotTouch 1
utl::info FLW 1 "Swapped $scan_count flops to scan flops."

# CORE SIZE
# The die is sized from the scan netlist, so that cells and macros fill
# exactly the target share of the core. A level without a target draws its
# own outline in its floorplan script.
set margin 2.16
set row_pair 0.54
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$::env(CORE_UTILIZATION) ne ""} {
  set target_utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect 1.5
  set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

  # Die height h solves (aspect * h - 2 margin) (h - 2 margin) = core area.
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set core_height [expr {round(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]

  # The die area goal binds before the utilization: the core loses a row
  # pair at a time until the die is within it, and utilization rises a little
  # above the target.
  if {$::env(DIE_AREA_LIMIT) ne ""} {
    while {$die_width * $die_height > $::env(DIE_AREA_LIMIT)} {
      set core_height [expr {$core_height - $row_pair}]
      set die_height [expr {$core_height + 2 * $margin}]
      set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
      set die_width [expr {$core_width + 2 * $margin}]
    }
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl

  utl::info FLW 2 [format "Die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%." \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# MACROS AND PINS
source $flow_dir/$level/floorplan.tcl

# PINS ON TRACKS
source $flow_dir/pin_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# TAPS
# The rows are cut around each macro with its halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $out/2_floorplan.odb
