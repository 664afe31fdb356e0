Mutants U4
==========

U4 is ``signoff run signoff/chip.toml --only lock,design,bench,mutants -j 3
--out build/signoff/mutants``, run on the current RTL before and after the
bench changes below. The RTL has changed since U3 (the two-copy rule, the
repair rules and the reset changes), so the draw moved. Before the changes,
at commit b850eac (14 min 16 s)::

    PASS  bench        19 of 19 items passed, 74 s
    OPEN  mutants      1 of 2 items passed, 853 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

After them, at commit 795026e (12 min 14 s)::

    PASS  bench        19 of 19 items passed, 98 s
    FAIL  mutants      2 of 3 items passed, 731 s
            fail pending/all: nothing fails under the pending row chip:mutants:all: remove the row

The draw over all modules passes there with 86.667% (26 of 30, bar 85%), and
the control draw with 90% (18 of 20, bar 70%). With the pending row removed
(the commit of this record, same command, 12 min 2 s)::

    PASS  bench        19 of 19 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 719 s
    figures: bench_slot_cycles=32 bench_latency_cycles=62
    SIGNOFF PARTIAL chip (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, ...

The twelve runs take 2,405 us of simulated time against 2,318 us before
(peers 55 to 65 us, reset_peer 242 to 271 us, test_mode 48 to 87 us), and
25 s of wall time in the sign-off bench on a loaded machine.

=================== ========== ========== =========================
draw                U3         U4 before  U4 after
=================== ========== ========== =========================
all modules         22 of 30   20 of 30   26 of 30
control logic       19 of 20   18 of 20   18 of 20
=================== ========== ========== =========================

Survivors before the changes
----------------------------

Four of the ten survivors are new to this draw: three compares of the voter
on the branches where only peer B disagrees, and the test-mode input of the
request clock's mux. The other six stood in U3 too.

=== ======================================================== ==================== =========================
no. mutant                                                   caught after by      test
=== ======================================================== ==================== =========================
4   ``!own_pa`` stuck at 1 in the mismatch of a vote where    peers                peer B alone out of step
    the peers differ (voter.sv:306)
9   write-pointer synchronizer ``stage1``, bit 1, lost reset  test_mode            clk held through rst_n
16  bit 2 of the low octet sum inverted in peer B's           peers                peer A out of service
    connection count (voter_popcount.sv:23)
25  ``clk`` input of the request clock's test mux stuck at 1  test_mode            requests on clk
27  ``test_mode`` inverted in the peer A ``clk``-side reset   reset_peer           reset after an early
    synchronizer (reset_sync.sv:22)                                                frame's handoff
29  output 6's valid bit inverted in the mismatch of a vote   peers                peer A missing once
    with peer B alone (voter.sv:314)
1   ``u_req_rx.capture_data`` lost reset                      survives             see below
3   ``u_match.move_class`` lost reset                         survives             see below
11  bank 0 ``correct_valid`` lost reset                       survives             see below
30  SEC-DED compare of count bit 11, bank 3                   survives             see below
=== ======================================================== ==================== =========================

Bench changes
-------------

============ ===================================================================
run          added
============ ===================================================================
peers        Peer B out of step alone in two slots while peer A agrees with the
             chip. Peer A missing at one vote in three slots, with peer B out
             of step at output 6 and others, so that the two-copy rule is not
             in force. Peer A out of service for 16 slots, its frames reaching
             neither the chip nor peer B, with peer B out of step in 10 of them
             once both copies report it gone, so that the rule settles each
             difference on the vector with more connections or the lower one.
reset_peer   ``CTRL[2]``, then ``CTRL[3]``, set three times each after an early
             peer frame's handoff and before its vote. The frame leaves 11
             cycles after its mark, about 8 cycles ahead of the chip's own, and
             is handed over about 46 cycles after the mark, within the 12
             cycles before the vote. The write's last bit comes 43.5 to 45.5
             cycles after the mark, so the reset has asserted by cycle 54.5 at
             the latest and holds through the vote (55 to 58). The frame must
             take no part.
test_mode    Both resets hold ``clk`` low from the fall of ``rst_n`` to its
             rise, and six or seven bad-parity requests come in the first
             cycles after each release. The second reset comes with the FIFO's
             write pointer at 18. Twelve bad, misclassed and good requests on
             ``clk`` are counted in ``PARITY_ERRORS``, ``CLASS_ERRORS`` and
             ``DROPPED``. In test mode the bench plays one request entry a
             ``clk`` cycle.
============ ===================================================================

A normal peer frame is handed over 1 to 3 cycles before its vote, less than
the 8 cycles in which a ``CTRL`` write may take effect, so no earlier run
could set a peer reset definitely between a handoff and the vote. That is
why the peer A read-side reset bypass survived U3. The early frame is within
what the specification allows, since a frame takes part whenever its handoff
completes in the 12 cycles before the vote.

In test mode every reset follows ``rst_n`` directly, and ``rst_n`` asserts
asynchronously, so a reset in test mode needs no clock edge. We take that to
allow a tester to hold ``clk`` through the pulse. A register without its reset
then keeps its value from before the pulse. In the mutant the write-pointer
synchronizer of the request FIFO kept bit 1 of the old pointer, the read side
popped past the write side after the release and counted every bad request
twice (``PARITY_ERRORS`` 0x000C against 6 after power-up, 0x000E against 7
after the second reset from a start of zeros). The minimum length of
``rst_n`` in mission mode covers two edges of every clock, so this exposure
exists in test mode only.

``rst_n`` now starts high in every run and falls at 0.5 ns, so that the
power-up pulse has a falling edge when the clock is held. From random starts
(``+verilator+rand+reset+2``) seeds 1 and 2 pass workload, reset_pin and
test_mode, and seed 3 passes those and peers, reset_peer and startup.

The reference model gained three things: a peer whose receiver is in reset
throughout the vote window of a slot takes no part in that vote (before, the
model left such a vote open whenever the reset had started after the peer
frame's earliest start), a copy out of service whose frames reach neither
other copy, and the early frame flag in the slot table. The first tightens
the expected ``PEER_A_MISSING`` and ``PEER_B_MISSING`` counts of reset_peer,
reset_pin and reset_sweep, which still pass.

Survivors
---------

============================== =================================================
survivor                       reason
============================== =================================================
``capture_data`` lost reset    read only where ``capture_valid`` or
                               ``capture_write`` is set, both reset, and loaded
                               on the same edge, so no output differs from any
                               start or clock
``move_class`` lost reset      read only where ``move`` is set, which is reset
                               and loaded together with it under
                               ``vote_move_valid``
``correct_valid`` lost reset   with ``clk`` held through ``rst_n`` it can leave
                               the reset set, but the SRAM capture flop is reset
                               to a clean zero word and the stage's kind and
                               address to a decrement of address 0, whose write
                               the zero fill overrides and whose status update
                               clears a bit that is clear; test_mode runs it and
                               passes
SEC-DED compare, count bit 11  only syndrome 17 reaches it. ``INJECT`` flips
                               word bit 0 (syndrome 3) or bits 0 and 1
                               (syndrome 6), every other write encodes a fresh
                               word, and the zero fill writes zeros, so no
                               legal input stores a word with syndrome 17. The
                               specification also leaves open which data bit
                               ``INJECT`` flips, so a test could not rely on it
============================== =================================================

The two control survivors are ``last_accept`` inverted at the first-iteration
flags, which only a match made in the fourth iteration shows (no run builds a
slot that needs four iterations), and ``!op_valid[b] || !op_full[b]`` stuck at
1 in ``marked_held``, which needs a bank's operation queue full when a marked
undo is handed over.

A note on the peers run: after peer A's outage with peer B out of step in 10
slots, the three copies' local schedules keep differing at 5 to 14 outputs a
slot until the run ends 34 slots later, in the model and on the RTL alike
(``MISMATCHES`` 260). Repeated upsets in the partner under the two-copy rule
leave the pointers of the copies apart, which the rejoin section of the
specification does not bound. No test checks how long the card takes to
agree again.

What was not run
----------------

The gate-level bench, coverage, the card tests and the other sign-off checks
were not run on this bench, so the held clock in test mode has not met a
netlist. ``make bench-open`` (reset_peers) was not run. The local mutant runs
named in the commits used a copy of the draw's mutated RTL built with the new
bench, and U4 repeats them in full.
