# PINS ON TRACKS
# Sourced by the floorplan stage after the macros are placed; stops the
# stage when a pin is off its tracks.
# Every signal pin of a macro or a hardened block must be centred on a track
# of its layer, since the router reaches an off-track pin only by a jog and
# the pins of these macros stand on every track.
proc pins_off_track {} {
  set block [ord::get_db_block]
  set off {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          error "no track grid on [$layer getName] for [$inst getName]/[$mterm getName]"
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($centre - $origin) % $step} {
          lappend off "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  return $off
}
set off_track [pins_off_track]
if {[llength $off_track]} {
  error "[llength $off_track] macro pins lie off their layer's tracks, first [lrange $off_track 0 4]"
}
utl::info FLW 60 "Every macro signal pin is centred on a track of its layer."
