# ==========================================================================
# top_synth.tcl : spine synthesis with black-box engines
# ==========================================================================

yosys -import

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir/reports

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------
set std_libs {}
foreach vt {LVT RVT SLVT} {
  lappend std_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set ram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# The SRAM views are read only because the engine's RTL names them.
read_liberty -lib -overwrite {*}$std_libs {*}$ram_libs

# The cell rules are the engine's: RVT is barred, and LVT and SLVT are
# left to ABC. DFFASRHQNx1 stays allowed, because the two reset
# synchronizers have an asynchronous reset. The count below stops the run
# if any other register maps to it.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DHL* DLL*
  SDF* ICG*
  *_ASAP7_75t_R
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# --------------------------------------------------------------------------
# Read and elaborate
# --------------------------------------------------------------------------
# psp_engine is hardened on its own. Only its ports are elaborated, so
# the spine connects to it by its RTL's buses, and the floorplan binds
# each instance to the engine's LEF and Liberty view.
read_slang --top $design --blackboxed-module psp_engine {*}$::env(RTL_FILES)
hierarchy -check -top $design

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------
synth -top $design -flatten -noabc

splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# --------------------------------------------------------------------------
# Technology mapping
# --------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set abc_constr $out_dir/abc.constr
set constr_file [open $abc_constr w]
puts $constr_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr_file "set_load 3.898"
close $constr_file

setundef -zero
set abc_libs {}
foreach lib $std_libs {
  lappend abc_libs -liberty $lib
}
set clock_period 1250
abc -D $clock_period -constr $abc_constr {*}$abc_libs {*}$dont_use_args

splitnets -ports
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
set stat_libs {}
foreach lib $std_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/reports/1_synth_stat.txt stat {*}$stat_libs

proc count_cells {pattern} {
  set text [tee -q -s result.string select -count {*}$pattern]
  regexp {(\d+)} $text -> count
  return $count
}

set engines [count_cells t:psp_engine]
if {$engines != 8} {
  error "expected eight psp_engine instances, found $engines"
}

set async_flops [count_cells t:DFFASRHQN*]
set sync_flops  [count_cells {t:DFFASRHQN* n:*_reset.* %i}]
if {$async_flops != 4 || $sync_flops != 4} {
  error "expected the four reset synchronizer flops on DFFASRHQNx1, found $async_flops"
}

# Each flop's clock pin sits on a port's net or on a clock gate's output,
# and every clock gate in the spine runs on clk.
set flops       [count_cells t:DFF*]
set gates       [count_cells t:ICG*]
set pclk_flops  [count_cells {w:pclk %co1:+[CLK] t:DFF* %i}]
set clk_flops   [count_cells {w:clk %co1:+[CLK] t:DFF* %i}]
set gated_flops [count_cells {t:ICG* %co1:+[GCLK] %co1:+[CLK] t:DFF* %i}]
set clk_gates   [count_cells {w:clk %co1:+[CLK] t:ICG* %i}]
if {$clk_gates != $gates || $pclk_flops + $clk_flops + $gated_flops != $flops} {
  error "$flops flops, of which $clk_flops on clk, $gated_flops gated and $pclk_flops on pclk"
}

set cells [count_cells t:*_ASAP7_75t_*]
set lvt   [count_cells t:*_ASAP7_75t_L]
set rvt   [count_cells t:*_ASAP7_75t_R]
set slvt  [count_cells t:*_ASAP7_75t_SL]

set report [open $out_dir/reports/1_synth_summary.txt w]
puts $report [format "%-28s %8d" "standard cells, spine" $cells]
puts $report [format "%-28s %8d" "flops" $flops]
puts $report [format "%-28s %8d" "  on clk" [expr {$clk_flops + $gated_flops}]]
puts $report [format "%-28s %8d" "  of which gated" $gated_flops]
puts $report [format "%-28s %8d" "  on pclk" $pclk_flops]
puts $report [format "%-28s %8d" "  reset synchronizers" $async_flops]
puts $report [format "%-28s %8d" "clock gates" $gates]
puts $report [format "%-28s %8d" "psp_engine instances" $engines]
puts $report [format "%-28s %8d %6.1f %%" "LVT cells" $lvt [expr {100.0 * $lvt / $cells}]]
puts $report [format "%-28s %8d %6.1f %%" "RVT cells" $rvt [expr {100.0 * $rvt / $cells}]]
puts $report [format "%-28s %8d %6.1f %%" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
close $report
