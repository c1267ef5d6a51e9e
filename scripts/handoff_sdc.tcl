source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(MODE)
set ::clock_tree_built 1

read_db $out/6_final.odb
read_corner_libraries {slow fast}
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
read_mode $mode

# The port budgets come out with their reference registers as plain pin
# names, so the written file is read without the helper that chose them.
write_sdc -no_timestamp $::env(SDC_OUT)
