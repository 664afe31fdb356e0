Chips C22 to C24: the sign-off misses of C20 in the flow, and the voter's vote path
===================================================================================

C20's routed chip, judged by sign-off's checks outside the record, left
misses that the flow and the constraints could remove (runs/chip_c20.rst).
C22 is a trial of those changes, C23 the sign-off build on them with the
voter's shorter pending mask (run D2), and C24 the sign-off build with the
vote's reduction split at its register as well.

Changes
-------

========================================= ====================================== ======================================
miss on C20 (sign-off's extraction)       cause                                  change (commit dc406bd unless named)
========================================= ====================================== ======================================
slew at 128 pins (5.8 ns), 0.74 pF on one ``test_mode`` is held at 0 by case      a receiver at the ``test_mode`` pad,
net, in both modes                        analysis in the flow, so the repairs   and two repair passes after global
                                          left its nets alone                    placement with the case analysis
                                                                                 lifted, also at global route and in
                                                                                 the ECO (fc46b9a)
fanout 32 and 16 on two tree buffers      the tree builder left two roots        buffers over 8 loads get a level of
                                          driving all their leaf buffers         buffers below them, as in the matcher
SRAM ``B_DOUT`` at 75.7 fF of 64 fF       routed wire over the estimate          the repairs keep 20% below each
                                                                                 capacitance limit (``CAP_MARGIN``)
output setup in shift, -3.81 ns at        the pin latches pass data while clk    those pins timed from clk's falling
``cfg_data``, ``cfg_frame``,              is low in test mode, so these pins     edge, as the tester strobes them
``gnt_frame``                             settle after the falling edge          (interface specification, Errors and tests)
port skew 0.632 and 0.574 ns at the       the latches are clocked on the         listed as a timing offset in
pin latches                               divided clocks' falling edge, by       signoff/chip.toml
                                          design
setup -0.82 ns at ``source_pending``      20 cells of next-state logic, and the  the voter's pending mask (run D2),
                                          flow's estimate 0.64 ns short of the   a 0.3 ns setup margin at global route
                                          extraction (below)
ECO route refused, 1,062 violations in    the ECO's global route cut the         no capacity margin, 30 passes, and a
the east I/O ring                         capacity that the kept wires had left  stop on guides into the pad ring
                                          a second time, and with overflow it    (f3cdf47)
                                          used the pad ring
========================================= ====================================== ======================================

Each change was tried on C20's data before it went in:

* Two repair passes on C20's placement with ``test_mode`` lifted took the far
  loads of its nets from 3.4 ns to 0.37 to 0.42 ns of slew. The first pass
  alone left 3.4 ns on the long wires of its own fanout buffers.
* ``signoff run --only clocks`` on C20 with the offset listed passed 19 of 19
  items (324 s), with the note that 14 listed registers are not held to the
  mean arrival.
* ``signoff run --only sdc,constrained,exceptions,slack`` on C20 with the
  new shift constraints passed ``sdc``, ``constrained`` and ``exceptions``,
  and every ``output_setup`` item in shift.
* The ECO's route step on C20's data ended with no violation in its seventh
  pass and stayed clean through two antenna rounds (1 h 19 min on four
  threads, +1.2% of wire). Its global route ended with no overflow where the
  old settings left 667.

Estimate against extraction
---------------------------

On C20's routed database before its ECO, at the slow corner in func, the
flow's placement estimate (fitted wire RC) against sign-off's extraction:

================================================ ============ ============
figure                                           estimate     extraction
================================================ ============ ============
worst setup slack                                -0.47 ns     -0.82 ns
setup TNS                                        -5.78 ns     -35.10 ns
slack at ``source_pending[13]``                  -0.175 ns    -0.824 ns
clock at ``source_pending[13]``                  2.803 ns     2.587 ns
clock reconvergence credit on that path          0.303 ns     0.109 ns
net of the ``nand3b_1`` on that path (_05338_)   0.05 pF      0.08 pF
reset net ``reset_net_1_1_5``                    0.35 pF      0.49 pF
reset net ``reset_net_1_0_42``                   0.14 pF      0.15 pF
``mark[12]``'s fanout net (net7399)              0.25 pF      0.27 pF
================================================ ============ ============

The flow's repair at global route had left -0.18 ns on its own estimate.
About a third of the gap on the worst path is the clock, whose leaves the
estimate places later at the capture flops, and most of the rest is wire
that the router took round other nets. The repair at global route therefore
aims 0.3 ns past zero. It could not reach that on the voter's paths (below),
and it took 26 to 57 minutes where C20's took 8.

C22, trial
----------

C22 is ``make chip-final`` in a scratch folder on commit dc406bd with C21's
matcher copied in (no record), four threads. It keeps C20's voter.

* Placement: the same as C21 (-1.61 ns at ``cfg_data[2]``, both corners
  loaded). The second ``test_mode`` pass buffered 26 nets.
* Tree: the peer A receive tree's root and the south tap's root were split
  (32 loads over 4 buffers, 16 over 2). Balance target 2.834 ns, 51 delay
  cells.
* Hold sessions: func slow -0.49 ns to +0.05 ns (215 buffers), func fast
  -0.04 to +0.05 ns (118), shift fast +0.03 to +0.05 ns (4), shift slow
  +0.07 ns.
* Global route: no overflow; setup -0.71 ns after the first round and
  -0.68 ns (TNS -8.38 ns) after the second, on ``source_pending`` (C20:
  -0.44 and -0.18 ns). The detailed route was stopped in its second pass
  (21,952 violations after 80 minutes) when C24 needed the cores.

C23, sign-off build, voter of run D2
------------------------------------

C23 is ``make chip-final`` in the sign-off build folder on commit d7df755,
after the matcher's stages ran again with the same keys as in C21.

* Placement: -1.76 ns at ``cfg_data[2]`` (both corners loaded).
* Tree: balance target 2.853 ns, 51 delay cells. No tree buffer drove more
  than eight loads, so nothing was split.
* Hold sessions: func slow -0.62 to +0.05 ns (256 buffers), func fast -0.09
  to +0.05 ns (124), shift +0.06 and +0.07 ns with none.
* After the tree (placement estimate, slow corner alone): the voter's
  ``source_pending`` +0.11 ns, where C20 read -0.175 ns on the routed chip
  with the same estimate. The new ``undo_now_any`` read -0.39 ns. Its cone
  runs from the peer windows through the vote's compares, which fan out to
  all 16 lanes, into a 16-input OR of weak cells (``nand4_1``, ``a221oi_1``,
  1.5 ns from the lanes to the flop).
* Global route: setup -0.55 ns after both rounds (TNS -1.25 ns), at
  ``undo_now_any``. One overflow on Metal2 was left to detailed routing.
* Detailed route: the first pass left 43,875 violations after 28 minutes on
  eight threads, and the second stood at 28,763 when the build was stopped
  to give C24 the cores, since C24's RTL replaces C23's.

C24, sign-off build, vote reduction split
-----------------------------------------

Commit 20ff24b splits ``undo_now``'s reduction at its register: four flops
each hold the OR of four bits, and the last OR joins the OR of
``undo_pending`` behind them, which already ends at the phase selects. The
voter's equivalence proof against commit 6de34b5 (``make voter-equiv``, with
an invariant for each flop) passes in Yosys's SAT, base case and induction
step at length 1, and fails when one flop leaves out a bit. Sign-off's bench
passes 19 of 19 and the mutants 26 of 30 and 17 of 20, as in U9, and the
voter's unit bench 95,924 checks. The card test passes 280 of 280 and the
four-state test passes.

