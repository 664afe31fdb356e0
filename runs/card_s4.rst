Card K4 and bench B3: two live copies
=====================================

K4 is ``make figures`` (the bench's workload and ``card-short -j2``, seed 1)
on commit 9405963, whose RTL is that of 19eab3a. The card test has a new group
``s4`` in which copy 2 is held in reset, so copies 0 and 1 run as a card of
two (52 s with the binaries built, 3 min 36 s for the card test's build)::

    r1: 52 passed, 0 failed
    r2,r3: 26 passed, 0 failed
    r4,r5,r6: 39 passed, 0 failed
    s4: 28 passed, 0 failed
    r7,r8: 42 passed, 0 failed
    latency: at most 61.6 core cycles from the mark to the first configuration beat
    card-short: 187 passed, 0 failed
    FIGURES PASS

The same card test on the voter before the rule (the RTL of 7c52ebb) fails 12
of the 28 checks of ``s4``::

    S4.1 MISMATCHES 20 20
    S4.1 NO_MAJORITY 20 20
    S4.1 copy 0 pair (2, 5): 21 requests, 11 connections
    FAIL S4.1 cells: copy 0 configured every request exactly once
    S4.3 copy 0 pair (1, 15): 44 requests, 22 connections
    FAIL S4.3 cells: copy 0 configured every request exactly once
    16 passed, 12 failed

With the old voter both copies leave a differing output idle and keep their
own decrements. After the one swapped input of S4.1 their pointers and counts
no longer match, so they kept disagreeing on output 5 and each drained about
half of that output's queues without configuring them. In S4.3 copy 1 came
back from its soft reset with zero counts, and copy 0 kept its decrement at
each of the 202 outputs where they differed.

With the rule each difference is settled at its vote. In S4.1 copy 0 loses one
vote (``MISMATCHES`` 1 and 0), in S4.2 copy 1 does (0 and 1), and in S4.3 copy
1 loses at all 202 outputs while copy 0 never does. Both copies configure every
request exactly once, and their counts agree and are zero after the drain.

============================================ ================== ==================
check                                        voter of 7c52ebb   voter of 19eab3a
============================================ ================== ==================
card test ``s4``, seed 1                     16 of 28           28 of 28
card test ``s4``, seeds 2 and 3              not run            28 of 28 each
``card-short``                               159 of 159         187 of 187
voter unit bench, seed 1                     68 checks fail     74,819 pass
voter unit bench, seeds 2 to 8               not run            all pass
============================================ ================== ==================

The first run of seed 2 failed the setup check of S4.2 (copies 0 and 1 start
counting in the same slot). The card test read a grant frame cut by the reset,
which the frame monitor completes with a bad CRC and its start time from before
the reset. The check now skips such frames, and seeds 1 to 3 pass.

A first draft of S4.1 released copies 0 and 1 one ``clk`` period apart (phases
0 and 3000 ps). Copy 0 then sent its first grant frame one slot before copy 1,
voted alone, fixed its start one slot earlier and showed counting started one
slot earlier, so the rule ranked copy 0 first and the lower vector did not
decide. That is the rule working, but it shows that copies released a cycle
apart can start counting a slot apart. It is listed as a weakness in
doc/design_review.rst, and S4.1 and S4.2 now release both copies together.

B3 is ``signoff run signoff/chip.toml --only lock,design,bench -j 4`` on the
RTL of 19eab3a (50 s), in a build where the lock item had nothing to compare
and reported N/A::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 48 s
    figures: bench_slot_cycles=32 bench_latency_cycles=62

The bench vectors did not change, since no bench run has one peer missing for
more than 4 votes while the other differs. ``make xprop`` passes and its bad
copy still fails.

Not run: ``card-long``, mutants, synthesis and timing of the chip. A quick
mapping of the voter alone to the slow library, outside the flow, grows it from
7,014 to 8,657 cells (101,187 to 111,110 um2). The cases in which the two live
copies see different frames are not tested (doc/design_review.rst, weaknesses).
