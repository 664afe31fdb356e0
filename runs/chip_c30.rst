Chip C30 and matcher M26: the build on commit 2b3fc71
=====================================================

The machine that held C29's build folder was replaced, so both levels were
built again from an empty build folder. C30 is the chip on the RTL of commit
2b3fc71, whose one change since C29 is the increment address copies: each of
the eight banks' copies of ``inc_addr`` now loads every cycle, in a process
of its own with the keep, and only the request flop beside it keeps the
decode (runs/chip_c29.rst, ECO E12). M26 is the matcher, whose inputs have
not changed since M25, rebuilt by the same stages.

RTL bench (B16)
---------------

On the RTL of commit 2b3fc71, ``signoff run signoff/chip.toml --only
lock,design,bench,coverage,mutants`` (five jobs) passes every item: the
bench 19 of 19 (``bench_slot_cycles`` 32, ``bench_latency_cycles`` 63),
lines 99.84% (1282 of 1284; not rtl/cnt_bank.sv:367 and 368), branches
98.68% (525 of 532), mutants 27 of 30 (90%; 2 more proved equivalent) and
17 of 20 in the control draw (85%), with the survivors of C29b.
``make bench-starts`` passes 52 of 52 runs, ``make bench-starts-more`` 117
of 117 and ``make bench-resets`` 28 of 28. A yosys run of the core (``proc``, ``flatten``, ``opt -full``) keeps
eight drivers of ``inc_addr``, one for each bank.

Matcher M26
-----------

``make match-abstract`` from 14:31 UTC on eight threads, then ``make
signoff-match`` (the whole ``signoff run signoff/match.toml``, eight jobs):
SIGNOFF PASS, 28 checks passed, with setup +0.039 ns and hold +0.034 ns,
564,550 um2 of cells and 2,927,300 um of wire, the figures of M24 and M25.

Chip C30 to detailed route
--------------------------

``make chip-finish`` on eight threads, from 16:00 UTC. The floorplan
generator gave 36,530 top and 27,603 matcher logic cells (1,079,552 um2
with scan flops, and 770,133 um2 of SRAM) at 52.0%: a die of 2661 x 2515 um
(6.692 mm2) and a core of 1960.80 x 1814.40 um, aspect 1.058 (C29: 36,599
top cells, 2662 x 2515 um). The tree's balance aimed at 2.912 ns from the
``clk`` pin with 53 delay cells (C29: 2.822 ns, 50). The shift hold
sessions added 54 (fast) and 10 (slow) hold buffers; both func sessions
ended at +0.05 ns. Global route left no overflow (4,779,561 um), and the
second setup repair at global route ended its first round at +0.17 ns on
the fitted estimate, with the forwarded-bus outputs set aside as the step
does (C29: -0.02 ns).

The detailed route ran from 16:26 to 17:49 UTC (83 min; C29: 45 min) and
ended with no violation after 12 passes (36,973, 21,624, 20,065, 1,939,
367, 189, 65, 13, 8, 8, 4, 4, 0), with 3,847,081 um of wire and 385,056
vias (C29: 3,782,557 um, 381,547 vias).

ECO E13
-------

The stage's three rounds on C30's routed database, from 17:53 UTC, eight
threads, by the ECO of commit 6d7a243. Each line gives what the round's
logs printed (flow/chip/eco.tcl and its steps):

===== ================================ ===================================== ============== ===========
round first extraction, WNS / TNS (ns) worst endpoint at the start           last estimate  nets
                                                                                            rerouted
===== ================================ ===================================== ============== ===========
1     -0.72 / -23.26                   ``u_mbist/ev_fail`` (-0.595 ns at     +0.05          2,634
                                       the repair's own first timing)
2     -0.56 / -14.74                   ``u_voter/undo_now_quarter[3]``       +0.14          715
                                       (-0.553 ns)
3     -0.23 / -1.03                    ``u_slot_ctrl/u_counting_bank/q[0]``  +0.04          314
                                       (-0.230 ns)
===== ================================ ===================================== ============== ===========

The rounds placed 349, 57 and 7 repeaters round the matcher and took out
no rebuffer chain; the fast hold step added 32 and 4 delay cells and the
shift step 1 and 7. Bank 1's increment address, E12's worst endpoint, was
not among any round's worst endpoints. The third round started at -0.23 ns
where E12's had started at -0.48 ns.
