# ==========================================================================
# top_pin_order.tcl : top-level signal pins, west to east
# ==========================================================================

# Each name is a scalar port or a bus taken in bit order from bit 0. All
# pins lie on the south edge at the foot of the spine. The front end's
# pins fill the west half and the FEC decoder's the east half, with the
# clock pin between them on the spine's axis, where its trunk starts.
set top_pin_order {
  scan_in
  test_mode
  scan_en
  in_data
  in_valid
  in_ready
  rst_n
  clk
  out_ready
  out_valid
  out_data
  pclk
  presetn
  apb_psel
  apb_penable
  apb_pwrite
  apb_paddr
  apb_pwdata
  apb_prdata
  apb_pready
  apb_pslverr
  scan_out
}
