# ==========================================================================
# psp_common.sdc : register lookup shared by both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Held register
# --------------------------------------------------------------------------
# Synthesis names a flop after its register with a suffix of its own
# (bist_active_q$_DFF_P_), so the name is matched up to that suffix. Any
# other count than one stops the read, because a case analysis that lands
# on no pin would leave the mode timed as another.
proc register_output {register} {
  set cells {}
  foreach cell [get_cells -quiet ${register}*] {
    set name [get_full_name $cell]
    if {$name eq $register || [string match "${register}\$_*" $name]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    error "register_output: $register matches [llength $cells] flops, not one"
  }

  set pins [get_pins -quiet -of_objects [lindex $cells 0] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "register_output: $register has [llength $pins] outputs, not one"
  }
  return [lindex $pins 0]
}

# Value at the output pin for a register value. The kit's flops that
# synthesis and scan use (DFFHQN, SDFH) have only QN, and the register's
# value enters at D, so QN carries the complement.
proc register_output_value {pin value} {
  if {[get_property $pin lib_pin_name] eq "QN"} {
    return [expr {!$value}]
  }
  return $value
}
