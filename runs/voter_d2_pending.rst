D2, Q1, B12, U9, K12 and X4: a shorter next state for the voter's pending mask
===============================================================================

On the routed chip C20, sign-off's slow extraction read -0.824 ns at the
voter's ``source_pending`` (runs/chip_c20.rst), and the ECO's sizing left
-0.36 ns on eight of its bits. The worst path started at ``mark`` and went
through the repair terms, the phase selects and the per-bank ports' ``taken``
into ``local_blocked_next``, about 20 cells. Paths from ``source_pending``
back into itself missed by -0.32 ns, so a later clock at those flops could
not help. Commit c5ffaa6 shortens the next-state logic and moves no cycle.

Cause and fix
-------------

Most of the depth came from ``local_blocked_next``. It was built from the
next state of the marks, the undo mask (after this cycle's takes) and the
pair inputs, and so it carried every deep term of the voter. It is used only
when the next phase is local, and a local phase is chosen only where no undo
is pending or loaded. The undo mask's next state is then empty, and where
the local phase follows an undo phase the registered mask of that phase is
empty too, so no port takes anything. The closed banks are then just
``marked_wait & ~ops_idle``, indexed by the pair inputs of the local entry
(the buffered entry or the new schedule at ``loc_done``).

Two smaller changes go with it. The phase selects tested ``|mark`` and
``|undo_now`` through 16-input reductions behind the entry and vote pointers.
Two new registers (``mark_any``, ``undo_now_any``) now hold them, each loaded
from the next state of its inputs. The next pending mask is written as the
bits kept from the current phase, less this cycle's takes, ORed with the
bits loaded afresh, so that ``taken`` enters at the last gates.

Logic depth
-----------

D2 is ``make voter-depth`` on the voter alone, before
(``VOTER_DEPTH_REF=6de34b5``) and after (commit c5ffaa6). It synthesizes with the chip's area mapping at the
clock period and times with the slow library and no wires, so the figures
compare the two forms and are not the chip's. Arrival in ns at the worst
register of each group, with its logic cells and repeaters (buffers and
inverters):

=================== ======================= =======================
register            before                  after
=================== ======================= =======================
source_pending      3.889 (26 + 12)         2.675 (14 + 8)
source_input        3.200 (11 + 11)         2.431 (4 + 8)
undo_pending        2.692 (17 + 9)          2.540 (12 + 8)
phase_decrement     2.919 (8 + 10)          2.022 (4 + 6)
marked_wait         2.435 (14 + 8)          2.454 (12 + 7)
undo_now_any        none                    3.404 (12 + 12)
pending to pending  3.837 (26 + 11)         2.675 (14 + 8)
=================== ======================= =======================

The voter's area goes from 164,502 to 159,521 um2. ``undo_now_any`` is now
the deepest of these registers, since it follows the vote's compares of the
peer words, as ``cfg_word`` (3.33 ns) does. The worst path into
``source_pending`` is now the pending loop itself, from bit 0 through a
port's pick and the eight ports' takes (report in
build/checks/voter_depth/depth.txt)::

     2    0.247    0.247 v _24416_/Q (sg13g2_dfrbpq_1)
     1    0.108    0.355 v _13752_/Y (sg13g2_nor2b_1)
     ...
     7    0.175    1.225 ^ _13934_/X (sg13g2_buf_4)
     ...
     1    0.063    2.183 ^ _14130_/Y (sg13g2_nand3_1)
     5    0.137    2.320 ^ _14131_/X (sg13g2_buf_2)
     1    0.152    2.472 ^ _14132_/Y (sg13g2_nor2b_1)
     1    0.059    2.531 v _14133_/Y (sg13g2_a21oi_1)
     1    0.144    2.675 v _14161_/Y (sg13g2_nand3b_1)
                   4.167   slack (MET)

The chip's own synthesis (``make ci-chip-synth`` on each commit) gives the
same picture. An OpenSTA session on each ``1_2_yosys.v`` with the four slow
libraries (cells, SRAM, pads and the matcher's M18 views) and
sdc/chip_flow.sdc, ideal clocks and no wires, reads these arrivals in ns
into ``u_core/u_voter/source_pending``, with all cells on the path counted:

=================== ======================= =======================
from                before                  after
=================== ======================= =======================
any register or pin 4.196 (40)              3.125 (18), ``loc_done``
source_pending      4.129 (38)              3.056 (27)
mark                4.035 (34)              2.374 (17)
held_entry          3.999 (29)              2.641 (17)
vote_ptr            3.938 (31)              2.787 (20)
=================== ======================= =======================

The worst paths into ``local_pending``, ``undo_pending`` and
``decrement_pending`` stay at about 27 cells and lose up to 0.17 ns (slack
3.81 to 3.83 ns, against 3.87 to 4.00 ns before). They end the pending loop,
which the change shortens only by its last gates, and the mapping of the
ports' picks differs between the two syntheses.

Equivalence
-----------

Q1 is ``make voter-equiv``: a miter of commit 6de34b5's voter against the
new one (tests/formal), both driven by the same free inputs after a first
cycle in which all three resets are asserted. It asserts every output, every
register of both versions, ``mark_any == |mark``, ``undo_now_any ==
|undo_now`` and that an undo phase's registered mask equals
``undo_pending``. With these the property is inductive over one cycle, and
the default task proves it with Yosys's own SAT solver (``sat -tempinduct``
on the model as SymbiYosys prepares it, 3 minutes)::

    Base case for induction length 1 proven.
    Induction step proven: SUCCESS!

SymbiYosys proved the same miter by k-induction at depth 2 on Yices (task
``prove_yices``, 7 minutes)::

    SBY [voter_equiv_prove] summary: successful proof by k-induction.
    SBY [voter_equiv_prove] DONE (PASS, rc=0)

Yosys's solver works on bits, so neither proof rests on Yices alone. The
widest arithmetic in the miter is the 80-bit comparison of the preferred
vectors, the same in both versions, and no sum is as wide as 64 bits. The
same proof on z3 (task ``prove``) and abc pdr (task ``pdr``) gave no result:
z3 was stopped after 90 minutes in its induction step and pdr after 45
minutes, back at frame 5 on its retries.

The proof fails on a bad input. With the closed banks taken as
``marked_wait`` alone, the induction fails at lengths 1 and 2 in Yosys
(``Reached maximum number of time steps -> proof failed.``), and on Yices
at ``u_new.source_pending == u_ref.source_pending`` (``DONE (UNKNOWN,
rc=4)``). The make target refuses both. With the outputs alone asserted the
proof did not close: abc pdr was stopped after 5 minutes at frame 4, and
ABC's ``dprove`` ended undecided after pairing 2 of 2,048 registers, likely
because every register of both copies starts free.

Bench, card and mutants
-----------------------

B12 is ``make bench`` on commit c5ffaa6: all 13 runs end ``BENCH PASS``. The
voter's unit bench (``make unit-voter``) makes 95,924 checks and passes,
as many as in run B9. Sign-off's bench, ``signoff run signoff/chip.toml
--only lock,design,bench,mutants -j 3 --out build/signoff/b12`` on the same
commit, outside the main checkout, so that its lock item had nothing to
compare (N/A)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        19 of 19 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 1024 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

K12 is ``make figures`` on the same commit::

    slot_cycles           32.0    32.0  ok
    latency_cycles        63.0    64.0  ok
    schedules per second: 4.297 million
    card-short: 280 passed, 0 failed, worst latency 62.1 cycles
    FIGURES PASS

The card counts 280 checks where K11 counted 273, because the watch for a
``loc_done`` in a local phase (commit 65c10e8) adds its own. The new closed
banks leave out the early undos of such a ``loc_done``, as the registered
mask did before, so that watch still guards the same condition.

U9 is the mutants check of that run: 26 of 30 caught in the full draw and
17 of 20 in the control draw. Every survivor is of a kind seen before, the
three lost resets (1, 3 and 11) and a SEC-DED compare of bank 3 (31) as in
U4, and 98, 104 and 106 as in U8. Mutant 28 fell on the new register,
``mark_any`` stuck at 0 in ``early_undo``, and run ``peers`` caught it.

=========================== ================ ================
figure                      B9, U8, K11      B12, U9, K12
=========================== ================ ================
sign-off bench items        19 of 19         19 of 19
mutants caught, full draw   26 of 30         26 of 30
mutants caught, control     17 of 20         17 of 20
voter unit checks passed    95,924           95,924
card checks passed          273 of 273       280 of 280
slot, core cycles           32.0             32.0
latency, bench / card       63 / 62.1        63 / 62.1
=========================== ================ ================

X4 is ``make xprop`` on the same commit: no control output is unknown after
reset (``XPROP PASS``, 1,348 samples), and the copy without the alarm reset
is still reported unknown.

Not run
-------

The chip has not been built on this RTL, so the gain on the routed chip is
not measured. ``card-long``, coverage and the gate-level bench were not run.
