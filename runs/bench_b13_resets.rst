B13 and B14: every reset in each cycle of the crossings, and every start
=========================================================================

The interface specification (Resets, Leaving reset) gives each reset what it
clears, what the rest of the chip sees, the edge on which each part leaves
reset and a minimum length. We mapped the bench's runs against five
questions for each reset: the reset alone in traffic, at its minimum length
alone and with the others, from a random start, in each cycle of a transfer
between clocks, and an access on the first edge after it. Two bench-driven
runs fill the gaps that the map showed, and the whole bench now runs from
every start that sign-off uses and from seeds 4 to 12.

Before and after
----------------

The map of the bench before this work, and what it adds:

.. list-table::
   :header-rows: 1
   :widths: 10 15 18 14 26 17

   * - reset
     - alone, in traffic
     - minimum length, alone and together
     - random start
     - each cycle of a crossing
     - first edge after it
   * - ``rst_n``
     - reset_pin, reset_edges 1 to 13
     - 100 ns in reset_sweep and reset_edges; with soft resets (reset_sweep,
       trial 31) and a cut read (trials 14 to 21)
     - power-up from sign-off's four starts (``bench-starts``, B11); seeds 4
       to 12 not since B10. Added: reset_random, every start (B13, B14)
     - FIFO to core (reset_sweep), SPI write (reset_pin) and read
       (reset_edges 14 to 21), release across the phases of ``pa_clk`` and
       ``req_clk``. Added: each cycle of a frame's handoff from each peer,
       around a grant and a configuration frame's first beat
     - requests, marks and peer frames on edge 3 taken, on edge 2 not; the
       first transfer at clk edge 4; forwarded clocks at edge 3. Added: the
       fill's end bracketed at edge 260
   * - ``CTRL[0]``
     - reset_soft, reset_edges 29
     - the shortest that SPI allows (two writes back to back); together in
       trials 30 and 31
     - power-up only. Added: reset_random
     - set across a grant frame's first beat (reset_soft). Added: set and
       cleared in each cycle of a peer's handoff with ``DROPPED`` and that
       peer's CRC count exact, around both frames' first beats
     - ``STATUS[0]`` once in the fill, once 11 cycles after it. Added: the
       bracket at edge 260
   * - ``CTRL[1]``
     - reset_soft, reset_edges 22 to 24
     - as ``CTRL[0]``; trial 30
     - power-up only. Added: reset_random
     - set in each cycle of a mark's way through the FIFO (reset_soft).
       Added: set and cleared in each cycle of a peer's handoff with its CRC
       count exact, around a grant frame's first beat
     - reset_edges 22 to 24. Added: the bracket at edge 260
   * - ``CTRL[2]``, ``CTRL[3]``
     - reset_peer, reset_edges 25 to 28. Added: the other domains' counts
       exact
     - as ``CTRL[0]``; both peers in reset_peer and trial 30
     - power-up only. Added: reset_random
     - set in each cycle of a frame's handoff (reset_peer), releases across a
       frame and a slot (reset_sweep). Added: set and cleared in each cycle
       of the other peer's handoff
     - reset_edges 25 to 28 and 30
   * - ``spi_csn``
     - transfers cut at 1, 8, 16, 20, 24, 30 and 31 bits (reset_peer)
     - two ``spi_sck`` periods before every transfer, always with
       ``spi_sck`` pulses. Added: exactly two periods with ``spi_sck`` low
     - primed with two ``spi_sck`` pulses (B11). Added: reset_random
     - none. Added: each clk cycle after a read's address, each ``spi_sck``
       cycle to bit 17, each clk cycle after a write's last bit and before
       it
     - every transfer

What was added
--------------

