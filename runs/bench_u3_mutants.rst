Bench B5 and mutants U3
=======================

B5 is ``signoff run signoff/chip.toml --only lock,design,bench -j 4 --out
build/signoff/bench`` after the bench changes below::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 52 s
    figures: bench_slot_cycles=32 bench_latency_cycles=62

``make bench`` runs the twelve runs in 15.3 s. U3 repeats the mutant draw of
U2 on this bench. The draw is the same 30 and 20 mutants, since neither the
RTL nor the draw's settings changed.

Reset tests
-----------

Every reset is taken alone in mid-traffic at its minimum length (100 ns for
``rst_n``, one SPI transfer for a ``CTRL`` bit, two ``spi_sck`` periods for
``spi_csn``), and the access that follows comes as early as the specification
allows. The runs start from the simulator's own start state, which is all
ones in the mutant draw and random in the gate-level runs.

============ ===================================================================
run          added
============ ===================================================================
reset_pin    ``rst_n`` held 4 us while every port is driven (bad, good and
             misclassed requests, marks 7 request cycles apart, peer frames, two
             SPI writes); none of it is taken and the first mark after the
             release is no overrun. ``rst_n`` falling in each of 8 ``clk``
             cycles after the last bit of a ``QADDR`` write; the register reads
             0 from a transfer that starts 4 ``clk`` cycles after the release.
reset_soft   ``CTRL[1]`` in each of 8 ``clk`` cycles of a mark's way through the
             request FIFO, with a mark dropped in the last request cycles of the
             reset and the next one no overrun. ``CTRL[0]`` in each of 8 cycles
             around a grant frame's first beat. A ``QCMD`` read issued in the
             zero fill after a core reset answers 0 over a stale ``QDATA``.
reset_peer   ``CTRL[2]`` and ``CTRL[3]`` alone, each in 14 consecutive ``clk``
             cycles across a peer frame's handoff; ``spi_csn`` ending a write
             after 1, 8, 16, 24 and 30 clocks, then a read after the minimum gap
reset_sweep  ``rst_n`` in each of 8 ``clk`` cycles of a mark's way through the
             request FIFO, each followed by the earliest transfer
test_mode    new run: ``test_mode`` high from the start, SPI on ``clk``. Soft
             resets reach no domain, a bank answers queue commands, ``rst_n``
             clears the registers and the counts.
reset_peers  new run outside the sign-off bench (``make bench-open``): both peer
             receivers reset together in 14 consecutive cycles across a handoff
============ ===================================================================

The bench also times every checked frame against its mark: the first grant
beat 19 to 21 cycles after the mark is taken (the pop 3 to 4 cycles after it,
the beat 16 or 17 after the pop), the first configuration beat 60 to 62. One
bench fault came out on the way. A peer frame that follows the previous one
back to back may leave one peer clock period after its trigger, and the
bench's limit of two core cycles was 3 ps shorter than that period.

``reset_peers`` fails on the RTL::

    BENCH ERROR at 41117.756 ns: mark 163: grant frame 3c7ef0ae65ed839da4ed1, expected 3f6af08da5c9ff14dd73d

The ``CTRL`` write of 0x001C that starts at 38,988.9 ns asserts both peer
resets after the frames of mark 161 (taken at 40,293 ns) were handed into
``clk`` and before their vote. The configuration frame of mark 161 then leaves
all idle with flag 1 clear, although the own schedule and both peers held 16
matches, and the copy repairs to that vector. The voter keeps both windows
open through a peer reset and votes on the receivers' cleared words, which
agree. The specification allows the frames as handed over or no peer at all,
so this is an RTL defect. It stays in the bench as a listed miss.

Mutants
-------

U3 is ``signoff run signoff/chip.toml --only lock,design,bench,mutants -j 4
--out build/signoff/mutants`` at commit ad48bb1 (9 min 14 s)::

    PASS  bench        19 of 19 items passed, 51 s
    OPEN  mutants      1 of 2 items passed, 552 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

The control draw catches 19 of 20 (bar 14). Of the eight survivors of U2 one
is caught now, and one mutant caught in U2 survives, as below.

========================================== ============================= =======================================================
survivor of U2                             U3                            test or reason
========================================== ============================= =======================================================
status-row enable, bank 6                  caught by ecc_queue           the stop address of the scrubber is the only address a
                                                                         bank presents while idle, and the mutant only acts at
                                                                         class 2, so ecc_queue stops the scrubber at eight
                                                                         consecutive addresses with a class-2 cell in every pair
``u_req_rx.capture_data`` lost reset       survives                      read only under ``capture_valid`` or ``capture_write``,
                                                                         which are reset and load with it on the first edge
``u_match.move_class`` lost reset          survives                      used only where ``move`` or ``pending`` is set, both
                                                                         reset, and loaded together with ``move``
``u_voter.pb_window`` lost reset           survives                      counts down to 0 within 12 cycles, while no vote
                                                                         comes within 256 cycles (the zero fill) of a reset
FIFO synchronizer ``stage1`` lost reset    survives                      its input is reset with it, so it holds 0 after the
                                                                         first ``clk`` edge of any reset
bank ``correct_valid`` lost reset          survives                      as above, from ``read_valid``
SEC-DED compare of count bit 11, bank 3    survives                      only syndrome 17 reaches it, and ``INJECT`` makes
                                                                         syndromes 3 (bit 0) and 6 (bits 0 and 1) only
test-mode reset bypass, peer A ``clk``     survives                      in test mode it delays the release of that side by two
side                                                                     cycles, long before any frame can arrive; in mission
                                                                         mode it only differs when ``CTRL[2]`` rises in the
                                                                         cycle of a handoff, a cycle the specification leaves open
========================================== ============================= =======================================================

The five lost resets change no output while every clock runs through its
reset, which the minimum lengths guarantee. Each register is reloaded from
reset logic at the first edge of the reset, or is read only behind a register
that is reset. The sign-off proof stops undecided on them after a minute. They
stay survivors, and the bar of 26 can only be reached through other mutants.

Two mutants changed their verdict without an RTL change:

- ``u_gnt_mux.clk_out`` inverted ahead of the grant clock buffer (caught by
  reset_soft in U2). The inversion clocks the grant registers and the pin on
  the other divider phase, which the specification allows. U2 caught it only
  through the bench's peer timing fault above.
- ``u_slot_ctrl.settle[1]`` stuck at 0 (control draw, caught by reset_sweep
  in U2 through the same fault). The frame timing checks catch it now (in
  U3 by startup): the snapshot starts two cycles early, and the grant frame
  leaves 18.05 cycles after the mark.

The control survivor ``last_accept`` inverted at the schedule registers drops
matches made in the fourth iteration only. No run builds a slot that needs
four iterations.

What was not run
----------------

The gate-level bench, coverage and the other sign-off checks were not run on
this bench. The RTL was run locally from random starts
(``+verilator+rand+reset+2``): seed 3 passes every run, seeds 1 and 2 fail
every run on the grant transmitter's start values (doc/design_review.rst).
