# ============================================================================
# platform.tcl  ASAP7 views, corners and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# The first flavour gives the flops, ties, taps and clock buffers.
set vt_flavours  {LVT RVT SLVT}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# corner   Liberty  use
#  slow     SS       setup, placement repair
#  fast     FF       hold
#  typical  TT       power
set corner_tags [dict create slow SS fast FF typical TT]

proc vt_tag {flavour} {
  return [string map {LVT L RVT R SLVT SL} $flavour]
}

proc cell_lefs {} {
  set files {}
  foreach flavour $::vt_flavours {
    lappend files $::lef_dir/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach flavour $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

proc flop_liberty {corner} {
  set tag [dict get $::corner_tags $corner]
  set flavour [lindex $::vt_flavours 0]
  return $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# The fakeram views are typical only and serve every corner.
proc macro_lef {name} {
  return $::lef_dir/$name.lef
}

proc macro_liberty {name} {
  return $::lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

set primary_tag  [vt_tag [lindex $vt_flavours 0]]
set tap_cell     TAPCELL_ASAP7_75t_$primary_tag
set tie_high     [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low      [list TIELOx1_ASAP7_75t_$primary_tag L]
set buffer_cell  BUFx2_ASAP7_75t_$primary_tag

# DFFHQx4 has no scan twin, so every flop must map to a DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan twins: each DFFHQN size swaps for the SDFH of that size and flavour.
set scan_sizes [dict create DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3]