``reset_cross`` (165 trials, 427 checks) puts each reset in each clk cycle of
a crossing, and keeps a counted stream running in every domain that the reset
leaves alone:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - trials
     - checked
   * - ``rst_n`` falling in each of 8 clk cycles from one before the capture
       of a frame's last beat, peers A and B (16)
     - peer frames with a bad CRC back to back until the reset. After the
       release ``PEER_x_CRC`` counts exactly the frames begun from edge 3, so
       a frame handed over before the reset never reaches it
   * - ``CTRL[0]``, ``CTRL[1]``, ``CTRL[2]`` and ``CTRL[3]``, each set and each
       cleared in each of 8 clk cycles of the handoff of a peer that it leaves
       alone (64)
     - every bad frame of that peer counted in ``PEER_x_CRC``, under
       ``CTRL[0]`` every good request in ``DROPPED``, under a peer reset every
       request with bad parity in ``PARITY_ERRORS``
   * - ``rst_n``, ``CTRL[0]`` and ``CTRL[1]`` in each of 10 clk cycles from
       mark + 16 (grant frame), ``rst_n`` and ``CTRL[0]`` from mark + 56
       (configuration frame) (50)
     - pins low half a clk cycle after the reset and through the zero fill,
       at least 3 frames on each bus in the 2 us after it, and a read of
       ``STATUS`` that brackets the end of the fill (below)
   * - ``spi_csn`` rising in each of 8 clk cycles after a read's last address
       bit, in each ``spi_sck`` cycle to bit 17 and at bits 24 and 31, in each
       of 8 clk cycles after a write's last bit and of 7 before it, and a
       ``CTRL[0]`` write cut at 31 bits (35)
     - the read that follows, after ``spi_csn`` high for exactly two
       ``spi_sck`` periods with ``spi_sck`` low, returns its register; a write
       cut after its last bit takes effect, one cut a bit earlier does not;
       the cut ``CTRL[0]`` write resets nothing

The good requests under ``CTRL[0]`` and the requests with bad parity under a
peer reset come in every request cycle, so at the moment of each reset every
stage of the FIFO's crossing into clk holds one, and each trial meets every
cycle of that handshake at once.

The ``STATUS`` read rests on the one thing that the specification fixes about
a read: the register is taken after the ``spi_sck`` edge that samples the last
address bit and before the one that samples bit 16. On even steps the read's
bit 16 is sampled 2 ns after edge 260, so ``STATUS[0]`` must read 0, and on
odd steps its address bit 24 is, so it must read 1 (it reads 1 from edge
261).