C24 is ``make chip-final`` on commit 20ff24b in a build folder of its own,
which holds the matcher's stages of C23 with their stamps, so that C23's
folder stayed as it was. runs/signoff_record.txt holds its stages as the
record gives them.

* Placement: -2.01 ns at ``cfg_data[1]`` (both corners loaded).
* Tree: balance target 2.900 ns, 51 delay cells, nothing split.
* Hold sessions: func slow -0.49 to +0.05 ns (249 buffers), func fast -0.09
  to +0.05 ns (127), shift +0.05 and +0.08 ns with none.
* After the tree (placement estimate, slow corner alone): setup -0.22 ns
  (TNS -2.66 ns) at ``source_pending[12]``, and -0.007 ns at the split
  reduction's flops. The worst path starts at the matcher's ``loc_done``
  output and carries ``hold10071``, a ``dlygate4sd3_1`` of 0.65 ns that a
  hold session put on that net. Without it the path meets setup with about
  0.4 ns.
* Global route: after all 30 extra passes, 3,353 overflows were left
  (Metal3 1,920, Metal2 915, Metal4 333, Metal5 185), and the wire grew to
  5.98 m against C23's 5.47 m and C22's 5.08 m. The congestion started over
  the matcher, as on C23, and then stayed in the east logic column (x 1,750
  to 2,300 um) and spilled into the pad ring, whose cells have no routing
  capacity. C23 ended the same passes with one overflow and C22 needed 8
  passes for none, with the same flow and nearly the same netlist. Standard
  cells fill 55.5% of the 250 um square at x 2,000 to 2,250 um, y 1,250 to
  1,500 um after C24's placement, against 45.5% on C23, and no other square
  differs by more than 8 points. Most of the difference is the voter: its
  registers take 11,374 um2 of that square on C24 and 6,860 um2 on C23, and
  its unnamed logic cells 15,736 um2 against 12,911 um2. The build was
  stopped before its repair, so that no detailed route starts on it.

