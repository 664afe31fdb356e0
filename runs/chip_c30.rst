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

Sign-off's checks on C30 (C30s)
-------------------------------

``signoff run signoff/chip.toml --only`` every check but ``drc`` and
``record``, eight jobs, ``--record``, on C30 after E13 (excerpt in
runs/chip_c30_signoff.txt): 27 checks pass, LVS among them (25 of 25
items), with bench, coverage, mutants, gatesim, equiv, electrical, clocks,
power (198.2 mW) and IR. Two are open, each under its pending row:

* ``slack``: setup -0.592 ns in func at slow on 5 of 13,236 endpoints
  (TNS -1.567 ns): bank 0's ``queue_count[2]`` through the north idle join
  to the matcher's ``loc_start`` (-0.592 ns), the matcher's outputs to the
  voter's ``undo_now_quarter[3]`` (-0.402 ns), the slot control's ``hold``
  (-0.320 ns), the voter's ``pb_preferred`` (-0.147 ns) and
  ``source_input[38]`` (-0.106 ns). On the worst path the nand2
  ``u_core/u_idle_north/_3_`` drives 200 fF at 0.98 ns of slew. Hold misses
  by 0.009 ns at fast, in func and in shift, on one endpoint: bank 4's
  ``rd_data[7]`` to its SRAM's ``A_DIN[7]``.
* ``goals``: die 6.6924 mm2 against the goal of 6.62 mm2.

Each ECO round's slow session printed 376 warnings that nets and pins of
``u_core/u_idle_north`` and ``u_core/u_idle_south`` named in the extraction
were not found, and estimated 48 nets again; sign-off's own session on the
same extraction printed none. So the ECO sized the worst path on its
fitted estimate rather than on the extraction. The next step is to map
those names where the ECO reads the SPEF, then one more ECO from C30's
routed database.

The record's table runs/signoff.csv holds this run's chip figures. DRC on
C30's finished GDS was started beside it on seven jobs; its result is given
below where it ended within this record.

A read of C30's database after the tree (4_cts.odb) finds the same three
trunk buffers without a load as on C26 and C27: ``clk_express_5_1``,
``clk_trunk_south_5`` and ``clk_trunk_east_2``.

Own checks on C30
-----------------

Run on C30's final databases with C30s's extraction and M26's:

* ``make timing-clock`` passes: insertion from the ``clk`` pin 3.097 ns at
  slow, 1.984 ns at typical and 1.362 ns at fast, skew 0.435, 0.286 and
  0.214 ns, the same in func and in shift (C28: 3.135 ns, 0.399 ns).
* ``make timing-hold`` passes: 652 hold buffers, 0.70% of the standard-cell
  area of both levels.
* ``make scan-final`` passes: six chains of 1,568 flops (one of 1,567),
  1,044 a chain in the top and 524 (one of 523) in the matcher, flushed
  without an error; the copy with a held pin moved fails as it must.
* ``make xprop-final`` passes on the final netlists (1348 samples, 4 grant
  and 4 configuration frames, ``STATUS`` 0x0083), and ``make
  xprop-final-bad`` sees its bad copy fail with 790 errors.
* ``make timing-flat`` fails, as its pending row lists: flat, with each
  level's SPEF read once, setup -0.650 ns on 8 endpoints in func at slow
  (TNS -1.830 ns), where the same session by the matcher's views reads
  -0.592 ns; hold -0.009 ns at fast in func and in shift on one endpoint;
  every other mode and corner met.
* ``make timing-slew`` finds no clock-path slew limit in the constraints and
  measures nothing, as before.
* ``make check-outline`` (the first of ``make physical-checks``) passes:
  utilization 52.4% on the floorplan's database against the target of
  52.0%, die 2661 x 2515 um, aspect 1.058, no instance and none of 49,367
  routed signal nets in the keep-out, no signal wire outside Metal1 to
  Metal5.
