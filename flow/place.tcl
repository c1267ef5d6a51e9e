source [file join [file dirname [info script]] common.tcl]

set step $::env(PLACE_STEP)
set mode $::env(MODE)

# The platform's list, scan flops, clock gates and DFFHQx4, which has no
# scan twin. SLVT stays open to repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

switch $step {
  global {
    read_db $out/2_pdn.odb
    read_libraries slow
    read_constraints $mode
    set_parasitics
    set_dont_use $dont_use
    check_constrained $out/3_1_check_setup.txt

    # Cells that the level fixes ahead of the placer, and its own placer
    # options
    set placement_options {}
    set level_script $flow_dir/$level/place.tcl
    if {[file exists $level_script]} {
      source $level_script
    }

    # SCAN ENABLE PORT
    # Detailed placement repairs slew and capacitance before it reads the
    # constraints, when an input port without a driving cell counts as ideal,
    # and every later repair sees scan_en held constant by case analysis. A
    # buffer at the port gives that first repair a driver to build the tree
    # from. insert_buffer is given a buffer name, without which it crashes, and
    # adds a number to both names, so they are set again.
    insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer -net_name scan_en_tree
    set scan_enable_loads [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]
    if {[llength $scan_enable_loads] != 1} {
      error "scan_en drives [llength $scan_enable_loads] pins after its port buffer, not 1"
    }
    set scan_enable_buffer [[lindex $scan_enable_loads 0] getInst]
    $scan_enable_buffer rename scan_en_port_buffer
    set scan_enable_tree [[$scan_enable_buffer findITerm Y] getNet]
    $scan_enable_tree rename scan_en_tree
    utl::info FLW 38 "scan_en drives [llength [$scan_enable_tree getITerms]] pins through scan_en_port_buffer."

    global_placement -timing_driven -density 0.60 {*}$placement_options
    if {[llength [info procs level_after_global_placement]]} {
      level_after_global_placement
    }
    estimate_parasitics -placement
    report_design_area
    write_db $out/3_1_global.odb
  }

  detail {
    read_db $out/3_2_scan.odb
    read_libraries slow
    set_parasitics
    set_dont_use $dont_use

    # The level's port buffers, ahead of electrical repair
    set port_script $flow_dir/$level/ports.tcl
    if {[file exists $port_script]} {
      source $port_script
    }

    # Electrical repair runs before the constraints are read. Under func's
    # case analysis the BIST broadcast nets are constant, so repair would
    # leave them unbuffered for bist mode.
    repair_design -verbose
    read_constraints $mode
    # Sizing in timing repair can leave a long net's new driver over its slew
    # limit, so the electrical repair and the timing repair run once more.
    if {$::env(TIMING_REPAIR)} {
      estimate_parasitics -placement
      repair_timing -setup -verbose
      repair_design -verbose
      repair_timing -setup -verbose
    }
    join_channel_groups
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
    estimate_parasitics -placement
    report_design_area
    check_constrained $out/3_place_check_setup.txt

    # SLVT SHARE
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    utl::info FLW 5 [format "%d cells, %d SLVT (%.1f%%)." $cells $slvt [expr {100.0 * $slvt / $cells}]]

    write_db $out/3_place.odb
    write_def $out/3_place.def
  }

  constraints {
    read_db $out/3_1_global.odb
    read_libraries slow
    read_constraints $mode

    # OpenSTA passes no edge through a clock gate whose SE is held at 1, so
    # the gated registers read as unclocked in shift. Sign-off times them.
    # Shift is held to its names here, and its check_setup is only written.
    if {$mode eq "shift"} {
      check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/3_1_check_setup_$mode.txt
      utl::info FLW 4 "Shift constraints read clean, check_setup written to $out/3_1_check_setup_$mode.txt."
    } else {
      check_constrained $out/3_1_check_setup_$mode.txt
    }
  }

  report {
    read_db $out/3_place.odb
    read_libraries slow
    read_constraints $mode
    set_parasitics
    estimate_parasitics -placement

    set report $out/3_place_timing_$mode.txt
    report_worst_slack -max -digits 1 > $report
    report_tns -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $report
  }
}
