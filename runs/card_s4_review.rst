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

B6: the marked class query and the slot timing
----------------------------------------------

We traced ecc_queue at mark 133 with the bench's verbose output and the
slot controller's, matcher's and voter's signals printed at every ``clk``
edge. The pop of mark 133 (P) is at 402216.14 ns, 3.18 cycles after the
mark. Before the fix (commit c25abb7)::

    402150.70  vote of mark 131    mark=2806, settle count 2, query held back
    402172.52  vote_query          vote + 3
    402187.06  release_now
    402201.60  voted decrements    banks 0, 2, 3 and 7 (P-2)
    402208.88  voted decrements    banks 0 and 7 (P-1), a request to bank 0
    402216.15  pop (P)             bank_idle=60
    402245.24  P+4                 bank_idle=fe, bank 0 still busy
    402252.51  loc_start           P+5
    402281.60  iteration 1         iterations 2 and 3 at 402296.14 and 402310.68
    402325.23  loc_done            P+15, the grant transmitter loads
    402347.04  first grant beat    P+18, 21.18 cycles after the mark

The slot timing moved, so the bench's window of 19 to 21 cycles is right.
The design plan (section Slot timing) fixes ``loc_start`` at P+4 and the first
grant beat at P+16 or P+17, and a copy that starts a cycle late falls out
of step with the other two. The cause is in the voter. With the chained
marks of run K6 most releases of ecc_queue carry a mark, since every pair
holds a cell and the same pairs come back slot after slot. A marked query
waited until the next slot's local decrements had been taken and settled,
and the marked undos were queued behind them, so it went out at the vote + 3
instead of + 1. The voted decrements then reached bank 0 in the two cycles
before the pop, and ``slot_ctrl`` held ``loc_start`` until that bank was idle.

The query reads only the voted pairs, and a local decrement of a voted pair
is a waiting hit, which takes its class from the schedule. So the local
decrements need no wait. In commit fb78b35 undos take the bank ports ahead of
local decrements, and the settle count follows the marked undos alone (their
takes and their cycles under ``op_full``). After the fix::

    402150.70  vote of mark 131    mark=2806, settle count 0
    402157.97  vote_query          vote + 1
    402172.52  release_now
    402187.06  voted decrements    P-4, and P-3 for bank 0
    402245.24  loc_start           P+4, bank_idle=ff
    402317.96  loc_done            P+14
    402332.50  first grant beat    P+16, 19.18 cycles after the mark

The voter unit bench failed at seeds 21 and 43 for the same reason. At seed
21 the last release of the backpressure case started with the ``loc_done``
of cycle 4492. Its marked undo (output 10) waited behind 16 local decrements
under 60% random ``op_full`` and was taken at 4501, and every cycle that any
operation waited restarted the settle count. The query went out at 4511 and
the voted decrements at 4514, and a floor decrement to bank 4 was still held
on its port when the case ended at 4533. With the fix and the same bench, the
``loc_done`` comes at 4483, the query at 4491 and the voter is idle from 4510.

The unit bench now has the case "marked entry, 2 class-3 cells, 32-cycle
slots". Slot 2 decrements at 15 outputs, vote 1 comes 8 cycles after its
``loc_done``, and the case checks that every class query follows its vote by
one cycle and still sees the undo. It fails on the voter of c25abb7 at each of
seeds 1 to 60 ("class query 2 cycles after its vote, expected 1").

======================================================= ======================== ==================
check                                                   c25abb7                  fb78b35
======================================================= ======================== ==================
``signoff run signoff/chip.toml --only design,bench``   bench 18 of 19           19 of 19
ecc_queue, mark 133                                     21.18 cycles             19.18 cycles
``make unit-voter``, seeds 1 to 60 (bench of c25abb7)   2 fail (21, 43)          0 fail
``make unit-voter``, seeds 1 to 60 (new bench)          60 fail                  0 fail
======================================================= ======================== ==================

With the new bench the voter of c25abb7 also fails the backpressure case at
seeds 23, 49, 50 and 57, and "vote while draining" at seeds 8 and 24, where a
second release started while a marked query still waited and overwrote the
first one's copy of the vote. That hazard stays listed in the design review.

Also passing at fb78b35: ``make model-test bench-vectors-check unit-bank
xprop figures figures-bad`` (figures: 32.0 cycles a slot, latency 62.0,
card-short 205 passed, 0 failed, worst latency 61.6 cycles). The card
test's groups r3, r4 and s4 in their long form at seeds 1 to 4 give the
same results as run K7, with R4 at seed 3 failing its rejoin check as
before. Not run: the other long groups, mutants, coverage, the gate-level
bench and synthesis.
