Chip E3: the timing ECO on C11, through routing
================================================

E3 runs the chip's timing ECO (``make chip-eco``, flow/chip/eco.tcl) on a
copy of C11's routed database with C11's sign-off extraction, as E2 did, and
takes it on into detailed routing, antenna repair and fill. C11 predates the
gated forwarded clocks, so the run read the constraints with the two clock
files of commit 2ea625e (``CHIP_ECO_SDC``). Every step ran at 4 threads::

    make chip-eco FLOW_THREADS=4 CHIP_ECO_PARASITICS=build/signoff/chip11/parasitics \
      CHIP_ECO_SDC=build/c11sdc/chip_flow.sdc

The stage has three sessions. The slow step sizes against the slow
extraction as in E2 and then repairs hold at the same corner. The fast step
repairs hold against the fast extraction, gives global routes to the nets
that need them and removes the wires of every net whose pins changed or
moved. The route step routes those nets, repairs antennas and places the
fill cells into 6_1_fill.odb, and make then runs the flow's ``do-6_report``
and ``do-gds`` on it. Later attempts started from the first one's slow-step
database (``CHIP_ECO_STEPS="fast route"``), since the slow step did not
change between them.

Antenna round
-------------

E2 stopped on DRT-0352 (input route guides congested) in the detailed route
after its first antenna repair. ``repair_antennas`` gives each net a diode
and reroutes that net globally on the grid that the global router holds in
memory, and marks a guide congested where that grid overflows. In E2's
session the grid held the whole chip's global routes. On E2's slow-step
database the two cases read:

================================================ ======== ================
repair_antennas after                            diodes   congested guides
================================================ ======== ================
reading the database (no global routes held)     535      0
a global route of the chip in the same session   5        213
================================================ ======== ================

The detailed route and its antenna rounds therefore run in a session that
reads the database, as the flow's own route stage does, and the step prints
the number of congested guides ahead of every detailed route. In E3 the
first antenna round found 29 nets, inserted 104 diodes and left no
congested guide, in the second attempt (44 pins) and in the last (42 pins),
and its detailed route ran.

Global routes of the changed nets
---------------------------------

In a session that reads the database, ``global_route -start_incremental``
holds no routes (``grt::have_routes`` stays 0), and ``global_route`` routes
only the nets without wires. It counts no usage for the nets that keep their
wires: 189 new nets made a demand of 7,215 tracks of 1,949,233 (0.37%).
Three ways of giving the 3,538 to 3,559 changed nets their guides were run:

============================================ =========================================
guides of the changed nets                   first detailed route
============================================ =========================================
all routed globally again                    320 to 400 shorts (Metal3 to Metal5) from
                                             pass 4 to pass 33, stopped
all kept from the flow's global route        17 shorts, one net, after 64 passes; 34
                                             after the first antenna round
kept where they reach every pin within a     0 after 9 passes (27 minutes with pin
routing cell (215 routed again)              access)
============================================ =========================================

The one net of the second row is pb_data_core[0], from the pb_data[0] pad
at the south edge to its capture flop 1.1 mm east. The slow step's hold
repair put a delay cell halfway along it, about 160 um north of the old
guides, and the router reached it with Metal5 across the supply straps. The
third row routes such nets globally again: the 189 new nets and 26 changed
nets that gained a pin more than a routing cell (7.2 um) from their guides.
The other changed nets keep the old guides, as all of E2's did.

Hold
----

E2 repaired hold on global-route estimates of every net. Its worst endpoint
stayed at the gnt_data[5] pin (-0.388 ns) through every pass, since the
resizer leaves the net into an output pad alone, and its table ended with no
buffer inserted. The fast step now reads sign-off's fast extraction. Pins
on nets that the slow step split read no wire there, so hold reads a little
pessimistic on those nets and the setup guard a little optimistic. The guard
is the one of the hold sessions after the tree: late data delays derated by
2.2 stand in for the slow corner. Delay cells go ahead of the forwarded-bus
output pads if hold still fails there, as after the tree (none were needed
on C11). The slow step repairs hold at its own corner, where the resizer
checks setup directly.

Results
-------

Figures from the tool's own lines (``report_worst_slack``, ``report_tns``,
ns), each at the start and at the end of the step that changes it. The fast
step's setup is the derated one of its guard.

===================================== ========= ========== ===========
figure                                before    after      step
===================================== ========= ========== ===========
setup WNS, slow                       -8.21     -3.96      slow
setup TNS, slow                       -2265.18  -164.56    slow
hold WNS, slow                        -0.37     +0.06      slow
hold TNS, slow                        -5.88     0.00       slow
hold WNS, fast                        -0.29     +0.05      fast
hold TNS, fast                        -3.75     0.00       fast
setup WNS, fast, derated 2.2          -1.30     -1.30      fast
===================================== ========= ========== ===========

The slow step resized 829 cells (278 pin swaps), added 71 buffers for design
rules (232 slew, 115 capacitance and 35 fanout misses) and 29 hold buffers
for 30 endpoints. The fast step added 89 hold buffers for 87 endpoints, none
ahead of the pads, and 3,559 nets lost their wires. On E2's slow-step
database, before the slow step had hold repair, the fast step read -0.47 ns
and added 105 hold buffers for 92 endpoints.

The route step of the last attempt took 65 minutes. Each detailed route
ended with no violation: 9 passes first, then 5, 4 and 2 after the three
antenna rounds, which found 29, 5 and 1 nets and inserted 104, 22 and 1
diodes, each with no congested guide. check_antennas then found no net.
make went on through the fill, ``do-6_report`` (4.5 minutes) and ``do-gds``
to 6_final.gds.

On the routed result, timed with the flow's own extraction from
``do-6_report`` (6_final.spef, the platform's rules), one corner a session,
against the same database of C11 extracted the same way:

===================================== ========= ==========
figure (flow's extraction, ns)        C11       E3
===================================== ========= ==========
setup WNS, slow                       -7.06     -4.38
setup TNS, slow                       -1388.71  -428.77
hold WNS, slow                        -0.30     +0.04
setup WNS, fast                       +1.26     +2.12
hold WNS, fast                        -0.54     -0.01
hold TNS, fast                        -8.82     -0.03
===================================== ========= ==========

Setup comes out 0.4 ns worse than the slow step's own figure, since the
rerouted nets and new buffers now have their wires.

Not checked
-----------


No sign-off run judged the result: C11 does not meet the current constraints'
clock gate names, so E3's figures are the ECO's own and the flow's
extraction, not sign-off's. The fast corner's hold on the routed result
misses by 10 ps.
The shift mode was not repaired or timed, and neither were the fast corner's
setup nor the slow corner's hold after the fast step's buffers. The ECO has
not met DRT-1231 on C11, and the stage does not handle it.
