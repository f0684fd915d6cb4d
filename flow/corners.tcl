# ASAP7 views at the slow, typical and fast corners, read by the stages from the clock tree on
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# timing views
# The SRAM views are typical only, so each corner reads the same one; the SDC gives them
# twice the cells' derate. CORNERS narrows the session to some of the corners.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${suffix}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
source [file dirname [info script]]/port_reference.tcl
