B10: first edges after each reset, and the whole bench from random starts
=========================================================================

The bench's reset runs (reset_pin, reset_soft, reset_peer, reset_sweep)
replay scenarios of the reference model, which gives each reset a window of
edges in which a request or a frame may or may not be taken. They show that
nothing is taken in reset and that the chip works again afterwards, but not
which edge is the first that a domain acts on. The new run reset_edges
checks that edge exactly, as the interface specification (Resets, Leaving
reset) gives it.

The bench drives reset_edges itself, without vectors. Background traffic
runs throughout: misclassed requests with a legal mark every 24 request
cycles, so that slots, votes, grant frames and configuration frames flow,
and idle peer frames on both peer buses back to back. Each trial resets one
or more domains in that traffic. While the domain is in reset the bench
switches it to a stream that the error counters see: requests with bad
parity up to edge 12 after the release, two marks five request cycles apart
(on edges 3 and 8, or 2 and 7), and two peer frames with a bad CRC from
edge 2 or 3. Edges count from the release of the reset's source, the rise
of ``rst_n`` or the ``clk`` edge at which ``CTRL`` takes the write (the
fourth after the write's last rising ``spi_sck`` edge). ``PARITY_ERRORS``
must then grow by exactly 10, ``OVERRUNS`` by 1 with the marks on 3 and 8
and by 0 with the marks on 2 and 7 (the first mark after a receiver reset is
never an overrun), and each ``PEER_x_CRC`` by 2, or by 1 when the first
frame began on edge 2.

============================================ ================================================
trial                                        also checked
============================================ ================================================
1 to 9: ``rst_n`` 100 ns, released 0.7 to    ``CTRL`` reads 0x0010 in a transfer that starts
13.5 ns after a ``pa_clk`` edge, 1.6 ns      at the fourth ``clk`` edge, transmitter pins low
apart                                        through the zero fill
10 to 13: ``rst_n`` 100 ns, released 0.5,    as above
1.5, 2.5 and 6.0 ns after a ``req_clk`` edge
14 to 21: ``rst_n`` 100 ns, falling 0 to 7   the master abandons the read, and a transfer
``clk`` cycles (and 1 ns) after the          that starts at the fourth ``clk`` edge after the
``spi_sck`` edge that takes a read's last    release reads ``CTRL`` as 0x0010
address bit                                  (no counted streams)
22 to 24: ``CTRL[1]`` by two writes at the   transmitter pins low from half a ``clk`` cycle
shortest spacing                             after the set to the end of the zero fill
25, 26: ``CTRL[2]``; 27, 28: ``CTRL[3]``
29: ``CTRL[0]``                              good requests from inside the reset to 100
                                             cycles after it all counted in ``DROPPED``
                                             (240), ``STATUS[0]`` 0 in the fill and 1 after
30: ``CTRL[3:0]`` together                   both peers, one from edge 3 and one from edge 2
31: ``CTRL[3:0]`` for 8 ``clk`` cycles, then as trials 1 to 9
``rst_n`` 100 ns
============================================ ================================================

The nine peer-cycle releases fall 0.2 to 6.6 ns after a ``clk`` edge, at
most 1.0 ns apart, and with the four request-cycle ones the request phases
are at most 1.8 ns apart. The soft releases come on ``clk`` edges. With the
bench's 1 ps resolution ``pb_clk`` has exactly twice the ``clk`` period in
the other runs, so a soft release could fall only 0.21 ns or 7.48 ns before
a ``pb_clk`` edge, and in the run's earlier form the peer B trials all came
0.21 ns before one. In reset_edges ``pb_clk`` therefore has the period of
``pa_clk``, 14.548 ns, and drifts against ``clk``. Peer B's soft releases
now come 13.2, 0.2 and 5.4 ns before a ``pb_clk`` edge (trials 27, 28 and 30), and peer A's 10.1, 4.4
and 12.7 ns before a ``pa_clk`` edge (trials 25, 26 and 30). Every
run also checks now that ``gnt_clk`` and ``cfg_clk`` rise on every second
``clk`` edge while ``rst_n`` is high, soft resets included.

The run is started with ``+test=reset_edges``. With ``+then=reset_edges`` it
follows any scenario's run instead, after that run's own checks.

Results on the RTL
------------------

``make bench`` at commit bb67923 passes all 13 runs. reset_edges makes 123
checks in 31 trials and sees 532 frames (1.81 s of CPU time). Sign-off's
bench (``signoff run signoff/chip.toml --only lock,design,bench -j 3
--out build/signoff/b10``) passes 19 of 19 items on design.json's twelve
runs, and with ``+test=reset_sweep +then=reset_edges`` in place of
``+test=reset_sweep`` in a scratch copy of the checkout it passes 19 of 19
again::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 102 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

==================== =============== ===============================
run                  CPU time (s)    in sign-off's list
==================== =============== ===============================
workload             0.42            yes
reset_pin            0.73            yes
reset_soft           1.28            yes
reset_peer           2.09            yes
reset_sweep          1.54            yes
reset_edges          1.81            no (twelve runs at most)
reset_sweep, then    3.23            in place of reset_sweep
reset_edges
peers                0.49            yes
overrun              0.35            yes
startup              0.27            yes
ecc_queue            4.41            yes
bist                 0.42            yes
registers            6.30            yes
test_mode            0.74            yes
==================== =============== ===============================

The twelve runs took 19.0 s together (``rtl_simulation_s``), and 20.1 s with
reset_edges appended to reset_sweep, under sign-off's 40 s. The times vary by
about 5% from one sign-off run to the next (18.1 to 19.0 s for the twelve
runs over three runs of this change).

One trial showed that the interface specification was wrong about the
pins. In one ``CTRL[1]`` trial the reset asserted on a ``clk`` edge at which
``gnt_clk`` rose, and the grant pins kept their beat for half a ``clk``
period, until the clock fell and the pin latch opened again (at 120,527.956
ns in the run's first form, which had no request-cycle or read trials). The
specification said that a reset clears the pins at once, and now says that
they clear when the forwarded clock falls if the reset comes while it is
high. The bench checks the pins half a ``clk`` period after every reset of
the scheduler core, and at every ``clk`` edge through the zero fill.

Each new check fails on a broken design. Scratch copies of the RTL, outside
the checkout, were each built with the bench of commit b8844f1 (before the
read trials) and run on reset_edges:

=========================================================== =====================================================
change                                                      first failures
=========================================================== =====================================================
request receiver leaves reset one ``req_clk`` edge late     ``PARITY_ERRORS`` 9 for 10, ``OVERRUNS`` 0 for 1
peer A receiver leaves reset one ``pa_clk`` edge early      ``PEER_A_CRC`` 2 for 1 where a frame began on edge 2
grant clock gate enabled by the core reset                  ``gnt_clk`` rose 1,745.280 ns after its previous edge
transmitters' reset taken from the chip reset only          pins high half a cycle after the core reset, then
                                                            in the zero fill
good requests in a core reset not counted                   ``DROPPED`` 0x4B for 0xF0
``STATUS[0]`` tied to 1                                     ``STATUS`` 0x0081 in the zero fill
``CTRL`` reset value 0                                      ``CTRL`` 0x0000 at the first transfer after ``rst_n``
frame CRC seeded with 1                                     grant and configuration frame CRC
=========================================================== =====================================================

Other checks were broken in scratch copies of the bench. With the test for a
``spi_sck`` edge on a ``clk`` edge inverted the run fails each soft trial,
with the bad peer frames placed one edge late it reports "peer frame placed
on edge 3, not 2", and with the read trials expecting 0x0011 it reports
"CTRL reads 0010 after a read cut by rst_n" in trials 14 to 16 and stops.
``+then=nothing`` fails with "no bench-driven run named nothing". A scratch
RTL whose read handoff flag (``read_seen``) is not reset passes the run,
because after the release it only loads the read register once more.

Random starts
-------------

Sign-off's gate-level bench runs every run from Verilator's
``+verilator+rand+reset+2`` at seeds 1 to 3 and from
``+verilator+rand+reset+1``. ``make bench-starts`` runs the whole bench on
the RTL from the same four starts and fails on any run that does not end in
BENCH PASS. With a run name that does not exist it fails every start. At
commit bb67923:

=========== ====== ====== ====== ======
run         seed 1 seed 2 seed 3 ones
=========== ====== ====== ====== ======
workload    FAIL   pass   pass   pass
reset_pin   FAIL   pass   FAIL   pass
reset_soft  FAIL   pass   pass   pass
reset_peer  FAIL   pass   pass   pass
reset_sweep FAIL   pass   FAIL   pass
reset_edges FAIL   pass   pass   pass
peers       FAIL   pass   pass   pass
overrun     FAIL   pass   pass   pass
startup     FAIL   pass   pass   pass
ecc_queue   FAIL   pass   pass   pass
bist        FAIL   pass   pass   pass
registers   FAIL   pass   pass   pass
test_mode   pass   pass   pass   pass
=========== ====== ====== ====== ======

Every failure comes from a flop whose asynchronous reset is low from time
0, so that the simulator sees no reset edge, the cause of runs G1 and G2.
At seed 1 every run but test_mode fails at 321.836 ns on a grant frame of
no slot (reset_edges on its CRC). The grant transmitter's flops on the
divided clock start with the frame bit set, that clock does not run while
``rst_n`` is low, and the pin latch is open while the clock is low, so the
frame pin is high through the power-up reset and the bench sees a frame
begin at the first ``gnt_clk`` edge. At seeds 1 and 3, reset_pin and
reset_sweep read ``ID`` as 0x0000 (0x96A6 before this run) in their first
transfer, which starts at the fourth ``clk`` edge after ``rst_n`` rises.
The SPI shifter's count is reset through ``~spi_csn & rst_n``, which is low
from time 0, so it starts from its random value. A scratch bench that gives
two ``spi_sck`` periods with ``spi_csn`` high at 200 ns passes both runs at
seeds 2 and 3. Before this run's bench changes, seeds 1 to 3 failed
reset_pin and reset_sweep alone. The start of every flop depends on the
whole build, the bench's variables included, so a seed's start moved with
them. Over seeds 4 to 12 the workload and reset_pin runs fail on the
transmitter pins at seeds 4, 9, 10 and 12 and on the shifter at seed 11.
Both faults show only in a simulation of the RTL. They are listed in the
design review, and ``make bench-starts`` fails until they are fixed.

B11
---

After the merge with the shifter's fix of run M21 (two ``spi_sck`` pulses
with ``spi_csn`` high at the start), the bench was given one more change:
neither forwarded bus is judged at its first rising edge of the run, since
from a random start the transmitters' reset first acts at that edge in
simulation, and the pin latches show the start values until the clock
falls. ``make bench-starts`` then passed all 52 runs (13 tests from seeds 1
to 3 and all ones), and it had failed 12 runs at seed 1 with the shifter's
fix alone, all at 321.836 ns on the grant pins. Seeds 4 to 12 were not run
again. With ``+test=reset_sweep +then=reset_edges`` in place of
``+test=reset_sweep`` in both levels' bench lists, ``signoff run --only
lock,design,bench`` passed 19 of 19 items at the chip and 14 of 14 at the
matcher.

Not run
-------

The gate-level bench, coverage and mutants on this bench. The whole bench
from random starts with reset_edges appended to another run.
