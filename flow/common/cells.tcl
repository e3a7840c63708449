# Libraries and cell choices

set platform_dir $::env(PLATFORM_DIR)
set flavours {LVT RVT SLVT}

# List the Liberty files of one corner, LVT first since it sets the units.
# Where the kit has two releases of a library, the first one matches the
# releases of the other corners.
proc corner_libs {corner} {
  set files {}
  foreach flavour $::flavours {
    foreach group {SEQ SIMPLE AO OA INVBUF} {
      set found [lsort [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $flavour library for corner $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc cell_lefs {} {
  set files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach tag {L R SL} {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# Cells that synthesis and repair must not use
#   SDF*            scan flops come in by swapping DFFHQN after the floorplan
#   DFFHQx4         no scan twin
#   DFFL*, DFFASR*  falling edge or asynchronous set and reset
#   DHL*, DLL*      latches
#   ICGx2 and up    every clock gate is the ICGx1 of the wrapper
#   HB*             delay cells, which repair put on port paths as buffers
#   SLVT is kept to logic gates, which holds its share of cells under 32%:
#   flops, buffers, inverters and tie cells come in LVT or RVT only,
#   since repair and the clock tree add mostly buffers.
set dont_use_cells {
  SDF*
  DFFHQx4_*
  DFFL*
  DFFASR*
  DHL*
  DLL*
  ICGx2*
  ICGx3*
  ICGx4*
  ICGx5*
  ICGx6*
  ICGx8*
  HB*
  DFF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
  BUF*_ASAP7_75t_SL
  CKINV*_ASAP7_75t_SL
  INV*_ASAP7_75t_SL
  TIE*_ASAP7_75t_SL
}

set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# Fill each row with decaps and fillers of every flavour, since a gap takes
# the implant of the cells beside it
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Map each plain flop to its scan twin of the same drive and flavour
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
