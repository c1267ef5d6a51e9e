# Runs the floorplan's pin-on-track check (flow/pin_tracks.tcl) on a
# database or a DEF named by CHECK_DB, and stops with an error when a macro
# signal pin lies off its layer's tracks.
set platform $::env(PLATFORM_DIR)
set design $::env(CHECK_DB)
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
source [file join [file dirname [file normalize [info script]]] .. flow pin_tracks.tcl]
