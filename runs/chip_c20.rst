Chip C20: the request broadcast registered per bank, two express lines, and a second repair at global route
===========================================================================================================

C20 is ``make signoff`` in the build folder of C19, on commits c4e2858 to
46c5d09. The matcher's stages (M20) were skipped with the same keys. Each
change below was committed before the stage that it feeds, and the stage
then ran again; the record in build/signoff_record.tsv names the commit of
each stage.

Changes since C19
-----------------

C19 reached global route at -2.13 ns (slow corner alone, global-route
estimates) on the request broadcast: ``u_req_rx/rx_valid`` and the popped
entry's fields went through a ``nor4_2`` on 0.19 pF (2.5 ns of slew) and
about 1.5 mm of buffered wire into every bank's ``queue_count``, read
address and SRAM enable. Each bank now keeps its own copy of the popped
request (``inc_request[b]``, ``inc_addr[8b+7:8b]``), loaded from the FIFO's
next entry on the edge that loads ``rx_valid``. The copy shows the request
in the same cycle as before, so no cycle of the slot timing moves. The bench
(19 of 19), the mutants, the card test and xprop pass on it (commit
c4e2858).

The other changes:

* The flow's slew target is 1.0 ns (``set_max_transition`` in the flow's
  constraints only), so that the repairs buffer nets that are legal but slow.
  C19 left the reset synchronizer's gate on 0.21 pF at 2.2 ns and the
  ``gnt_data[5]`` latch's wire at 2.0 ns as they were.
* The matcher's scan inputs join the flow's scan cuts between mission clocks
  (-0.28 ns at the pa_clk crossing bound on C19, a path that exists only in
  shift).
* Two express clock lines, through the north and the south band, each region
  east of the matcher on the line with the shorter path from the root. The
  peer A mux hung 3,128 um of wire from the root on C19, and 2,526 um now.
* Each clock gate's root buffer goes back beside its gate after the tree
  builder, which moves the driver of every net that it builds to that tree's
  root point and had put the ``gnt_div`` gate's buffer 272 um from the gate.
* A second setup repair at global route on every failing endpoint, with the
  forwarded-bus outputs set aside (below).

Tree
----

=================== ============ ============
branch              C19          C20
=================== ============ ============
``gnt_div`` gate    3.156 ns     2.836 ns
matcher             2.799 ns     2.834 ns
``pa_mux``          2.967 ns     2.660 ns
``east2``           2.553 ns     2.160 ns
balance target      3.156 ns     2.836 ns
=================== ============ ============

Natural arrivals of the latest branches before padding, from the ``clk``
pin at the slow corner (placement estimates, fitted wire RC), as the balance
script prints them. After the tree, the slow corner alone reads setup
-0.04 ns (TNS -0.10 ns), recovery +0.41 ns and the forwarded outputs +1.12 ns
or more.

Global route
------------

No overflow (Metal2 29.7%, Metal3 27.1%, Metal4 18.3%, Metal5 12.2%). The
flow's repair at global route loads both corners, and the forwarded outputs'
generated clocks then mix the corners' latencies: it read -2.495 ns at
``cfg_data[1]``, which reads +1.39 ns at the slow corner alone, and with its
budget of 10% of the failing endpoints it repaired 7 of 76. A session with
the slow corner alone then read -1.12 ns (TNS -22.7 ns) on the voter's
``source_pending``, behind a ``buf_1`` with 0.39 pF and 2.45 ns of slew, and
-0.53 ns on the new ``inc_addr`` copies. The detailed route that had started
was stopped.

The step now repairs again in its post-route hook with those outputs set
aside, on every failing endpoint, and a second round follows when the
reroute of the repaired nets leaves a miss:

=========================== =============== ================
global route                setup (ns)      TNS (ns)
=========================== =============== ================
step's own repair           -1.12           -22.66
second repair, round 1      -0.44           n/r
second repair, round 2      -0.18           -0.55
=========================== =============== ================

Slow corner alone, global-route estimates, fitted wire RC; the first row
from the stopped attempt, the others from the step's log. Recovery reads
+0.64 ns and hold -0.04 ns (three SRAM data pins, which the ECO's hold
repair at the slow corner covers).

Detailed route
--------------

