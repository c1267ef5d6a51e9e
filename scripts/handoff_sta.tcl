set platform $::env(PLATFORM_DIR)
set check $::env(CHECK)
set view $::env(VIEW)

# LIBRARIES
# The kit's timing groups from output ports (STA-1212) are known and
# harmless. Every other warning in this log fails the check.
suppress_msg 1212
set tag [dict get {slow SS fast FF typ TT} $::env(CORNER)]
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
foreach library $::env(BLOCK_LIBS) {
  puts "HANDOFF read $library"
  read_liberty $library
}

# NETLIST
puts "HANDOFF read $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
puts "HANDOFF instances [llength [get_cells *]]"

proc report_paths {} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "HANDOFF paths [llength $ends]"
  if {[llength $ends]} {
    puts [format "HANDOFF worst_setup %.1f" $worst]
  }
  report_checks -path_delay max -digits 1
}

switch $check {
  lib {
    # The bank stands alone in a wrapper that carries its ports out, with
    # zero budgets outside, so every arc of the view starts or ends a path.
    # The view's supply pins have no port in the netlist.
    set bank [get_cells u_bank]
    puts "HANDOFF lib_cell [get_full_name [get_lib_cells -of_objects $bank]]"
    foreach pin [get_pins u_bank/*] {
      set name [get_property $pin lib_pin_name]
      if {![llength [get_ports -quiet $name]]} {
        puts "HANDOFF extra_pin $name"
      }
    }
    puts "HANDOFF pins [llength [get_pins u_bank/*]]"
    create_clock -name rt_clk -period 1000 [get_ports rt_clk]
    set_input_delay 0 -clock rt_clk [all_inputs -no_clocks]
    set_output_delay 0 -clock rt_clk [all_outputs]
    report_paths
    report_checks -path_delay min -digits 1
  }
  spef {
    puts "HANDOFF read $view"
    read_spef $view
    puts "HANDOFF nets [llength [get_nets -hierarchical *]]"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    puts -nonewline $report

    # A driver without parasitics passes only when its net has no load.
    set listing 0
    foreach line [split $report "\n"] {
      if {[regexp {^Found [0-9]+ (unannotated|partially)} $line -> kind]} {
        set listing [expr {$kind eq "unannotated"}]
      } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
          set nets [get_nets -quiet -of_objects $driver]
        } else {
          set driver [get_ports -quiet $name]
          set nets [get_nets -quiet $name]
        }
        set loads 0
        foreach net $nets {
          foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
              incr loads
            }
          }
          foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
              incr loads
            }
          }
        }
        puts "HANDOFF unannotated $name [llength $driver] $loads"
      }
    }
  }
  sdc {
    read_spef $::env(SPEF)
    puts "HANDOFF read $view"
    read_sdc $view
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    puts "HANDOFF clocks [lsort $clocks]"
    report_paths

    # As the final stage counts them: the worst slack of any group and the
    # sum over failing endpoints.
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend slacks [format %.1f $worst] [format %.1f $total]
    }
    puts "HANDOFF slacks $slacks"
  }
  default {
    error "unknown check $check"
  }
}
puts "HANDOFF done"
