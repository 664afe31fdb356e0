Chip C33 and matcher M30: the build with the bank and two-copy mends
====================================================================

C33 is the chip on the RTL of commit 21351ae, built from an empty build
folder on a replaced machine with six threads a stage. The RTL of commit
9e50aed differs from it only in the order of the counter bank's
declarations, which the four-state test's stricter reader needs. The RTL changes since
C31 address findings F1, F2, F4 and F5 of the design review, of which F1
and F2 stay open (card tests T4 to T6, runs/chip_c34.rst). Each bank issues
its queued operations (repairs, local decrements and software queue
commands) ahead of increments and keeps an increment that meets one in a
16-entry buffer, and its idle flag, which ``loc_start`` waits for, covers the
queued operations alone. The voter replaces the two-copy repeat rule with
the suspect rule (interface specification, Vote), with 48 bits kept at each
vote. The matcher's RTL and the flow's scripts are those of C31. M30 is the
matcher built again by the same stages.

Tests on this RTL
-----------------

=========================================== ================================================
run and command                             result
=========================================== ================================================
B19, ``signoff run`` with ``lock,design,    bench 19 of 19 items (233 s), coverage 99.85% lines
bench,coverage,mutants`` at four jobs       (1336 of 1338), 98.75% branches (553 of 560),
                                            mutants 28 of 30 and 17 of 20 (752 s)
K15, ``card-short -j3``                     431 passed, 0 failed; latency at most 62.1 cycles;
                                            increment buffer at most 3 of 16 (T2)
K15l, ``card-long -j3``                     887 passed, 0 failed (T2 on all eight banks: 65);
                                            increment buffer at most 4 of 16
K16, T2, T3, S7 and S8 on the RTL of        T2 15 passed, 2 failed (94 of 294 and 87 of 292
commit a687a0b (``-DCARD_NO_INC_BUFFER``)   slots late, launched up to the pop + 22); T3 15 of
                                            7395 slots late; S7 9 passed, 10 failed (S7.6: 352
                                            of 392 cells configured); S8 16 passed, 4 failed
``make unit-bank``                          178,359 and 175,533 (five classes) passed; the
                                            bank of a687a0b fails 10,122, and the bank of
                                            commit 6e4c414, without the full-buffer rule,
                                            fails the case past the traffic limit
``make ci-model unit-voter unit-link``      57 model tests, voter bench 120,538 passed
=========================================== ================================================

In K15, T2 (16 requests a slot for one bank at full rate, copy 1's schedule
wrong at that bank's inputs in 75 of 100 slots) now launches every grant
frame 16 or 17 cycles after its pop, with the first beat 19.51 to 21.50
cycles after the mark at the pins. The victim's ``loc_start`` comes at the
pop + 4 at the latest, every request is configured exactly once and all 128
queues of the bank read 0 after the drain. On the RTL of a687a0b the same
case launched 94 of 97 of the victim's frames late.

Build
-----

``make chip-eco FLOW_THREADS=6`` from 00:15 UTC, after ``make match-abstract
FLOW_THREADS=6`` (22:29 to 00:07 UTC). An invocation with
``FLOW_THREADS=8`` at 00:07 changed the stage keys and ran match-synth and
match-floorplan again before it was stopped in match-place. The matcher's
routed, ECO and abstract results were untouched (their files date from the
first invocation), so the stamps were written back with the keys of the
first invocation from the stage record, and the chip stages ran on those
results.

================= ============================================================
stage             result
================= ============================================================
floorplan         42,740 top and 27,603 matcher logic cells at 52.0%: die
                  2788 x 2515 um (7.0118 mm2), core 2087.04 x 1814.40 um,
                  aspect 1.109 (C31: 36,556 top cells, 2663 x 2515 um)
global route      no overflow, 5,182,408 um, 14 min; the setup repair at
                  global route ended at +0.11 ns on the estimate with the
                  forwarded outputs set aside (-2.65 ns with them, the corner
                  mix that the stage's comment explains)
detailed route    0 violations after 7 passes (42,821 after the first), 1 h
                  57 min on six threads, 4,073,085 um, 458,740 vias; the
                  check after it finds 43 nets with antenna violations,
                  which the ECO's route step repairs
ECO (E17)         first round, on sign-off's extraction of the routed chip:
                  setup -0.55 ns at slow (TNS -14.87 ns), hold +0.01 ns at
                  slow and -0.05 ns at fast in func; one register moved to a
                  nearer clock leaf, 464 detour repeaters on 132 nets round
                  the matcher, 307 buffers and 157 hold buffers, 2,360 nets
                  routed again (17,431 violations after the first pass of
                  that route, none after it, and antennas repaired to none
                  in two rounds). The second round's extraction read
                  setup -0.33 ns (TNS -1.90 ns) and slow hold +0.18 ns;
                  the round had not ended when this record was written.
================= ============================================================

M30, ``make signoff-match FLOW_THREADS=6`` (00:15 to 00:43 UTC): SIGNOFF
PASS, 28 checks, setup +0.039347 ns, hold +0.034207 ns, 21.883 mW, 36,103
synthesized cells, the same figures as M28 in C31's build.

What is open
------------

The ECO had not finished when this record was written, so C33 has no
timing after its ECO, no pin stage, no finished GDS and no sign-off run.
The path from the banks' idle flags through the idle joins to
``loc_start``, among the worst of C30 and C31 before their ECOs, is the one
to watch in the later rounds, since the die is 125 um wider than C31's.
The increment buffer and the operation queue of each bank are two FIFOs of
the same shape (``duplicates`` lists them), which one small module could
serve at the next RTL change.
