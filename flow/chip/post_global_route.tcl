# After the repair at global route

# The reset tree is free again, so that antenna repair can put diodes on it
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match reset_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

source flow/common/supplies.tcl
