# ==========================================================================
# flow_checks_bad.tcl : each flow check must stop on its bad input
# ==========================================================================

source flow/platform.tcl
source flow/checks.tcl

read_db $::env(ENGINE_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

set block  [ord::get_db_block]
set missed {}

# The good database passes every check
read_sdc_strict $::env(SDC)
require_constrained
require_supplies
require_legal_macros
require_slew_limits [sta::cmd_scene]
puts "good input passed"

# Slew limit under every pin's slew
set_max_transition 120 [current_design]
if {![catch {require_slew_limits [sta::cmd_scene]} message]} {
  lappend missed "slew over the limit"
} else {
  puts "caught: [lindex [split $message \n] end]"
}
read_sdc_strict $::env(SDC)

# Register without a clock
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
if {![catch {require_constrained} message]} {
  lappend missed "unclocked register"
} else {
  puts "caught: $message"
}

# Constraint that matches nothing
set bad_sdc $::env(BAD_DIR)/unmatched.sdc
set file [open $bad_sdc w]
puts $file "source $::env(SDC)"
puts $file "set_false_path -hold -from \[get_ports no_such_port\]"
close $file
if {![catch {read_sdc_strict $bad_sdc} message]} {
  lappend missed "unmatched constraint"
} else {
  puts "caught: $message"
}

# Supply pin off its net
set inst  [lindex [$block getInsts] 0]
set iterm [$inst findITerm VDD]
$iterm disconnect
if {![catch {require_supplies} message]} {
  lappend missed "unconnected supply"
} else {
  puts "caught: $message"
}

# Macro moved onto another
set queue   [$block findInst u_queue.u_macro]
set reorder [$block findInst u_reorder.u_macro]
set reorder_box [$reorder getBBox]
$queue setPlacementStatus PLACED
$queue setLocation [$reorder_box xMin] [$reorder_box yMin]
if {![catch {require_legal_macros} message]} {
  lappend missed "overlapping macro"
} else {
  puts "caught: $message"
}

if {[llength $missed] > 0} {
  puts "missed: [join $missed {, }]"
  exit 1
}
puts "every bad input was caught"
