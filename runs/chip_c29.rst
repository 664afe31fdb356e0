Chip C29: routed, two ECO faults found and mended, and its ECO E12
===================================================================

C29 is the sign-off build on the RTL of commit 3df871b (the bank copies of
``counting`` and of the BIST's expected value, the idle joins on each side of
the matcher, and the voter's busy without the ports' ``op_valid``). Its
stages to global route are in runs/chip_c28.rst. This record takes it from
the detailed route on, all on eight threads (``make chip-finish``).

Detailed route
--------------

From 07:07 to 07:52 UTC (45 min): no violation after 8 passes, 3,782,557 um
of wire and 381,547 vias (C28: 9 passes, 49 min, 3,943,005 um).

====== ========== ==========
pass   C29        C28
====== ========== ==========
0      35,211     36,384
1      20,338     21,629
2      18,993     20,270
3      1,755      2,459
4      98         444
7      0          n/a
8      n/a        0
====== ========== ==========

ECO E11, stopped
----------------

The ECO of commit d90087c ran from 07:55 UTC. Each line gives the first
extraction's WNS and TNS at slow in func, the round's last estimate and the
nets that it rerouted:

===== ================================ ============== ==============
round first extraction, WNS / TNS (ns) last estimate  nets rerouted
===== ================================ ============== ==============
1     -0.64 / -17.18                   -0.21          2,433
2     -1.75 / -37.44                   -0.74          862
3     -1.61 / -46.73                   -1.13          270
===== ================================ ============== ==============

The rounds ran away from zero, and the ECO was stopped in the third round's
detailed route (09:19 UTC). A timing session on each round's result with
the next round's extraction (sign-off's slow SPEF, sdc/chip_flow.sdc) showed
two faults of the ECO itself, both made in the first round:

* The second setup repair, which may buffer, strung 22 rebuffer cells one
  after another on a side path into ``u_req_rx/read_entry[15]``
  (``rebuffer10679`` to ``rebuffer10700``, each feeding only the next, none
  in the routed database before the ECO). Their delay is about 2.3 ns at
  slow; the round's estimate read -0.21 ns at its end, and the extraction of
  its result -1.40 ns on that endpoint. The trap is the one the flow's tree
  stage already mends with flow/common/rebuffer_chains.tcl.
* The step that moves a cell across the matcher moved the nor2 ``_61955_``
  from the south side (y 847 um) to the north beside ``_61956_``, since its
  critical input came from ``_61954_`` and its output went to ``_61956_``,
  both north. Its other input came from the south, and its output drove a
  south buffer of two loads (``rebuffer9217``) on the way to ``_61956_``, so
  the path from the request FIFO's ``read_bin[2]`` crossed the die three
  times: wires of 0.3 to 0.6 pF and -1.75 ns at ``inc_addr[11]``, where the
  estimate, which does not see the way round the matcher, read about
  -0.2 ns. The second round's extraction still read -1.61 ns there.

Both are mended in commit 6d7a243: after the buffering pass, each rebuffer
that the step added and that feeds only another such cell is taken out and
the step sizes again without buffering; and a cell moves across the matcher
only if no other cell on its nets lies on its own side. flow/chip/eco_detour.tcl
is now among the ECO stage's inputs, which it had read without being listed.

A trial of the first round with both changes (E11t, in a separate checkout on
C29's routed database, six threads) took out 23 chain cells, kept
``_61955_`` south, and ended at -0.18 ns on its estimate. It was stopped
after that round, when the ECO itself was started again.

ECO E12
-------

The ECO of commit 6d7a243 from C29's routed database, from 09:30 UTC, on
eight threads. Each line gives what its log printed:

===== ================================ ============== ============== ===========
round first extraction, WNS / TNS (ns) chain cells    last estimate  nets
                                       taken out                     rerouted
===== ================================ ============== ============== ===========
1     -0.64 / -17.18                   23             -0.18          2,426
2     -0.60 / -5.81                    19             -0.25          833
3     -0.48 / -8.11                    0              -0.31          219
===== ================================ ============== ============== ===========

The first round also added 173 hold cells in func and 2 in shift, the
second 13, and the third placed 12 repeaters round the matcher. The rounds
no longer ran away. The third round's worst endpoints were still bank 1's
increment address ``inc_addr[8]`` to ``inc_addr[15]``: from the request
FIFO's read pointer ``u_req_rx/read_bin`` through the FIFO's combinational
read of the next entry, the decode of its input and the request check into
the load enable of the eight address flops, by way of cells in the west
(500, 1107 um), the south and the north of the matcher. Behind them came
``inc_addr[43]`` and ``inc_addr[44]`` at about -0.1 ns.

C29s, the piecewise sign-off run on E12's finished chip (every check but
``drc`` and ``record``, with ``--record``), wrote these figures into the
record's table runs/signoff.csv: setup slack -0.539 ns, hold slack
+0.038 ns, 876,058 um2 of cells, die 6.6949 mm2, core 3.5594 mm2, 3,902,540
um of wire, 197.6 mW, 32,743 timed endpoints. The machine was then
replaced, and the build folder with C29s's reports went with it, so no
other verdict of that run is kept and no excerpt of it is in runs/.

The load enable is the one part of that path that the address needs none
of: a bank reads ``inc_addr`` only while ``inc_valid`` is high, and the
request flop beside the address flops gives that for the same entry. C30
loads the eight address copies every cycle, each in a process of its own
with the keep, and keeps the decode for the request flop alone
(runs/chip_c30.rst).

RTL bench and random starts (B15, C29b)
---------------------------------------

B15 ran on the RTL of commit d90087c, which is C29's: ``make bench-starts``
(13 runs from sign-off's random starts, seeds 1 to 3, and all ones) 52 of
52 pass, ``make bench-starts-more`` (seeds 4 to 12) 117 of 117, and
``make bench-resets`` (reset_cross and reset_random from zeros, the four
starts above and seeds 4 to 12) 28 of 28.

C29b is ``signoff run signoff/chip.toml --only
lock,design,bench,coverage,mutants`` on the same RTL, four jobs: every item
passes. The bench passes 19 of 19 items (``bench_slot_cycles`` 32,
``bench_latency_cycles`` 63), lines 99.84% (1280 of 1282; not
rtl/cnt_bank.sv:367 and 368), branches 98.68% (525 of 532), mutants 27 of
30 (90%; 2 more proved equivalent) and 17 of 20 in the control draw (85%).
The survivors are those of the earlier runs: in the full draw, resets
removed from ``u_req_rx.capture_data``, ``u_match.move_class`` and a bank's
``correct_valid``; in the control draw 99 (``last_accept`` inverted as the
condition of the ``loc_first`` loop), 104 (``!banks_ready`` stuck at 0 in
``q_done``) and 106 (``q_reading`` set at the handover). Their reasons are
in runs/bench_b9_u8.rst and the records it names.
