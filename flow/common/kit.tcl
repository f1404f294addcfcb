# ============================================================================
# kit.tcl     ASAP7 kit files, corners and Vt libraries
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  build/kit/lib
set kit_threads  8

# Vt flavours by cell suffix, and the file tag of each
array set kit_vt_tag {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Compressed libraries are unpacked into build/kit/lib by make (kit target)
proc kit_liberty {corner vts} {
  global kit_dir kit_lib_dir kit_vt_tag
  set files {}
  foreach vt $vts {
    set tag $kit_vt_tag($vt)
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_seq_liberty {corner vt} {
  global kit_dir kit_vt_tag
  return $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_$kit_vt_tag($vt)_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# LEF and GDS
# ----------------------------------------------------------------------------

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

proc kit_cell_lefs {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_cell_gds {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------

# Cells kept out of every netlist: the thin cells crowd M1 pin access, and
# DFFHQx4 has no scan twin
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Slow and fast corners with every Vt, so repair sees both at once
proc kit_read_corners {vts {corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty [string toupper $corner] $vts] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire parasitics from the kit's layer table. The clock is estimated on M5,
# where the tree is routed, instead of the kit's 51 ohm/um average.
proc kit_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
