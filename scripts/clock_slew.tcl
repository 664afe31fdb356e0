# Slew at every pin of the clock network, one mode at one corner
source [file join [file dirname [info script]] timing_session.tcl]

set out [require TIMING_OUT]
file mkdir $out
set limit [require CLOCK_SLEW_LIMIT_NS]

sta::worst_slack_cmd max
set listing [open $out/over.tsv w]
puts $listing "pin\tslew_ns\tlimit_ns"
set limited 0
set over 0
set worst ""

# Every leaf pin that a clock reaches, buffers, gates and muxes included, up
# to the register and SRAM clock pins. The ports, bond pads and the pad side
# of pad cells are left out, because the 8 pF board load sets their slew.
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match bondpad_* $cell] || ([string match sg13g2_IOPad* $cell] && [get_property $pin lib_pin_name] eq "pad")} {
    continue
  }
  incr limited
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set slack [expr {$limit - $slew}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr over
    puts $listing "[get_full_name $pin]\t[format %.4f $slew]\t$limit"
  }
}
close $listing

set facts [open $out/slew.tsv w]
puts $facts "limited_pins\t$limited"
puts $facts "over\t$over"
puts $facts "worst_slack_ns\t[format %.4f [expr {$worst eq "" ? 0 : $worst}]]"
puts $facts "seconds\t[expr {[clock seconds] - $session_start}]"
puts $facts "complete\t1"
close $facts
