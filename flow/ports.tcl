# ==========================================================================
# ports.tcl : port names of the final database
# ==========================================================================

# plain_bus_ports: synthesis splits each bus port into bits with escaped
# names (in_data\[3\]), and a database read with such names gives a
# netlist of scalar ports. Each such port and its net of the same name
# take the plain name (in_data[3]), so that the database, read again,
# groups the bits into the RTL's buses. Returns the number renamed.
proc plain_bus_ports {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub -all {\\([\[\]])} $name {\1} plain]} {
      continue
    }
    if {[$block findBTerm $plain] ne "NULL"} {
      error "port $name: the name $plain is taken"
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
      if {[$block findNet $plain] ne "NULL"} {
        error "net $name: the name $plain is taken"
      }
      $net rename $plain
    }
    $bterm rename $plain
    incr renamed
  }
  return $renamed
}
