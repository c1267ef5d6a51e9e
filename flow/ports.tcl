# PORT BUFFERS
# Sign-off's electrical check wants a buffer at each port that switches.
# Repair puts buffers on most port nets of its own accord, but not on the
# scan bits that pass straight between the top's pins and the banks, nor on
# inputs that only feed logic held by case analysis in func (test_mode) or
# that meet their limits unbuffered. This runs on the stitched scan netlist
# ahead of electrical repair, so that repair sizes the new buffers and
# builds the test_mode tree from its buffer:
# - every input with loads, other than the level's clocks and scan_en
#   (buffered at global placement), whose loads are not one buffer already;
# - where the level asks for it, every output not driven by a buffer or an
#   inverter, which at the top today means the banks' scan_out pins.
# The level's script sets three variables and sources this one:
# - port_exempt, the ports left alone;
# - port_outputs, 1 to buffer outputs as above;
# - port_input_place, where an input's buffer stands: "load", the centroid of
#   its loads, or "pin", beside the port's pin, so that the long net lies on
#   the buffer's side, where repair reaches it.
# An output's buffer stands on its driver's place. Detailed placement
# legalizes each buffer; one on a bank pin moves out past the halo.
# The net between port and buffer is kept from repair, which would otherwise
# be free to remove the buffer again; repair works on the buffer's other
# side. (Kept on the buffer instance instead, hold repair stopped on the
# scan_in ports with RSZ-3009, having no load it could buffer.)
foreach variable {port_exempt port_outputs port_input_place} {
  if {![info exists $variable]} {
    error "the level's port script sets no $variable"
  }
}
if {$port_input_place ni {load pin}} {
  error "port_input_place is $port_input_place, not load or pin"
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc port_buffer_place {buffer x y} {
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer_like {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

set input_buffers 0
set output_buffers 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $port_exempt} {
    continue
  }
  if {[llength [$port_net getBTerms]] != 1} {
    error "port net [$port_net getName] joins [llength [$port_net getBTerms]] ports"
  }
  set iterms [$port_net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    if {$port_input_place eq "pin"} {
      set pin_box [$bterm getBBox]
      set place_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set place_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      # centroid of the loads
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set place_x [expr {$sum_x / [llength $iterms]}]
      set place_y [expr {$sum_y / [llength $iterms]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master input_port_buffer_$input_buffers]
    set buffered_net [odb::dbNet_create $block input_port_net_$input_buffers]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    port_buffer_place $buffer $place_x $place_y
    $port_net setDoNotTouch 1
    incr input_buffers
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {!$port_outputs} {
      continue
    }
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "output $name has no driver"
    }
    if {[is_buffer_like $driver]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master output_port_buffer_$output_buffers]
    set inner_net [odb::dbNet_create $block output_port_net_$output_buffers]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
    lassign [iterm_center $driver] x y
    port_buffer_place $buffer $x $y
    $port_net setDoNotTouch 1
    incr output_buffers
  } else {
    error "port $name is neither an input nor an output"
  }
}
utl::info FLW 39 "$input_buffers inputs and $output_buffers outputs buffered at their ports."
