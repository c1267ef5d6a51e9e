set top_dir $::env(TOP_DIR)
set bank_dir $::env(BANK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

foreach file [list $top_dir/6_final.v $top_dir/6_final.spef $bank_dir/6_final.v $bank_dir/6_final.spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# LIBRARIES
# The bank comes in as its netlist, so its Liberty view is not read.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF typ TT} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $vt $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The database that link_design builds needs the cells' LEF views. The
# hierarchy is kept, so that each bank's SPEF goes onto its instance.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$lef.lef
}
read_verilog $bank_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design -hier itc_top
