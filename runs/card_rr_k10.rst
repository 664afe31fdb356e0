Card K10: the repair-rule findings
=================================

K10 covers the findings RR1 to RR5 of the review of the repair-rule change and
card test R4's misses of run K5. The card test's binary was run directly
(``Vcard_tb +tests=r4 +seed=N`` for seeds 1 to 12, ``+tests=rr1,rr2`` and
``+tests=rr3,rr4`` at seed 1 and ``+tests=rr3,rr4`` at seeds 2 to 5), with the
unit benches (``make unit-voter unit-bank-cnt``) and the model tests (``make
ci-model``). Figures before are the same runs on the RTL of commit 74b1909, or
with the voter of that commit in the new voter bench.

RR4: the marked undo behind a burst
-----------------------------------

The class query of a marked release waited a fixed 4 cycles after the
voter had handed the undo over, but the bank serves requests ahead of its
queued operations. In the voter bench's new burst case, bank 4 serves sixteen
requests back to back from slot 2's pop + 5, and the old voter's query read
the class before the undo::

    FAIL marked entry behind a request burst, 31-cycle slots, cycle 4094: bank operations differ at 2 addresses
    FAIL marked entry behind a request burst, 31-cycle slots, cycle 4094: floor decrement of a marked entry behind a burst
      query 1 cycles after its vote

Each bank now reports ``ops_idle``, which ignores increments and rises while
its last queued operation is in the update stage. The voter's query waits for
it in every bank that took a marked undo, and holds back the local decrements
of those banks until the query has gone out, so that it waits for the undos
alone::

      query 3 cycles after its vote
      query 5 cycles after its vote
    voter_tb: 96682 passed, 0 failed

The bank bench checks ``ops_idle`` against its cycle model in every cycle
and holds an undo behind 12 increments. With ``ops_idle`` one stage later
than specified it fails (``ops_idle 1, expected 0``, 414 failures). The
card test's RR4 gives output 6 two class-1 cells of input 9 alone, forces
the victim's slot n elsewhere so that slot n+1's match is marked, and sends
sixteen requests of input 8 back to back after mark n+2. At marks 23 and 24
request cycles apart the victim agrees again after slot n, holds no cell over
after the drain, and its ``loc_start`` comes at the pop + 4 in every slot, as
before the burst, at seeds 1 to 5. On the RTL of 74b1909 the same test
misses::

    FAIL RR4.23 rejoin: victim's local schedule agrees again 6 slots after slot n (bound 1)
    FAIL RR4.23 drain: every copy's local schedule is idle again
    FAIL RR4.23 MISMATCHES still: 0 225 0, then 0 233 0
    FAIL RR4.24 counts: 3 queues read on every copy, 1 not zero or unequal

A marked release can now query up to 5 cycles after its vote, later than the
model allowed for. The model now reads a marked release's class over 8 more
cycles of the next slot's requests, so the vector generator moved a few more
requests away from such pairs: ``peers`` and ``reset_pin`` changed, and
``bench-vectors-check`` passes on the regenerated vectors.

R4 at seeds 3 and 11
--------------------

At seed 3 the flip from 10 to 15 changed no decision: the victim's grant
frames equal the majority's throughout. The old check wanted at least one
differing slot, which the specification never promised. At seed 11 the flip
made the victim's first iteration differ, and a repair moved the class-0
accept pointer of input 15 where the majority's stayed (traced in K5), the
trap that RR1 shows in its pure form. The specification now gives no bound for a pointer fault, so R4
checks what it does state: copies 0 and 2 send the same grant frames, every
configuration bus carries their schedule in every slot, the counts are equal
and ``MISMATCHES`` still after the drain, and every request is configured
once. The slots in which the victim differs are printed.

===== ========================= =========================
seed  K5 (bound 16)             K10
===== ========================= =========================
1     1                         1
2     2                         2
3     0, rejoin check fails     0, passes
4     5                         5
5     13                        13
6     3                         3
7     1                         1
8     8                         8
9     1                         1
10    1                         1
11    31, rejoin check fails    27, passes
12    1                         1
===== ========================= =========================

RR1: the pointer trap and its recovery
--------------------------------------

With the traffic of RR1 the victim's class-0 grant pointer of output 2 was
set to 2 at a loc_start. Over the next 12 slots its grant frame differed in
9, its ``MISMATCHES`` went from 5 to 15 while copies 0 and 2 read 0, and the
configuration buses agreed in every slot. A first draft then set and cleared
the victim's ``CTRL[0]`` with the traffic running, and the victim still
differed in 9 of 12 slots after its rejoin. Its first counted slot came after
the majority had served one cell of each served queue, so it stayed one cell
behind on queues that the traffic kept at one cell, which is the first
condition of the bound. The test now stops the traffic at the reset and lets
the card drain. The majority's pointer of output 2 moved to 3 in the drain
(victim 0), as the model test predicts, and with the same traffic again the
victim's grant frames agreed in all 12 slots, with ``MISMATCHES`` at 0 on all
three copies through the drain.

RR2: a higher class before the vote
-----------------------------------

Output 12 had four class-2 cells each of inputs 6 and 9, the victim's first
slot with them gave output 12 to input 0, and a class-3 cell of (6, 12) was
counted in the next slot. After vote n the majority's class-2 grant pointer of
output 12 read 7 and its class-3 one 0, the victim's 0 and 7. The victim's
grant frames differed over 3 slots from slot n, against the bound of one, the
buses carried the majority, and the counts were equal and zero after the
drain.

RR3: two wrong outputs
----------------------

At seeds 1 to 5 the victim's slot with a first-iteration output 3 and a
later-iteration output 0 was forced, output 3 taking output 0's input. After
vote n the victim's grant pointers of output 0 read 0008 (class 0 at 8), the
majority's 0000. The victim's grant frames differed in slot n only, and the
buses carried the majority throughout.

Sign-off bench and mutants (U7)
-------------------------------

``signoff run signoff/chip.toml --only lock,design,bench,mutants -j 3 --out
build/signoff/rr6`` on commit 663863d, the RTL change of RR4 with the
regenerated vectors::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 636 s
    figures: bench_slot_cycles=32 bench_latency_cycles=62

The draw over all modules caught 26 of 30 (U4: 26 of 30), with the four
survivors of U4. The control draw, drawn again since the RTL changed, caught
19 of 20 (U4: 18 of 20). Its survivor inverts ``last_accept`` as the load
condition of ``loc_first`` in the matcher, so ``loc_first`` follows
``first_accept`` in every cycle but the last accept phase. ``first_accept``
loads only in the first iteration's accept phase and clears at the next
start, so in the ``loc_done`` cycle, the only one in which the voter takes
``loc_first``, the mutant holds the same flags. It differs at ``loc_first``
only in cycles without ``loc_done``, which nothing reads, and never at the
chip's pins, so we take it as equivalent at this level and add no test.

Not run
-------

``card-long``, and RR1 and RR2 at seeds other than 1 (their traffic does
not depend on the seed).
