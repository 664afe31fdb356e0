B8, U6, K9 and X2: bench, mutants, card and four-state test on three pipeline registers
=======================================================================================

The global route of trial C17 missed setup on three paths that cross the
die or run through the voter's operation ports in one cycle. The RTL now
has a register on each of them, at commit 6b017bd:

* BIST. The controller's state chose the SRAM address source of all eight
  banks through one select net (1.84 pF across the banks, slack -2.025 ns to
  bank 7's ``A_ADDR[2]``). Each bank now registers the BIST port (select,
  enables, addresses and data) beside its SRAM, and the controller checks a
  read three cycles after it, one more than before. A BIST run takes 2,564
  cycles instead of 2,563. Synthesis merged the eight banks' copies, which
  have the same inputs, back into one set of flops until the register block
  was marked to be kept.
* SPI queue command. ``q_bank`` and each bank's ready met in the grant and
  fanned out to the queue entries of all eight banks (about 260 endpoints in
  C15's sign-off). Each bank now takes its own copy of the command, decoded
  from ``q_bank``, into a request register that replaces the central pending
  flop, so the grant comes on the same edge as before and is decided from
  that bank's signals alone. Reads take as many cycles as before. A write's
  done comes a cycle later, because the handover is seen from the banks'
  registers, which shows nowhere at the pins, since a ``QCMD`` poll is a
  whole SPI transfer.
* Voter operation ports. ``source_from`` selected the pair inputs of every
  port through one AND-OR (an a221oi_1 on 0.115 pF, 1.88 ns, slack -1.105 ns
  to port 5's ``op_addr[0]``). The pair inputs and the phase's pending mask
  are now registers loaded from the next state of their selects and sources,
  so they hold the same value in every cycle and the slot timing is
  unchanged. A one-off miter of the old and new voter, proved with SymbiYosys
  (abc pdr), found every output equal in every reachable state.

Synthesis
---------

``make ci-chip-synth`` before (commit d83081a) and after (6b017bd). The
path delays are from OpenSTA on the synthesized netlists at the slow corner,
with ideal clocks and no wires, so only the logic depth counts.

================================================ ============ ============
figure                                           before       after
================================================ ============ ============
cells, top level (with pads, SRAMs, matcher)     45,131       46,242
flops                                            5,843        6,171
latches                                          14           14
area of the top level, um2                       2,559,056    2,580,590
voter to ``op_addr``, arrival                    3.661 ns     2.827 ns
voter to ``op_addr``, logic cells, no buffers    18           15
worst path to an SRAM address pin, start         BIST state   same bank
================================================ ============ ============

The 328 new flops are the BIST port's 20 in each bank (the 32 data bits are
one flop), the queue command's 11 in each bank in place of the old pending
flop, the voter's 80 and the controller's expected value one stage later.
Its read flag, which has the same input as the banks' read enables, was
merged into one of them.

Bench and mutants
-----------------

B8 and U6 are ``signoff run signoff/chip.toml --only lock,design,bench,mutants
-j 3`` (lock not applicable in this checkout)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 742 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

The draw over all modules caught 26 of 30 (2 more proved equivalent), the
control draw 16 of 20. Of the eight survivors, seven are the survivors of U5
drawn again by the new text. The new one, 106, sets ``q_reading`` at the
handover of a queue write as well as of a read. Only an SPI read raises a
bank's ``rd_valid``, and the next read sets ``q_reading`` again at its own
handover, so the stray flag can end nothing early. It is cleared when a core
reset drops the banks' ready, and then ``QCMD`` is not busy. We found no
sequence of inputs that shows it at the pins, and it stays listed.

``make ci-unit`` passes at commit c591b5b: the bank, link, voter and
matcher benches. The BIST bench now runs the controller on eight counter
banks held in core reset, and the old controller fails it with 5 checks.

Card
----

K9 is ``make ci-card``::

    slot_cycles           32.0    32.0  ok
    latency_cycles        63.0    64.0  ok
    card-short: 205 passed, 0 failed, worst latency 62.1 cycles

============================= ============ ============
figure                        before (K8)  after (K9)
============================= ============ ============
slot, core cycles             32.0         32.0
latency, bench                63 (62.49)   63 (62.49)
latency, card                 62.1         62.1
============================= ============ ============

The voter's path to ``vote_move`` (-0.75 ns in C17) was left as it is. On
C15's routed chip with the flow's extraction it starts at ``held_entry``,
passes four buffers of that flop's fanout and 11 logic cells, most of them
the compare of the voted inputs with the own first-iteration inputs
(``input_taken``), and misses by 0.43 ns at ``vote_move[14]`` and 1.57 ns at
``vote_move[4]``. Its inputs settle when the release starts, at least two
cycles before the moves are registered, so a register on ``input_taken``
would cost no cycle, provided no ``loc_done`` rewrites the held entry in
between. That case has not been worked through.

``make unit-core`` failed on one check, eight requests to distinct outputs
matched in one slot, because the smoke bench still gave them classes 0 to 7
and the chip takes 4, so half were dropped as class errors. With the classes
taken modulo ``NCLASS`` it passes 13 of 13, worst latency 62.31 cycles.

X2 is ``make xprop`` on the same RTL: no control output is unknown after
reset, and the copy without the alarm reset is still refused.

Not run: the chip flow past synthesis on this RTL, so none of the three
paths has been timed with wires.
