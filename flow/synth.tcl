# ==========================================================================
# synth.tcl : engine synthesis to ASAP7 cells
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
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set ram_libs  [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

read_liberty -lib -overwrite {*}$std_libs {*}$ram_libs

# Every flop must have a scan twin, so DFFHQx4 and the falling-edge and
# asynchronous flops are barred. Scan flops and clock gates come only from
# the scan step and the RTL's own wrappers.
#
# Given all three Vts, ABC took RVT for three quarters of the cells, which
# cost the netlist 85 ps of worst slack at the slow corner. LVT is not
# limited, so RVT is barred and SLVT, at under a tenth of the cells, stays
# well inside its 28% limit.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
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
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------
# No adder map: full-adder cells were slower here than gates through ABC.
set lcu_map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -booth -extra-map $lcu_map

# Flops keep the names of their registers for equivalence and the scan map.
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
# Reports
# --------------------------------------------------------------------------
set stat_libs {}
foreach lib [concat $std_libs $ram_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/reports/1_synth_stat.txt stat {*}$stat_libs

proc count_cells {pattern} {
  set text [tee -q -s result.string select -count $pattern]
  regexp {(\d+)} $text -> count
  return $count
}

set cells       [count_cells t:*_ASAP7_75t_*]
set flops       [count_cells t:DFF*]
set gates       [count_cells t:ICG*]
set slvt        [count_cells t:*_ASAP7_75t_SL]
set rvt         [count_cells t:*_ASAP7_75t_R]
set lvt         [count_cells t:*_ASAP7_75t_L]
set macros      [count_cells t:fakeram*]

set report [open $out_dir/reports/1_synth_summary.txt w]
puts $report [format "%-24s %8d" "standard cells" $cells]
puts $report [format "%-24s %8d" "flops" $flops]
puts $report [format "%-24s %8d" "clock gates" $gates]
puts $report [format "%-24s %8d" "SRAM macros" $macros]
puts $report [format "%-24s %8d %6.1f %%" "LVT cells" $lvt [expr {100.0 * $lvt / $cells}]]
puts $report [format "%-24s %8d %6.1f %%" "RVT cells" $rvt [expr {100.0 * $rvt / $cells}]]
puts $report [format "%-24s %8d %6.1f %%" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
close $report