H2, the hold sessions on C24's tree
-----------------------------------

H2 ran the four hold sessions again on a copy of C24's tree database, with
the database saved after each, to find the delay cell on ``loc_done``. It and
the one on bank 4's ``rd_data[8]`` came from the func fast session. They
served ``write_ptr`` (+0.028 ns of fast hold against the 0.05 ns margin) and
an SRAM ``A_DIN`` pin (+0.038 ns), and added 0.65 and 0.92 ns at the slow
corner, where those paths then failed by 0.22 and 0.19 ns. Three faults in
the session script let them in:

* The wire RC script's loop overwrites ``corner``, so the fast sessions never
  derated their late delays by 2.2 and timed wires at the slow RC.
* With the derate in effect nothing changed (127 cells again), because a
  ``dlygate4sd3_1`` is 2.6 to 2.8 times slower at slow than at fast and the
  setup times and clocks are not derated. A 0.8 ns setup margin still left 21
  failing endpoints.
* The shift sessions ran on an ideal tree, because shift's constraints never
  propagate the clocks. With the tree propagated, fast shift hold read
  -0.027 ns where the session had found nothing.

The session script now propagates the clocks, sets ``corner`` again after the
wire RC script, and leaves only the shortest delay cell to the fast sessions
(commit 1c91955):

======================================= ================= =================
after the four sessions (estimates)     C24's script      fixed
======================================= ================= =================
slow setup, func (WNS / TNS)            -0.221 / -2.660   -0.014 / -0.039
failing endpoints (with a hold cell)    28 (24)           6 (0)
``source_pending[12]``                  -0.22 ns          +0.03 ns
hold, func (slow / fast)                0.076 / 0.040     0.077 / 0.051
hold, shift (slow / fast)               0.108 / -0.027    0.125 / 0.051
hold cells (area share)                 0.51%             0.57%
======================================= ================= =================

The tree alone read -0.014 ns (TNS -0.024 ns) before any session. The ECO's
hold steps still allow every delay cell, and the wire RC script still
overwrites ``corner`` for any script that sources it, so that a fast session
times wires at the slow RC. That script feeds the matcher's stages too, so it
is left for a change that rebuilds both levels.

Not run
-------

No chip of C22 to C24 was routed to the end, so none of the flow fixes has
been judged by sign-off's checks on its own build. They were judged on C20's
data only, as listed above. The ECO with the new global route ran on C20's
data alone.