The route of commit 46c5d09 took 1 h 42 min on eight threads and ended with
no violation after three antenna rounds (195, 16 and 2 nets with antenna
violations, then none). Wire length 4.06 m (Metal2 1.06 m, Metal3 1.53 m,
Metal4 0.82 m, Metal5 0.65 m), 409,845 vias.

The stamps lost
---------------

Once the route had its stamp, the build was stopped so that it could carry
on from commit e3dad0a, which put the new reset_edges run into both levels'
bench lists. Those lists are in the design files, and the matcher's ECO stage
had the whole of designs/match.json among its inputs, so the new invocation
ran the matcher's ECO again and removed the stamps of every stage after it,
the chip's included, before it was stopped in turn. The chip's routed
database stayed in the folder, but the record no longer vouches for it.

The ECO stages now key only on the entries of the design files that their
extraction reads (commit e28117c), and the sign-off build runs again from the
matcher's ECO (run C21). C20's routed database was copied out and taken
through the chip-final and ECO commands by hand as a trial, outside the
record.

ECO, trial
----------

Sign-off's extraction of the routed database read setup -0.82 ns (TNS
-35.11 ns over 201 endpoints) and hold -0.03 ns at the slow corner, in func
on the flow's constraints. The ECO's steps:

=================== ================ ================ ===============
step                before           after            cells
=================== ================ ================ ===============
slow, setup         -0.82 ns         -0.36 ns         398 resized, 70
                    (TNS -35.11)     (TNS -0.72)      repair buffers
slow, hold          -0.03 ns         +0.06 ns         8 hold buffers
fast, hold (func)   -0.16 ns         +0.05 ns         139 hold buffers
fast, hold (shift)  -0.02 ns         +0.05 ns         63 hold buffers
=================== ================ ================ ===============

The eight endpoints left are the voter's ``source_pending``, whose
next-state logic from ``release_differ`` is about 20 cells deep. The
sizing had no more to give there, and buffering failed on the nets of that
cone (RSZ-0075). The global-route estimate of the same paths had read
-0.18 ns after the second repair.

The path that is left, as sign-off's extraction reads it before the ECO::

    u_core/u_voter/mark[12]$_DFF_PN0_/Q        0.616   3.564 ^
    fanout7400/X (sg13g2_buf_16, fanout 8)      0.290   3.854 ^
    ...
    fanout2399/X to fanout2393/X (four buffers) 0.676   7.569 v
    _41737_/Y (sg13g2_nand3b_1, 0.084 pF)       0.965   8.615 v
    wire2264/X (sg13g2_buf_8)                   0.451   9.066 v
    ...
    u_core/u_voter/source_pending[13]$_DFF_PN0_/D       10.114 v
    slack                                               -0.824

Paths from ``source_pending`` back into ``source_pending`` miss too (-0.32 ns
from bit 0), so a later clock at those flops would not help. The next-state
logic needs another register stage or a shorter form, which changes the RTL.

ECO route, trial
----------------

The first trial legalized the ECO's 210 hold buffers and 70 repair buffers
with every cell free. 3,647 nets were routed globally again and 4,217
detailed, and the route stood at about 1,500 violations from its fifth
iteration on; it was stopped. The ECO now locks the cells that a step leaves
as they were while it legalizes (commit 23c0300). In the second trial 49,990
cells were locked, 1,326 nets were routed globally again and 1,665 detailed,
and the route ended its 30 iterations with 1,062 violations, which the stage
refuses::

    Error: eco.tcl, 72 eco.tcl: detailed routing ended with 1062 violations

1,045 of them are shorts, nearly all in the east and north-east I/O ring
(x above 2,200 um): ring supplies (``IOVSS``, ``IOVDD``), pad fillers and the
``cfg_data[0]`` pad shorted to core nets such as ``_08300_``, and to nets of
the ECO. The main route had none, so the ECO's session routes into the ring,
where the flow's own global route does not. That is the next fix of the ECO.

Layout
------

runs/layout_chip_c20.png is C20's routed DEF before the ECO
(scripts/layout_picture.py): the eight SRAMs (orange) in two rows above and
below the matcher (green), the east logic in its column, the empty keep-out
in the north-east corner and the pad ring (grey).

Sign-off's timing checks, trial
-------------------------------

``signoff run signoff/chip.toml --only parasitics,slack,clocks,electrical,corners
-j 6`` on C20's routed database before the ECO (chip-final's commands by
hand, in the trial's folder):

