Card K7 and bench B4: the two-copy rule after its review
========================================================

The review of the two-live-copies change found two serious faults (design
review T1 and T2). In T1 the rule hung on each copy's own count of missed
votes, so a copy that had lost one link applied it while the other two
still voted three ways. In T2 the rank between the copies was latched from
the counting flags of two slots only, so two lost frames left the copies
with different ranks for good. We now read a gone peer from flag 0 of both
grant frames of the slot and adopt the vector with more connections, then
the lower one, so the choice rests on data that both copies hold. The same
RTL change puts each peer window on its receiver's reset, which closes the
reset_peers defect of run U3.

K7 is the card test on the RTL of commit 36776f6 (merged with the repair
rules of runs K5 and K6): ``make figures`` (card-short at seed 1) and the
groups r3, r4 and s4 in their long form at seeds 1 to 4::

    card-short: 205 passed, 0 failed, worst latency 61.6 cycles
    FIGURES PASS
    s4, seeds 1 to 4: 46 passed, 0 failed (each)
    r3, seeds 1 to 4: 13 passed, 0 failed (each)
    r4, seeds 1, 2 and 4: 12 passed, 0 failed; seed 3: 11 passed, 1 failed
    FAIL R4 rejoin: victim's local schedule agrees again 0 slots after the flip (bound 16)

R4 at seed 3 fails alike on the RTL before the change. Its flip changes no
decision, as run K5 found.

Each finding's test
-------------------

"Before" is the voter without the change: the merge of commit db7e5c1 for
the card test, and the voter of 36776f6 with the change taken out for the
unit bench (behind a wrapper that adds the new ports, so its gone-flag checks
fail too and are left out below).

======== ============================================== ========================================= ====================
finding  test                                           before                                    after
======== ============================================== ========================================= ====================
T1       card S4.4: copy 1 misses copy 2, copy 0 lower  copy 1 configures input 2 at output 5;    pass, queue reads
                                                        queue (7, 5, 0) reads 0, 11, 0            0, 0, 0
T1       unit "two copies, partner sees the third"      31 checks fail                            pass
T2       card S4.5: copy 0 misses copy 1's first        buses differ, copy 0 loses cells,         pass
         frames, backlog on copy 0                      drain and counts fail (4 of 7 checks)
T2       unit "counting flags ignored",                 18 and 12 checks fail                     pass
         "more connections"
T3       flag 0 in every bench run's grant frames       fails at mark 2 of ecc_queue (flag 0 1,   pass
                                                        expected 0)
T5       card S4.6: copy 2 rejoins during a difference  pass (output 5 idle on all three)         pass, same
T6       unit "frame at the window end"                 pass                                      pass
reset    bench reset_peer, both receivers reset         fails at mark 750 (windows on the core    pass, 818 marks
         across a handoff                               reset)
======== ============================================== ========================================= ====================

T4 is a sentence of the interface specification and has no test of its own.
S4.6 shows the outcome that the specification now states for T5: once copy 2
votes, the three entries at output 5 differ, the output is idle on every
copy, and copies 0 and 1 keep their decrements. Read at the end of the case
(seed 1), the queues written with 200 cells held 124 and 142, so both copies
drained cells without sending them. It stays a listed weakness.

The voter unit bench passes at seed 1 (93,895 checks) and fails at 2 of
seeds 1 to 60, in its backpressure case. The repair rules of K5 and K6 alone
fail at 5 of the same 60 seeds, and the voter before them at none. Both
misses are listed in the design review.

The reset_peers run first became a thirteenth bench run. Sign-off's design
check allows twelve::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

The sweep of both receivers now runs inside reset_peer, after the single
peer sweeps.

B4
--

B4 is ``signoff run signoff/chip.toml --only design,bench -j 4 --out
build/signoff/bench`` at commit 4237b75::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        18 of 19 items passed, 44 s
            fail run/test=ecc_queue: BENCH FAIL: 1 errors, after: BENCH ERROR at 402550.700 ns: mark 133: grant frame 21.18 cycles after the mark
    figures: bench_slot_cycles=32 bench_latency_cycles=62

ecc_queue fails the same way with the two-copy change taken out and the
vectors of commit db7e5c1, so it comes from the repair rules of K5 and K6
under the bench's frame timing, which their branch did not have. Before the
settle count came back (commit 817e428), reset_pin, reset_soft, reset_sweep,
peers and ecc_queue all failed on grant frames 23 to 27 cycles after the
mark, with and without the two-copy change. ``make xprop`` passes and its
bad copy fails.

A quick mapping of the voter alone to the slow library, outside the flow,
gives 9,542 cells (131,840 um2) against 9,464 (131,741 um2) without the
change: the second comparison and the three connection counts about
replace the ranks.

Not run: mutants, coverage, the gate-level bench and synthesis of the chip.
The cases where the third copy's frame reaches one live copy only, and two
link faults at once, are not tested.
