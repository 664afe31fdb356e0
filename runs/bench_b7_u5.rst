B7, U5 and K8: bench, mutants and card on the timing fixes
==========================================================

The RTL of the queue read registers, the forwarded buses' pin latches and
the bench's reset exit checks, at commit 40dbd2d.

B7 and U5 are ``signoff run signoff/chip.toml --only lock,design,bench,mutants
-j 3`` (lock not applicable in that checkout)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 704 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

K8 is ``make ci-card``: the workload's figures and the card's short groups::

    slot_cycles           32.0    32.0  ok
    latency_cycles        63.0    64.0  ok
    card-short: 205 passed, 0 failed, worst latency 62.1 cycles

======================== ============ ============
figure                   before (F1)  after
======================== ============ ============
slot, core cycles        32.0         32.0
latency, bench           62           63 (62.49)
latency, card            61.6 (K7)    62.1
======================== ============ ============

The latency grows by half a cycle because it is counted to the first beat at
the pins, which now comes on the forwarded clock's falling edge.

U5 left seven survivors, within the bars. Six lie outside the changed code
and were drawn again by the new text. The seventh, ``!banks_ready`` stuck at
0 in the queue read of ``katun_core``, keeps a read that a core reset cut
short from completing. Its completion only clears ``q_reading``, the SPI
registers have already dropped the command when ``CTRL[0]`` or ``CTRL[1]``
rose, and the next command's handover sets ``q_reading`` again, so we found
no input sequence that shows it at the pins. It stays listed as a survivor.
