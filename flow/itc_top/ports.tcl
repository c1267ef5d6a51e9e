# PORT BUFFERS
# Sign-off's electrical check wants a buffer at each port that switches.
# Repair puts buffers on most port nets of its own accord, but not on the
# scan bits that pass straight between the top's pins and the banks, nor on
# inputs that only feed logic held by case analysis in func (test_mode) or
# that meet their limits unbuffered. This runs on the stitched scan netlist
# ahead of electrical repair, so that repair sizes the new buffers and
# builds the test_mode tree from its buffer:
# - every input with loads, other than the clocks and scan_en (buffered
#   at global placement), whose loads are not one buffer already;
# - every output not driven by a buffer or an inverter, which today means
#   the banks' scan_out pins.
# Each buffer stands on its load's or its driver's place, and detailed
# placement legalizes it there; one on a bank pin moves out past the halo.
# The net between port and buffer is kept from repair, which would otherwise
# be free to remove the buffer again; repair works on the buffer's other
# side. (Kept on the buffer instance instead, hold repair stopped on the
# scan_in ports with RSZ-3009, having no load it could buffer.)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_exempt {rt_clk hclk scan_en}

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
    # centroid of the loads
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master input_port_buffer_$input_buffers]
    set buffered_net [odb::dbNet_create $block input_port_net_$input_buffers]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    port_buffer_place $buffer [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $port_net setDoNotTouch 1
    incr input_buffers
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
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
