# ==========================================================================
# pin_order.tcl : engine signal pins, south to north
# ==========================================================================

# Each name is a scalar port or a bus taken in bit order from bit 0. The
# spine sees the same order on the mirrored engines, since MY keeps heights.
set pin_order {
  in_valid
  in_start
  in_data
  in_credit
  cfg_tc
  bist_active
  bist_valid
  bist_we
  bist_addr
  bist_data
  bist_checker
  bist_clear
  bist_fail
  out_req
  out_valid
  out_data
  out_block
  scan_en
  scan_in
  scan_out
  clk
  rst_n
  test_mode
}
