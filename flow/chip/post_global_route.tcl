# After the repair at global route

# The reset tree is free again, so that antenna repair can put diodes on it
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match reset_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match reset_net_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

source flow/common/supplies.tcl
