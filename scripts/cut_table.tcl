read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set source $::env(CUT_SOURCE)
if {$source ni {guides pins}} {
  error "CUT_SOURCE must be guides or pins, not $source"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc routing_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "unknown routing layer $name"
  }
  return $layer
}

# A range such as M2-M7, or one layer.
proc layer_range {text} {
  set names [split $text -]
  if {[llength $names] > 2} {
    error "bad layer range $text"
  }
  set low [[routing_layer [lindex $names 0]] getRoutingLevel]
  set high [[routing_layer [lindex $names end]] getRoutingLevel]
  set layers {}
  for {set level $low} {$level <= $high} {incr level} {
    lappend layers [[ord::get_db_tech] findRoutingLayer $level]
  }
  if {![llength $layers]} {
    error "empty layer range $text"
  }
  return $layers
}

# COORDINATES
# Cut coordinates are expressions in um that may name an edge of an
# instance or of the die, or the notch's inner corner.
proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst getBBox]
}
proc left {name} { um [[inst_box $name] xMin] }
proc right {name} { um [[inst_box $name] xMax] }
proc bottom {name} { um [[inst_box $name] yMin] }
proc top {name} { um [[inst_box $name] yMax] }
proc center_x {name} { expr {([left $name] + [right $name]) / 2} }
proc center_y {name} { expr {([bottom $name] + [top $name]) / 2} }
proc die_right {} { um [[[ord::get_db_block] getDieArea] xMax] }
proc die_top {} { um [[[ord::get_db_block] getDieArea] yMax] }

# The outline comes as a vector object, not a list.
proc die_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set found {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend found [list [$point x] [$point y]]
  }
  return $found
}

# The notch corner is the one die outline vertex that is neither on the
# bounding box's edges.
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inner {}
  foreach point [die_points] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend inner [list $x $y]
    }
  }
  if {[llength $inner] != 1} {
    error "the die outline has [llength $inner] inner corners, not one"
  }
  return [lindex $inner 0]
}
proc notch_x {} { um [lindex [notch_corner] 0] }
proc notch_y {} { um [lindex [notch_corner] 1] }

# Point in the die outline, edges included.
proc inside_die {x y} {
  set points [die_points]
  set count [llength $points]
  set inside 0
  for {set index 0} {$index < $count} {incr index} {
    set a [lindex $points $index]
    set b [lindex $points [expr {($index + 1) % $count}]]
    lassign [concat $a $b] ax ay bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
      return 1
    }
    if {($ay > $y) != ($by > $y) && $x < $ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# CUT FILE
# The file is read as a script in a safe interpreter that knows only the
# cut file's own commands and the coordinate helpers above.
set routing_layers {}
set adjustments [dict create]
set groups [dict create]
set cuts {}

proc cut_layers {text} {
  global routing_layers
  set routing_layers [layer_range $text]
}

proc cut_adjust {text share} {
  global adjustments
  if {![string is double -strict $share] || $share < 0 || $share >= 1} {
    error "adjustment $share is not a share below 1"
  }
  foreach layer [layer_range $text] {
    dict set adjustments [$layer getName] $share
  }
}

proc cut_group {name text} {
  global groups
  dict set groups $name [lmap layer [layer_range $text] {$layer getName}]
}

proc cut_line {name args} {
  global cuts dbu reader
  if {[llength $args] != 4} {
    error "cut $name takes two end points"
  }
  set ends {}
  foreach term $args {
    set value [$reader eval [list expr $term]]
    if {![string is double -strict $value]} {
      error "cut $name: $term is not a coordinate"
    }
    lappend ends [expr {round($value * $dbu)}]
  }
  lassign $ends x0 y0 x1 y1
  if {$x0 != $x1 && $y0 != $y1} {
    error "cut $name is neither horizontal nor vertical"
  }
  if {$x0 == $x1 && $y0 == $y1} {
    error "cut $name has no length"
  }
  foreach share {0.0 0.25 0.5 0.75 1.0} {
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
    if {![inside_die $x $y]} {
      error [format "cut %s leaves the die at (%.3f, %.3f)" $name [um $x] [um $y]]
    }
  }
  foreach cut $cuts {
    if {[lindex $cut 0] eq $name} {
      error "cut $name is given twice"
    }
  }
  lappend cuts [list $name $x0 $y0 $x1 $y1]
}

set reader [interp create -safe]
foreach {command target} {layers cut_layers adjust cut_adjust group cut_group cut cut_line} {
  $reader alias $command $target
}
foreach helper {left right bottom top center_x center_y die_right die_top notch_x notch_y} {
  $reader alias $helper $helper
}
# Each command runs on its own, so that an error names its first line.
set handle [open $::env(CUT_FILE)]
set command ""
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[catch {$reader eval $command} message]} {
    error "$::env(CUT_FILE):$first_line: $message"
  }
  set command ""
}
close $handle
if {[string trim $command] ne ""} {
  error "$::env(CUT_FILE):$first_line: unfinished command"
}
interp delete $reader
if {![llength $routing_layers] || ![llength $cuts]} {
  error "$::env(CUT_FILE) gives no layers or no cuts"
}

