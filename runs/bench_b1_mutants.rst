Bench B1 and mutants U1
=======================

B1 is ``signoff run signoff/chip.toml --only lock,design,bench`` on the RTL at
4 classes (the commit that added this record)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 32 s
    figures: bench_slot_cycles=32 bench_latency_cycles=62

All eleven runs pass. Before B1, four runs failed: reset_pin and peers on a
voter fault (the class of a marked decrement was read before its undo, so a
count of 0 and one of -1 looked alike and a copy kept a phantom cell), and
reset_sweep and registers on two testbench faults (a reset pulse that lost its
length in a forked thread, and requests placed before the SPI reads that
expected them not yet counted).

U1 is ``signoff run signoff/chip.toml --only mutants -j 6`` (7 min 2 s)::

    FAIL  mutants      1 of 2 items passed, 421 s
          fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)

The control draw caught 18 of 20 (90%, bar 70%). The eleven survivors of the
draw over all modules are listed in signoff/pending. Six are lost resets of
registers that are written before they are read, and two are SEC-DED syndrome
compares that the bench's single injected bit (data bit 0) never reaches. The
next bench change is a single-error injection in every bank with the corrected
count read back, at several bit positions.

U2 repeats the mutant run after bench additions to ecc_queue (a single-bit
injection in every bank with the corrected count read back, double errors in
two banks, a queue read over a stale ``QDATA``, ``QCMD`` values that start
nothing, two backlogged inputs whose accept pointers decide first-iteration
accepts) and to reset_sweep (a peer B soft reset released at 16 points of a
slot)::

    all:      22 of 30 caught (73%, bar 85%), 2 proved equivalent
    control:  19 of 20 caught

Eight survivors remain over all modules: five lost resets of registers written
before they are read, a syndrome compare for a data bit that the ``INJECT``
register cannot flip, a status-row enable of the matcher, and the test-mode
bypass of one reset synchronizer. They stay listed in signoff/pending.
