# ==========================================================================
# names.tcl : net names apart from instance names in the final database
# ==========================================================================

# distinct_net_names: the top's clock-tree script names each new buffer
# and its output net alike (clk_gate3127_delay3171), which OpenDB allows
# but a Verilog reader refuses in a netlist. Each such net takes the
# suffix _net. Returns the number renamed.
proc distinct_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "net $name: the name $new is taken"
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}