# ADJUSTMENTS
# The cut file states the flow's global routing adjustments, because a
# placed database has none yet. A routed database carries the ones that its
# router used, and those must agree.
foreach layer $routing_layers {
  set name [$layer getName]
  if {![dict exists $adjustments $name]} {
    dict set adjustments $name 0.0
  }
  set stored [$layer getLayerAdjustment]
  if {$stored != 0 && abs($stored - [dict get $adjustments $name]) > 1e-4} {
    error [format "%s: the database has a %.2f adjustment, the cut file %.2f" $name $stored [dict get $adjustments $name]]
  }
}

# GCELL GRID
# With a router grid in the database every cut moves to the nearest gcell
# edge, so that its crossings are the router's own edges.
set grid [$block getGCellGrid]
set grid_x {}
set grid_y {}
set snap_x {}
set snap_y {}
if {$grid ne "NULL"} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set snap_x [concat $grid_x [$die xMax]]
  set snap_y [concat $grid_y [$die yMax]]
}

proc nearest {value lines} {
  set best $value
  set distance ""
  foreach line $lines {
    set gap [expr {abs($line - $value)}]
    if {$distance eq "" || $gap < $distance} {
      set best $line
      set distance $gap
    }
  }
  return $best
}

if {$source eq "guides" && ![llength $grid_x]} {
  error "$::env(CUT_DB) has no gcell grid, so no global routing to count"
}

set snapped {}
foreach cut $cuts {
  lassign $cut name x0 y0 x1 y1
  if {[llength $grid_x]} {
    foreach var {x0 x1} {
      set $var [nearest [set $var] $snap_x]
    }
    foreach var {y0 y1} {
      set $var [nearest [set $var] $snap_y]
    }
  }
  if {$x0 > $x1} {
    lassign [list $x1 $x0] x0 x1
  }
  if {$y0 > $y1} {
    lassign [list $y1 $y0] y0 y1
  }
  # A vertical cut is crossed by the horizontal layers.
  set vertical [expr {$x0 == $x1}]
  set direction [expr {$vertical ? "HORIZONTAL" : "VERTICAL"}]
  set crossing {}
  foreach layer $routing_layers {
    if {[$layer getDirection] eq $direction} {
      lappend crossing $layer
    }
  }
  lappend snapped [list $name $vertical $x0 $y0 $x1 $y1 $crossing]
}
set cuts $snapped

# TRACKS
# A track is taken when a minimum wire on it would come closer than the
# layer's spacing to a shape that the cut passes through.
proc tracks_along {layer vertical low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "[$layer getName] has no track grid"
  }
  set positions [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  foreach position $positions {
    if {$position >= $low && $position < $high} {
      lappend found $position
    }
  }
  return $found
}

proc taken_tracks {layer tracks low high} {
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set taken {}
  foreach track $tracks {
    if {$track > $low - $reach && $track < $high + $reach} {
      lappend taken $track
    }
  }
  return $taken
}

# The shape's extent along the cut when the cut passes through it.
proc along_cut {cut xl yl xh yh} {
  lassign $cut - vertical x0 y0 x1 y1
  if {$vertical} {
    if {$xl < $x0 && $xh > $x0 && $yl < $y1 && $yh > $y0} {
      return [list $yl $yh]
    }
  } elseif {$yl < $y0 && $yh > $y0 && $xl < $x1 && $xh > $x0} {
    return [list $xl $xh]
  }
  return {}
}

set layer_names [lmap layer $routing_layers {$layer getName}]
set index 0
foreach cut $cuts {
  lassign $cut name vertical x0 y0 x1 y1 crossing
  foreach layer $crossing {
    set key "$index [$layer getName]"
    if {$vertical} {
      dict set tracks $key [tracks_along $layer 1 $y0 $y1]
    } else {
      dict set tracks $key [tracks_along $layer 0 $x0 $x1]
    }
    dict set straps $key {}
    dict set blocked $key {}
  }
  incr index
}

proc take {kind cut_index layer low high} {
  upvar #0 $kind taken tracks tracks
  set key "$cut_index [$layer getName]"
  if {![dict exists $tracks $key]} {
    return
  }
  dict set taken $key [concat [dict get $taken $key] \
    [taken_tracks $layer [dict get $tracks $key] $low $high]]
}

