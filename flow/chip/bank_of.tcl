# Bank of a register by its RTL name, or "" for none

# The increment, queue command and read-back registers of each bank are
# arrays in the core, indexed by bank or by bank and bit, and belong with that
# bank, as do the slot controller's copy of counting and the BIST's copy of
# the expected value for that bank.
proc bank_of_name {name} {
  if {[regexp {^u_core\\?/g_bank\\?\[(\d)\\?\]\.u_bank\\?/} $name -> bank]} {
    return $bank
  }
  if {[regexp {^u_core\\?/(inc_request|q_request|q_request_write|q_taken|read_valid)\\?\[(\d)\\?\]} $name -> kind bank]} {
    return $bank
  }
  if {[regexp {^u_core\\?/(?:u_slot_ctrl\\?/u_counting_bank|u_mbist\\?/u_expect_bank)\\?/q\\?\[(\d)\\?\]} $name -> bank]} {
    return $bank
  }
  if {[regexp {^u_core\\?/(?:inc_addr|q_request_addr)\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  if {[regexp {^u_core\\?/read_data\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {$bit / 25}]
  }
  return ""
}