====================================== ============================================
item                                   result
====================================== ============================================
setup, func, slow                      -0.824 ns, 157 endpoints (voter, above)
recovery, func, slow                   -0.073 ns, 1 endpoint (bank 3's BIST port)
hold, func                             -0.028 ns slow (SRAM data), -0.104 ns
                                       typical and -0.163 ns fast (``spi_mosi``
                                       into the SPI shifter, 26 endpoints)
output setup, shift                    -3.809 ns slow, -0.578 ns typical, 8 of
                                       16 pins (``cfg_data``, ``cfg_frame`` and
                                       ``gnt_frame``)
hold, shift                            -0.028 ns slow, -0.074 ns fast (32
                                       endpoints, ``u_mbist/ev_fail`` into SCD)
port skew, gnt_div / cfg_div           0.632 / 0.574 ns against 0.5 ns: the frame
                                       latches' gates at 3.518 / 3.395 ns, the
                                       means 2.886 / 2.821 ns
fanout                                 ``clkbuf_0_u_core/pa_clk_int`` 32 and
                                       ``clkbuf_0_clk_tap_south_net`` 16 against 8
slew, capacitance                      128 pins over 2.507 ns at slow (worst
                                       5.82 ns on nets held by case analysis in the
                                       flow), 3 SRAM ``B_DOUT`` pins at 75.7 fF
                                       against 64 fF
corners, parasitics                    pass
====================================== ============================================

The ECO's hold steps cover the hold rows in func and shift, and its sizing
the setup row in part (above). The others need changes before the next
build:

* The shift mode's output setup misses at the pins behind the pin latches,
  which open on the falling edge of the shift clock, so those pins change
  about 33 ns after the rising edge at the slow corner, while the shift
  constraints strobe every output 30 ns after it. The scan outputs on
  ``gnt_data`` leave through the test multiplexer after the latches and
  pass. The pins that carry no scan data are not strobed by the tester, and
  sdc/chip_shift.sdc should say so, with its reason, rather than time them.
* The frame latches sit away from their buses' data latches, and their clock
  arrives 0.5 to 0.6 ns after the bus's mean.
* Two leaf nets of the tree builder drive 16 and 32 sinks, beyond IHP's
  fanout limit of 8.
* The flow leaves nets under case analysis unrepaired, and sign-off's slew
  check counts them.

Clock tree, routed
------------------

``make timing-clock`` on the same trial (flat timing of both levels with
sign-off's extraction, the matcher's ECO'd netlist and its SPEF of M22), in
ns from the ``clk`` pin:

========= ================== ================== ==================
mode      slow               typical            fast
========= ================== ================== ==================
func      2.986 / 0.597      1.914 / 0.393      1.307 / 0.291
shift     2.986 / 0.725      1.914 / 0.484      1.307 / 0.353
========= ================== ================== ==================

Insertion / skew over every register and SRAM clock pin of both levels
(C15: 3.773 / 0.854 ns in func at slow). Insertion is within the
specification's 3.5 ns at every corner and mode, and skew within 0.6 ns
everywhere but shift at the slow corner, where peer A's receive
flops (``u_xchg_rx_a``, 2.261 ns) arrive 0.725 ns before bank 3's read path
(2.986 ns). The matcher's registers sit 1.942 ns behind its pin (2.389 to
2.814 ns). The divided clocks' registers arrive at 2.624 to 2.802 ns. The
check fails on the shift skew alone.

C21, the sign-off build again
-----------------------------

``make signoff`` on commit e28117c ran the matcher's ECO and its three
timing views again (both stamped PASS, not judged again), then the chip's stages from
synthesis. Global route read exactly what C20's had read: the step's own
repair, then -0.44 ns after the first round of the second repair and
-0.18 ns (TNS -0.55 ns) after the second, at the slow corner alone. The
stages run with pinned thread counts, so a stage repeats its results, and
C21's detailed route went through the same first pass and antenna rounds
as C20's and was stamped PASS after 83 minutes, and chip-final after it. The
ECO stage that followed ran the ECO script of commit e28117c, before the
cells were locked, and it was stopped, since the next invocation on a later
commit runs the stage again with the locking script. ``make signoff``
carries on from chip-eco.