``reset_random`` draws 24 trials of reset_edges (``rst_n`` at a random phase
of ``pa_clk`` or ``req_clk``, with soft resets held before it or not; soft
resets of random sets of domains at random phases; ``CTRL[0]``; ``rst_n`` in
a random cycle of a read's handoff; a read cut by ``spi_csn``) and prints the
draw. The draw follows Verilator's seed, so from each start the chip meets
the resets in another state.

``make bench-resets`` runs both from a start of zeros, from sign-off's three
random starts and all ones, and from seeds 4 to 12 (14 starts, 28 runs), and
``make bench-starts-more`` runs the whole bench from seeds 4 to 12. Neither
run is in design.json: sign-off takes twelve runs at most, all twelve are
taken, and reset_cross alone takes 12 to 14 s.

Two faults of the first bench, not of the chip, were found on the way. The
peers' idle frames in the driven runs are not timed to the slots, so many
votes find no valid peer and the chip starts counting by itself (interface,
Vote). Good requests sent before a ``CTRL[0]`` reset were then counted in the
queues, and ``DROPPED`` read 282 for 490. The ``CTRL[0]`` trials now run
without marks after one core reset that ends any counting. The first cut
transfers also began in the same instant that the previous one ended, with
``spi_csn`` high for no time at all, and a ``QADDR`` write read back as 0.
Each cut transfer now starts after two ``spi_sck`` periods.

Results on the RTL
------------------

All figures are from the RTL of commit a5b2eb0, which this work leaves
unchanged.

B13 is ``make bench-starts`` with ``BENCH_STARTS`` set to seeds 1 to 12 and
all ones, on the bench as it was before this work: 169 of 169 runs end in
BENCH PASS. The failures that run B10 saw at seeds 4, 9, 10, 11 and 12 are
gone since the bench changes of B11.

B14 is the bench of commit 818f9ac, with the two new runs:

============================================================ ==========================
command                                                      result
============================================================ ==========================
``make bench`` (13 runs)                                     13 of 13 pass
``make bench-resets`` (2 runs, 14 starts)                    28 of 28 pass
``make bench-starts bench-starts-more`` (13 runs, 13 starts) 169 of 169 pass
``make bench-resets-bad`` (9 patched copies)                 9 of 9 fail, as they must
============================================================ ==========================

Sign-off's bench on design.json's twelve runs, unchanged (``signoff run
signoff/chip.toml --only lock,design,bench -j 1 --out build/signoff/b14``),
passes 19 of 19 items in 28.8 s of simulation, under its 40 s, on one core
shared with a build::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        19 of 19 items passed, 506 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

reset_cross takes 12.2 to 14.4 s of CPU time and makes 165 trials and 427
checks from every start. reset_random takes 2.0 to 3.2 s, and its 336 trials
over the 14 starts were 110 releases of ``rst_n`` at a random phase, 67
pulses of ``rst_n`` in a read's handoff, 60 soft resets of random sets of
domains, 52 resets of the core and 47 reads cut by ``spi_csn``.

Bad copies
----------

Each patch in tests/cases/resets gives the RTL one reset fault, and ``make
bench-resets-bad`` builds the patched copy and runs the named run on it. We
ran it on the bench of commit 818f9ac in two halves, one on each core
(``BENCH_RESET_CASES`` split five and four), and every copy failed. The
first failures of each:

.. list-table::
   :header-rows: 1
   :widths: 17 33 11 39

   * - patch
     - fault
     - run
     - first failures
   * - crc_error_kept
     - a peer receiver's CRC error flag keeps its value through a reset
     - reset_cross
     - trial 4: ``PEER_A_CRC`` reads 2 for 1, with ``rst_n`` falling in the
       second cycle after the capture of a bad frame's last beat; trial 12
       the same for peer B. No other trial fails
   * - fifo_read_core
     - ``CTRL[0]`` also resets the FIFO's read side
     - reset_cross
     - trial 17 on: ``DROPPED`` reads 0x145 for 0x1DB
   * - peer_a_by_core
     - ``CTRL[0]`` also resets peer A's receiver
     - reset_cross
     - trials 17, 19, 21: ``PEER_A_CRC`` reads 0x0E for 0x17
   * - receiver_by_peer
     - ``CTRL[2]`` and ``CTRL[3]`` also reset the request receiver
     - reset_cross
     - trial 49 on: ``PARITY_ERRORS`` reads 0x138 for 0x1EB
   * - peer_b_by_peer_a
     - ``CTRL[2]`` also resets peer B's receiver
     - reset_cross
     - trial 49 on: ``PEER_B_CRC`` reads 0x16F for 0x178
   * - status_late
     - ``STATUS[0]`` set 8 cycles after the zero fill ends
     - reset_cross
     - trials 86, 87 and every odd step after them: ``STATUS[0]`` clear in
       the read whose address is sampled just after edge 260
   * - grant_hold_stuck
     - the grant transmitter never leaves its reset
     - reset_cross
     - trial 81 on: no grant frame in the 2 us after the zero fill
   * - spi_csn_on_sck
     - ``spi_csn`` clears the shifter only on a ``spi_sck`` edge
     - reset_cross
     - trial 131 on: ``CTRL`` reads 0 in the read after a cut read. Every
       earlier transfer passed, since each has ``spi_sck`` pulses while
       ``spi_csn`` is high
   * - sync_short
     - every reset synchronizer one flop long
     - reset_random
     - the forwarded clocks rise with ``clk`` edge 2 after every ``rst_n``;
       trial 2: ``PARITY_ERRORS`` 11 for 10, ``OVERRUNS`` 1 for 0,
       ``PEER_A_CRC`` 2 for 1

The first copy fails only where ``rst_n`` falls in the one cycle in which the
flag is set, so the cycle-by-cycle sweep is what finds it.

Not run
-------

Sign-off's gate-level bench, coverage and mutants were not run on the new
bench, and neither new run is in sign-off's list. The soft resets were not
tested at the specification's minimum of 8 clk cycles, which the pins cannot
produce (design review, weaknesses found since). The edges 260 and 261 of the
zero fill are bracketed and not checked exactly, and the transmitters' first
edge after a reset is not seen at all.
