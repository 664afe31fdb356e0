# One mode's constraints for hand-off, with every sourced file in line
foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_SDC HANDOFF_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Sign-off's arrival helper measures the built tree
set ::clock_tree_built 1

set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# Katun-SCH $::env(HANDOFF_TOP), constraints of $::env(HANDOFF_SDC) with the files it sources in line"

# Each command is run as the timer would read it, then written out. Sign-off's
# helper is left out and each of its reference pins is written by name, since
# the pin that it picks depends on the layout and the helper is not handed off.
proc flatten {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set command ""
  foreach line $lines {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set text [string trimright $command \n]
    set command ""

    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> inner]} {
      if {[file tail $inner] eq "sdc.tcl"} {
        uplevel #0 [list source $inner]
      } else {
        puts $::out "\n# From [file tail $inner]"
        flatten $inner
      }
      continue
    }

    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $text call clock]} {
      set words {}
      foreach word [at_mean_arrival $clock] {
        if {[string match -* $word] || $word eq $clock} {
          lappend words $word
        } else {
          lappend words "\[get_pins {[get_full_name $word]}\]"
        }
      }
      set text [string map [list $call "\[list [join $words]\]"] $text]
      puts $::out "# The register nearest the mean arrival of $clock on the final layout"
    }
    uplevel #0 $text
    puts $::out $text
  }
}

flatten $::env(HANDOFF_SDC)
close $out
puts "handoff_sdc: wrote $::env(HANDOFF_SDC_OUT)"
