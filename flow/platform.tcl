# ==========================================================================
# platform.tcl : ASAP7 views and settings for every stage
# ==========================================================================

set design       $::env(DESIGN)
set out_dir      $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_lefs  [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]

# --------------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------------
# corner_libs: the kit's corner tag (SS, TT, FF). Cells of the three Vt
# flavours and the two SRAMs, whose view is typical only.
proc corner_libs {tag} {
  set lib_dir $::lib_dir
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  return $libs
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
source $platform_dir/liberty_suppressions.tcl

# --------------------------------------------------------------------------
# Cells for repair
# --------------------------------------------------------------------------
# Repair keeps to the cells that synthesis was allowed (RVT barred, as
# there), and leaves the flops, scan flops and clock gates alone.
set repair_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
  DFF* SDF* ICG* DHL* DLL*
}

# The engine's repairs before routing aim 20% under the slew limit, since
# pins seen under 320 ps on estimated wires read up to 347 ps once routed
# and extracted. The margin is no bound (one net of 32 loads read 3.4
# times its estimate), so the ECO and final stages check the extracted
# slews.
set repair_slew_margin 20

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# The engine routes on M1 to M6 only, since M7 and above belong to the top.
set signal_layers M2-M6
set clock_layers  M4-M6
