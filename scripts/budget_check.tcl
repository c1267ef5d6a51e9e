# Run by openroad with SIDE (bank or flat), MODE, CORNER, BANK_DIR,
# PLATFORM_DIR, SDC_DIR and FIGURES set. The bank side also needs BANK_SDC
# and SDC_OUT, the flat side TOP_DIR and BANK_FIGURES.

set side $::env(SIDE)
set figures $::env(FIGURES)
set instances {u_bank0 u_bank1 u_bank2 u_bank3}

# Arrivals and requireds of the paths launched by rt_clk at one leaf pin and
# one transition, in ps. Any other launching clock is returned apart, so
# that the report can name it.
proc pin_times {pin_name rf min_max} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set arrivals {}
  set requireds {}
  set others {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rf $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set clock [lindex [$path tag] 3]
      if {$clock ne "rt_clk"} {
        lappend others $clock
        continue
      }
      # An unconstrained path has a required time of about 1e30 s.
      lappend arrivals [expr {[$path arrival] * 1e12}]
      set required [$path required]
      if {abs($required) < 1e-6} {
        lappend requireds [expr {$required * 1e12}]
      }
    }
    $iterator finish
  }
  return [list $arrivals $requireds [lsort -unique $others]]
}

proc extreme {values min_max} {
  if {[llength $values] == 0} {
    return none
  }
  set sorted [lsort -real $values]
  set value [expr {$min_max eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}]
  return [format %.2f $value]
}

# One line per leaf pin and transition: latest and earliest arrival for an
# input, least setup and greatest hold required time for an output.
proc write_pin {handle instance kind port leaf} {
  set pin_name [expr {$instance eq "bank" ? $leaf : "$instance/$leaf"}]
  foreach rf {rise fall} {
    lassign [pin_times $pin_name $rf max] max_arrivals max_requireds max_others
    lassign [pin_times $pin_name $rf min] min_arrivals min_requireds min_others
    if {$kind eq "IN"} {
      set late [extreme $max_arrivals max]
      set early [extreme $min_arrivals min]
    } else {
      set late [extreme $max_requireds min]
      set early [extreme $min_requireds max]
    }
    set others [lsort -unique [concat $max_others $min_others]]
    puts $handle [list $instance $kind $port $leaf $rf $late $early $others]
  }
}

# The clock at a reference pin, rising edge: late for max checks and early
# for min checks, as the timer uses it for a port delay.
proc reference_times {pin_name} {
  set times {}
  foreach min_max {max min} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no reference pin $pin_name"
    }
    set arrival none
    foreach vertex [$pin vertices] {
      set iterator [$vertex path_iterator rise $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {[lindex [$path tag] 3] eq "rt_clk"} {
          set arrival [format %.2f [expr {[$path arrival] * 1e12}]]
        }
      }
      $iterator finish
    }
    if {$arrival eq "none"} {
      error "no rt_clk arrival at $pin_name"
    }
    lappend times $arrival
  }
  return $times
}

if {$side eq "bank"} {
  # BANK ALONE
  # The bank's final database with its own SDC of this mode, as its
  # sign-off times it. write_sdc gives every port delay as the timer holds
  # it, one line a port, with the reference pin that at_mean_arrival chose.
  set platform $::env(PLATFORM_DIR)
  source $platform/liberty_suppressions.tcl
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
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(BANK_DIR)/6_final.odb
  read_spef $::env(BANK_DIR)/6_final.spef

  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $::env(BANK_SDC)
  set log [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} {
    error "$::env(BANK_SDC): $line"
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_OUT)

  set handle [open $::env(SDC_OUT)]
  set written [read $handle]
  close $handle
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $written]]

  sta::find_timing
  sta::find_requireds
  set handle [open $figures.new w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    puts $handle [concat [list bank REF $pin_name] [reference_times $pin_name]]
  }

  # Each port's leaf pins inside the bank: the loads of an input, the driver
  # of an output. An output net that also feeds the bank's own logic has a
  # required time that the top does not set, so it is refused.
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {$net eq ""} {
      puts $handle [list bank NONE $port_name "no net"]
      continue
    }
    set direction [get_property $port direction]
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_direction [get_property $pin direction]
      if {$direction eq "input" && $pin_direction eq "input"} {
        lappend leaves [get_full_name $pin]
      } elseif {$direction eq "output" && $pin_direction eq "output"} {
        lappend leaves [get_full_name $pin]
      } elseif {$direction eq "output" && $pin_direction eq "input"} {
        error "output $port_name also feeds [get_full_name $pin] inside the bank"
      }
    }
    if {[llength $leaves] == 0} {
      puts $handle [list bank NONE $port_name "no leaf pin"]
      continue
    }
    set kind [expr {$direction eq "input" ? "IN" : "OUT"}]
    foreach leaf $leaves {
      write_pin $handle bank $kind $port_name $leaf
    }
  }
  close $handle
  file rename -force $figures.new $figures
} else {
  # FLAT
  # The same leaf pins and reference pins in each of the four instances.
  source [file join [file dirname [info script]] flat_link.tcl]
  source [file join [file dirname [info script]] flat_constraints.tcl]

  set handle [open $::env(BANK_FIGURES)]
  set bank_lines [split [string trim [read $handle]] "\n"]
  close $handle

  # Leaf pins on the top's side of a bank pin: its loads for an output, its
  # drivers for an input. A pin that the top leaves open has no path, and
  # the report says so.
  proc outside_pins {instance port} {
    set pin [sta::find_pin $instance/$port]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $instance/$port"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      return 0
    }
    set count 0
    set wanted [expr {[get_property $pin direction] eq "input" ? "driver" : "load"}]
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[string match $instance/* [get_full_name $other]]} {
        continue
      }
      if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_$wanted])} {
        incr count
      }
    }
    $iterator finish
    return $count
  }

  sta::find_timing
  sta::find_requireds
  set handle [open $figures.new w]
  foreach instance $instances {
    set done {}
    foreach line $bank_lines {
      lassign $line - kind port
      if {$kind in {IN OUT} && ![dict exists $done $port]} {
        dict set done $port 1
        puts $handle [list $instance LINK $port [outside_pins $instance $port]]
      }
    }
    set done {}
    foreach line $bank_lines {
      lassign $line - kind port leaf
      if {$kind eq "REF"} {
        puts $handle [concat [list $instance REF $port] [reference_times $instance/$port]]
      } elseif {$kind in {IN OUT} && ![dict exists $done $leaf]} {
        dict set done $leaf 1
        write_pin $handle $instance $kind $port $leaf
      }
    }
  }
  close $handle
  file rename -force $figures.new $figures
}
