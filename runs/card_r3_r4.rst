Card K5 and K6: a copy that lost a vote
=======================================

K5 runs the card test's R4 (a grant pointer of copy 1 flipped under full-rate
traffic) at seeds 1 to 12. K6 runs R2 and R3 (a wrong local schedule in copy 1
for one slot) at seeds 1 to 12, once with the usual mark spacing and once held
at 33 request cycles. Both call the card test's binary directly
(``Vcard_tb +tests=r4 +seed=N`` and ``+tests=r2,r3 +seed=N``, with
``+spacing=33``) at commit 817e428. The figures before are the same runs at
commit 7c52ebb.

R4 at seed 4
------------

A traced rerun at 7c52ebb, copy 1 being the victim (times in ps, ``s`` the
victim's slot count)::

    T 29723664 c1 s118 op  undo (2,10,c0)
    T 29730936 c1 inc bank1 99
    T 29745480 c1 inc bank1 70
    T 29760024 c1 query input10=2 status(2,10)=0000
    T 29767296 c1 write (2,10,c0) = 1
    T 29774568 c1 release repair=1400 mark=1400 class_valid=1008 waiting=0000 floor=1000

The vote of slot 116 had marked copy 1's own (2, 10, 0) of slot 117, and its
undo went to bank 1 at 29723664. The bank took two requests ahead of it, so
the undo was written one cycle after the class query of vote 117 had read
the queue as empty. Output 10 got no floor decrement, copy 1 kept a cell of
(2, 10, 0), requested it in every slot after the drain and lost every vote
(MISMATCHES 13, then 20). The RTL broke the plan's rule that the class is read
only after the undo has reached the status matrix.

We tried two waits for the query. Waiting for every bank's idle (a8406e3)
passed seed 4, but it held a marked release for 14 cycles while requests came
in, and at seed 1 the victim's grant frames started up to 5.4 cycles late.
Waiting for the banks' queued operations alone (fcca4e5) kept the frames on
time, but the sign-off bench then failed its peers, reset_pin and reset_soft
runs. Both are out again (817e428), and the hazard is listed in the design
review. With the new repair rules seed 4 no longer reaches it.

A gap in the rules
------------------

Three model copies on random traffic with short queues (300 runs each of a
pointer flip and of a wrong schedule, under three pointer rules, from a
script that is not kept) left the victim one cell over after the drain in 15
of 1,800 runs. A marked entry takes its voted decrement at its own vote from
the status bits, but where the next slot names the same pair again, that
slot's own decrement has already taken the cell. The marked entry now uses
that waiting decrement and passes the mark on (model test
``test_marked_entry_passes_its_mark_to_the_next_slot_on_the_same_pair``,
voter bench case "marked entry, same pair next"). After the change none of
the 1,800 runs left a cell over.

R3 and the rejoin bound
-----------------------

K2's 6 slots came from the pointer repair. A lost output moved its pointers as
for a first-iteration accept, and where the majority's match came from a later
iteration the victim set pointers that the majority never moved. The model
test of one wrong schedule showed it: slots 3 and 5 differed, not slot 3
alone. Now a lost output moves the pointers where the victim's own entry was a
first-iteration accept, or where its own first iteration gave the voted input
to another lost output. The interface specification derives the bound from
these rules: one slot, while the queues that the lost outputs touch hold two
cells or more. R2 and R3 check that bound. Their pool gave each queue a class
at random, which left the top class of each output at one cell, and R3 then
needed 2 slots in 4 of 12 runs (a queue (7, 1, 3) of one cell served a slot
late). The pool now gives each output one class and each queue a request in
every round.

Results
-------

R4 (K5), slots until the victim agrees (bound 16) and its MISMATCHES after the
drain:

===== ========================== ==========================
seed  7c52ebb                    817e428
===== ========================== ==========================
1     1, 2                       1, 2
2     2, 3                       2, 3
3     0, 0 (no decision changed) 0, 0 (no decision changed)
4     31, 20, drain fails        5, 10
5     2, 3                       13, 6
6     3, 6                       3, 6
7     1, 2                       1, 2
8     8, 12                      8, 12
9     1, 1                       1, 1
10    1, 1                       1, 1
11    4, 12                      31, 57
12    1, 1                       1, 1
===== ========================== ==========================

R2 and R3 (K6), slots until the victim agrees:

======================= ========================= =========================
runs                    7c52ebb (bound 4)         817e428 (bound 1)
======================= ========================= =========================
R2, 24 runs             1 in every run            1 in every run
R3, usual spacing       1 to 3                    1 in every run
R3, 33 request cycles   1 to 14, 3 runs over 4    1 in every run
======================= ========================= =========================

At 817e428, seed 11 of R4 misses its bound (the new pointer rule trusts a
first iteration that the flip had made wrong, see the design review), and
seed 3 fails the rejoin check because the flip changes no decision. Every
other check of these runs passes, counts equal after every drain.

Also at 817e428: ``make model-test`` (27 passed), ``bench-vectors-check`` (no
difference after the vectors were regenerated), ``unit-voter``,
``unit-bank-cnt``, ``xprop``, ``figures`` with ``card-short`` and
``figures-bad``, and ``signoff run signoff/chip.toml --only lock,design,bench``
(design 14 of 14, bench 18 of 18, lock not applicable in this checkout). Not
run: ``card-long``, R5 to R8 beyond card-short's seed, the mutants and the
gate-level bench.
