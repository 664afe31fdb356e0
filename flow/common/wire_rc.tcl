# Wire RC of the estimates, fitted to sign-off's extraction

# Fitted on run M12's routed matcher (scripts/wire_rc.py) against sign-off's
# extraction at maximum RC. The platform's values read Metal5 at 0.086 fF/um
# where the extraction gives 0.23, and wires at 0.6 to 2.5 ohm/um where it
# gives 0.44 but 20 ohm a cut. Global routes run 12 to 22% longer than the
# wires, on short nets above all, so each layer is set between its fit to the
# wires and its fit to the global routes, Metal2 and Metal3 furthest under the
# wires' (0.164 and 0.195 fF/um). On M12 the extraction over the
# global-route estimate is then 0.99 in capacitance summed over all signal
# nets (1.23 with the platform's values), and the worst setup slack reads
# -0.24 ns against sign-off's -0.26 (+0.01 before).
set layer_rc {
  Metal2 {0.44E-03 1.29E-04}
  Metal3 {0.44E-03 1.77E-04}
  Metal4 {0.44E-03 1.84E-04}
  Metal5 {0.44E-03 2.32E-04}
}

# Placement estimates know no layers. These values bring the extraction over
# the placement estimate to 1.00 in capacitance and 0.97 in resistance on the
# nets of 100 um and more of M12, from 1.26 and 0.72 on signal nets and 1.22
# and 0.82 on clock nets.
set signal_rc {1.250E-03 2.174E-04}
set clock_rc {1.674E-03 1.773E-04}

# The fast corner's extraction has 0.88 of the nominal capacitance and the
# slow corner's 1.12, so the fast corner gets 0.786 of the slow values.
set fast_scale [expr {0.88 / 1.12}]
set corners [list {} 1.0]
if {[sta::find_scene fast] ne "NULL"} {
  lappend corners fast $fast_scale
}

foreach {corner scale} $corners {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer values} $layer_rc {
    lassign $values resistance capacitance
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  lassign $signal_rc resistance capacitance
  set_wire_rc {*}$corner_args -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_rc resistance capacitance
  set_wire_rc {*}$corner_args -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]

  # Cuts as sign-off extracts them
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner_args -via $via -resistance 20.0E-3
  }
  set_layer_rc {*}$corner_args -via TopVia1 -resistance 4.0E-3
  set_layer_rc {*}$corner_args -via TopVia2 -resistance 2.2E-3
}
