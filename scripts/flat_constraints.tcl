# PARASITICS
read_spef $top_dir/6_final.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_dir/6_final.spef
}

# CONSTRAINTS
# The top's mode file, then what the bank's own mode file adds inside each
# bank: the BIST state held by case analysis and the SRAM derate.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_DIR)/itc_top_$mode.sdc
set log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} {
  error "itc_top_$mode.sdc: $line"
}
# The flop has only a QN output, so func holds it at 1 and bist at 0, as in
# the bank's own files.
set bank_bist [get_cells {u_bank*/bist_active$*}]
if {$mode ne "shift"} {
  if {[llength $bank_bist] != 4} {
    error "expected one BIST state flop in each bank, found [llength $bank_bist]"
  }
  set_case_analysis [expr {$mode eq "func"}] [get_pins -of_objects $bank_bist -filter "direction == output"]
}
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]
