B9, U8, K11 and X3: bench, mutants, card and four-state test on the merged voter
================================================================================

The voter's operation ports take their pair inputs and pending mask from
registers (run B8), and the marked class query of RR4 closes the banks with
marked undos to local decrements (run K10) through ``local_blocked`` in the
pending mask of a local phase. Both now hold at commit d41c9a0. The
registered mask of a local phase is loaded with ``local_next &
~local_blocked_next``, where the blocked set is built from the next state of
``marked_wait``, ``mark``, ``mark_entry``, the undo mask, the buffered
entries and the pair inputs.

One term has no next state inside the voter. A ``loc_done`` with marks set
undoes the marked entries in its own cycle, and the combinational mask
closes their banks in that same cycle. The registered mask leaves this term
out, because ``loc_start`` waits for the voter's ``busy`` to fall and a
local phase follows a cycle with ``loc_done`` or local decrements pending,
both of which hold ``busy`` high. A ``loc_done`` therefore never comes in a
local phase.

Equivalence
-----------

A one-off miter of the voter of commit 663863d (RR4, with the combinational
selection) against the merged voter, with every output compared in every
cycle after reset, was proved with SymbiYosys (abc pdr, 1,281 s). Its inputs are free, except that a ``loc_done`` must follow a cycle
with ``busy`` low since the previous ``loc_done``, as the slot controller
ensures. Without that condition the same miter fails in 8 cycles, on a
``loc_done`` in a local phase one cycle after a release set a mark, which is
the term above.

Bench and mutants
-----------------

B9 and U8 are ``signoff run signoff/chip.toml --only
lock,design,bench,mutants -j 2`` on commit 5394c98 (lock not applicable in
this checkout)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 990 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

The worst latency is 62.49 cycles in the workload, as in B7 and B8. U7
reported 62 on commit 663863d, which did not yet hold the timing fixes of
B7.

================================ ============ ============ ============
figure                           U6           U7           U8
================================ ============ ============ ============
draw over all modules, caught    26 of 30     26 of 30     26 of 30
control draw, caught             16 of 20     19 of 20     17 of 20
================================ ============ ============ ============

Every survivor has been seen before. The four of the full draw are those
of U4. In the control draw, 98 (``last_accept`` inverted as the load of
``loc_first``) is U7's, and 104 (``!banks_ready`` stuck at 0 in the queue
read) and 106 (``q_reading`` set at the handover of a queue write) are
U5's and U6's. Their reasons are in the records of those runs, and no
mutant lies in the voter.

Card
----

K11 is ``make ci-model ci-unit ci-card`` on commit 5394c98::

    slot_cycles           32.0    32.0  ok
    latency_cycles        63.0    64.0  ok
    schedules per second: 4.297 million
    card-short: 273 passed, 0 failed, worst latency 62.1 cycles
    FIGURES PASS

The model tests and vector check, the bank, link, voter and matcher benches
passed as well. The voter bench makes 95,924 checks, as many as it makes on
commit c9d9b14. The card now counts 273 checks where K9 counted 205, because
it holds the repair-rule tests RR1 to RR4 of K10, and they pass on the
registered ports.

============================= ============ ============
figure                        K9           K11
============================= ============ ============
card checks passed            205 of 205   273 of 273
slot, core cycles             32.0         32.0
latency, card                 62.1         62.1
============================= ============ ============

X3 is ``make xprop`` on commit 5515202: no control output is unknown after
reset (``XPROP PASS``, 1,348 samples), and the copy without the alarm reset
is still reported unknown.

The voter's registered pending mask matches the combinational one only while
no ``loc_done`` comes in a local phase (the equivalence proof assumes it). The
card test now counts such cycles in every copy and fails any test that sees
one. On ``card-short-r1`` at seed 1 it reads 0, 0 and 0; a scratch copy of the
test with the condition widened to ``loc_done || phase_local`` fails it
(1,037 in each copy), so the check can fail.

Not run
-------

The chip flow past synthesis on the merged RTL, and ``card-long``.