# Supply straps and rails
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $layer_names} {
        continue
      }
      set index 0
      foreach cut $cuts {
        set extent [along_cut $cut [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {[llength $extent]} {
          take straps $index $layer {*}$extent
        }
        incr index
      }
    }
  }
}

# Macro obstructions and pins, and the block's own obstructions
proc obstruct {layer xl yl xh yh} {
  global cuts layer_names
  if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
    return
  }
  set index 0
  foreach cut $cuts {
    set extent [along_cut $cut $xl $yl $xh $yh]
    if {[llength $extent]} {
      take blocked $index $layer {*}$extent
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] is placed $orient"
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set xl [$shape xMin]
    set xh [$shape xMax]
    set yl [$shape yMin]
    set yh [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
    }
    obstruct [$shape getTechLayer] [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  obstruct [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# WIRES
# From the guides, a wire crosses a cut where a guide on a crossing layer
# spans it. Each guide is one gcell wide, so it is one edge of the router.
# From the placed database, a net crosses where its pins' bounding box
# straddles the cut.
set index 0
foreach cut $cuts {
  foreach layer [lindex $cut 6] {
    dict set wires "$index [$layer getName]" {}
  }
  dict set nets $index {}
  incr index
}

if {$source eq "guides"} {
  set guide_count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guide_count
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set index 0
      foreach cut $cuts {
        if {[llength [along_cut $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            && [dict exists $wires "$index $layer"]} {
          dict lappend wires "$index $layer" [list [$net getName] [$box xMin] [$box yMin]]
          dict lappend nets $index [$net getName]
        }
        incr index
      }
    }
  }
  if {!$guide_count} {
    error "$::env(CUT_DB) has no global routing guides"
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set xl ""
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} {
        continue
      }
      set box [$iterm getBBox]
      if {$xl eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      } else {
        set xl [expr {min($xl, [$box xMin])}]
        set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]
        set yh [expr {max($yh, [$box yMax])}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {$xl eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      } else {
        set xl [expr {min($xl, [$box xMin])}]
        set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]
        set yh [expr {max($yh, [$box yMax])}]
      }
    }
    if {$xl eq ""} {
      continue
    }
    set index 0
    foreach cut $cuts {
      if {[llength [along_cut $cut $xl $yl $xh $yh]]} {
        dict lappend nets $index [$net getName]
      }
      incr index
    }
  }
}

# ROUTER CHECK
# The grid that the router left holds per gcell edge its capacity before
# any reduction, and its usage with the reductions added. Less the guides'
# own wires, that usage gives what the router took off the edge.
proc row_of {value lines} {
  set row [lsearch -exact -integer $lines $value]
  if {$row < 0} {
    error "guide edge $value is off the gcell grid"
  }
  return $row
}

proc router_edges {cut layer} {
  global grid grid_x grid_y
  lassign $cut - vertical x0 y0 x1 y1
  set edges {}
  if {$vertical} {
    set column [expr {[row_of $x0 $grid_x] - 1}]
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
      set line [lindex $grid_y $row]
      if {$line >= $y0 && $line < $y1} {
        lappend edges [list $column $row]
      }
    }
  } else {
    set row [expr {[row_of $y0 $grid_y] - 1}]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set line [lindex $grid_x $column]
      if {$line >= $x0 && $line < $x1} {
        lappend edges [list $column $row]
      }
    }
  }
  return $edges
}

