# Rebuffer chains left by timing repair

# The repair can string dozens of rebuffer cells along one side path and then
# fail on it, so every rebuffer that only feeds another is taken out again.
# An empty list would make remove_buffers strip every buffer, the tree too.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "Rebuffer chain cells removed: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
  }
}