# TABLE
set report [open $::env(CUT_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

say "# Cut-line table written by scripts/cut_table.tcl"
say "# database $::env(CUT_DB)"
say "# cuts $::env(CUT_FILE), wires from [expr {$source eq {guides} ? {global routing guides} : {pin bounding boxes}}]"
say "# tracks: on the layer's track grid along the cut; straps, blocked: taken by supply wires and by macro or block obstructions"
say "# seen: tracks less straps and blocked, less the global routing adjustment"
say "# router: free capacity of the router's own gcell edges along the cut, which use compares to the wires where it exists"
set header [format "%-14s %-5s %8s %7s %7s %7s %5s %6s %7s %6s %6s %6s" \
  cut layer length tracks straps blocked adj seen router wires use over]
say $header

set index 0
foreach cut $cuts {
  lassign $cut name vertical x0 y0 x1 y1 crossing
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
  set sums [dict create tracks 0 straps 0 blocked 0 seen 0 wires 0 router 0 over 0]
  foreach layer $crossing {
    set layer_name [$layer getName]
    set key "$index $layer_name"
    set all [dict get $tracks $key]
    set strap_tracks [lsort -unique -integer [dict get $straps $key]]
    set blocked_tracks {}
    foreach track [lsort -unique -integer [dict get $blocked $key]] {
      if {[lsearch -sorted -integer $strap_tracks $track] < 0} {
        lappend blocked_tracks $track
      }
    }
    set free [expr {[llength $all] - [llength $strap_tracks] - [llength $blocked_tracks]}]
    set adjustment [dict get $adjustments $layer_name]
    set seen [expr {int(floor($free * (1.0 - $adjustment) + 1e-6))}]

    set router -
    set over -
    set wire_count -
    if {$source eq "guides"} {
      set crossings [lsort -unique [dict get $wires $key]]
      set wire_count [llength $crossings]
      set edge_wires [dict create]
      foreach crossing_wire $crossings {
        lassign $crossing_wire - xl yl
        set edge [expr {$vertical ? [row_of $yl $grid_y] : [row_of $xl $grid_x]}]
        dict incr edge_wires $edge
      }
      set router 0
      set over 0
      foreach edge [router_edges $cut $layer] {
        lassign $edge column row
        set capacity [expr {int([$grid getCapacity $layer $column $row])}]
        set usage [expr {int([$grid getUsage $layer $column $row])}]
        set along [expr {$vertical ? $row : $column}]
        set used [expr {[dict exists $edge_wires $along] ? [dict get $edge_wires $along] : 0}]
        # The router's usage holds the guides' wires, so it can't be less.
        if {$usage < $used} {
          error "$name [$layer getName]: the guides put $used wires on gcell edge ($column, $row), the router's grid only $usage"
        }
        set edge_free [expr {$capacity - ($usage - $used)}]
        incr router $edge_free
        if {$used > $edge_free} {
          incr over [expr {$used - $edge_free}]
        }
      }
      dict incr sums router $router
      dict incr sums over $over
      dict incr sums wires $wire_count
    }
    set row [dict create tracks [llength $all] straps [llength $strap_tracks] blocked [llength $blocked_tracks] seen $seen]
    if {$source eq "guides"} {
      dict set row router $router
      dict set row wires $wire_count
      dict set row over $over
    }
    dict for {field value} $row {
      if {$field ni {router wires over}} {
        dict incr sums $field $value
      }
      foreach group [dict keys $groups] {
        if {$layer_name in [dict get $groups $group]} {
          dict incr group_sums($group) $field $value
          dict lappend group_layers($group) names $layer_name
        }
      }
    }
    set use -
    if {$source eq "guides" && $router > 0} {
      set use [format %.0f%% [expr {100.0 * $wire_count / $router}]]
    }
    say [format "%-14s %-5s %8.2f %7d %7d %7d %4.0f%% %6d %7s %6s %6s %6s" \
      $name $layer_name [um $length] [llength $all] [llength $strap_tracks] [llength $blocked_tracks] \
      [expr {100.0 * $adjustment}] $seen $router $wire_count $use $over]
  }

  foreach group [dict keys $groups] {
    if {![info exists group_sums($group)]} {
      continue
    }
    set group_sum $group_sums($group)
    set names [join [lsort -unique [dict get $group_layers($group) names]] +]
    set router -
    set group_wires -
    set capacity [dict get $group_sum seen]
    if {$source eq "guides"} {
      set router [dict get $group_sum router]
      set group_wires [dict get $group_sum wires]
      set capacity $router
    }
    set use [expr {$source eq "guides" && $capacity > 0 ? [format %.0f%% [expr {100.0 * $group_wires / $capacity}]] : "-"}]
    say [format "%-14s %-5s %8.2f %7d %7d %7d %5s %6d %7s %6s %6s %6s" \
      $name $group [um $length] [dict get $group_sum tracks] [dict get $group_sum straps] [dict get $group_sum blocked] \
      - [dict get $group_sum seen] $router $group_wires $use [expr {$source eq "guides" ? [dict get $group_sum over] : "-"}]]
    say "# $name $group is $names"
  }
  array unset group_sums
  array unset group_layers

  set net_count [llength [lsort -unique [dict get $nets $index]]]
  if {$source eq "guides"} {
    set total_wires [dict get $sums wires]
    set total_router [dict get $sums router]
    set total_over [dict get $sums over]
  } else {
    set total_wires $net_count
    set total_router -
    set total_over -
  }
  set seen [dict get $sums seen]
  set capacity [expr {$source eq "guides" ? $total_router : $seen}]
  set use [expr {$capacity > 0 ? [format %.0f%% [expr {100.0 * $total_wires / $capacity}]] : "-"}]
  say [format "%-14s %-5s %8.2f %7d %7d %7d %5s %6d %7s %6s %6s %6s" \
    $name all [um $length] [dict get $sums tracks] [dict get $sums straps] [dict get $sums blocked] \
    - $seen $total_router $total_wires $use $total_over]
  say [format "# %s from (%.3f, %.3f) to (%.3f, %.3f) um, %d nets" $name [um $x0] [um $y0] [um $x1] [um $y1] $net_count]
  incr index
}
close $report
