Katun-SCH integration notes
===========================

Katun-SCH is the crossbar scheduler of a fabric card, and every card carries
three copies of it. The copies take the same request stream, swap their
schedules over the grant buses and each drives the per-output majority to the
crossbar slices. This note is for the card designers and for whoever builds
the chip into a package. Pins, frames and registers are specified in the
interface specification (doc/interface.rst), the pads with their board timing
in the pad list (doc/pad_list.rst).

The chip's views and figures below come from its build C31 (whole sign-off
run C31w), a layout of the RTL of commit c12a4e9. On that layout the chip
passed every sign-off check but its die area goal. The present RTL differs
from c12a4e9 in the voter, the counter banks and the slot controller, and has
no finished layout yet. The matcher's views come from its build M27 (whole
run M28). Its RTL is the same in both, and it is signed off.

Hand-off views
--------------

``make handoff`` copies every view into build/handoff from each level's
sign-off run folder (build/signoff/chip and build/signoff/match), the
matcher's flow results and the finished chip GDS, and then reads every view
back (``make handoff-check``). The make variables ``HANDOFF_CHIP_SIGNOFF``,
``HANDOFF_MATCH_SIGNOFF``, ``HANDOFF_MATCH_RESULTS`` and ``HANDOFF_CHIP_GDS``
point it at other inputs.

=============================================== ==============================================================
file                                            contents
=============================================== ==============================================================
chip/katun_chip.gds                             the chip with seal ring and fill, the matcher and SRAMs merged
chip/katun_chip.v                               final netlist, written by sign-off from the routed database
chip/katun_chip_CORNER.spef                     sign-off's extraction at each corner (maximum, nominal and
                                                minimum RC at the slow, typical and fast corner)
chip/katun_chip_func.sdc, katun_chip_shift.sdc  the constraints of each mode in one file
chip/pad_list.rst, pad_list.csv                 the pad list with board timing of this build
match/katun_match.gds, katun_match.lef          the matcher's layout and abstract
match/katun_match_CORNER.lib                    the matcher's timing view at each corner
match/katun_match.v, katun_match_CORNER.spef    its final netlist and extraction
match/katun_match_func.sdc, _shift.sdc          its constraints of each mode
=============================================== ==============================================================

The netlists come from sign-off rather than from the flow, because the flow's
final netlist leaves out the antenna diodes that the GDS and the SPEF
hold (605 in the top and 340 in the matcher, C31w and M28). The matcher's constraints take their port budgets from the register
nearest the mean clock arrival, which a sign-off helper finds on the layout.
The hand-off SDC names that register instead of calling the helper, so it is
read by any timer.

The read-back opens the GDS with KLayout (top cell, die size, the layers that
each level must draw, non-empty matcher and SRAM cells), compares the
matcher's LEF and Liberty pins and their directions with its netlist ports,
checks the Liberty's characterization against its corner, compares every
SPEF's nets, instances and ports with its netlist, and reads each SDC on its
netlist in OpenSTA, where a warning (for example on an object that matches
nothing) fails. ``make handoff-selftest`` shows each of these checks failing
on a bad view in tests/cases/handoff.

The card
--------

All three copies share the request bus (``req_clk``, ``req_data``,
``req_valid``, ``req_mark``) from the aggregator, and in the card test they
share ``rst_n`` as well. Each copy has its own ``clk``, its own SPI port and
its own configuration bus to the crossbar slices. The grant bus of each copy drives
one peer input of each of the other two, pin for pin (``gnt_clk`` to
``pa_clk`` or ``pb_clk``, ``gnt_data[k]`` to ``pa_data[k]`` or
``pb_data[k]``, ``gnt_frame`` to ``pa_frame`` or ``pb_frame``). The card test
(tests/card) wires them as below, and the chip does not care which peer
input a copy drives.

====== =========================== =========================== ===============================
copy   peer A inputs from          peer B inputs from          its grant bus drives
====== =========================== =========================== ===============================
0      grant bus of copy 1         grant bus of copy 2         peer A of copy 1 and of copy 2
1      grant bus of copy 0         grant bus of copy 2         peer A of copy 0, peer B of copy 2
2      grant bus of copy 0         grant bus of copy 1         peer B of copy 0 and of copy 1
====== =========================== =========================== ===============================

Every grant pin therefore drives two receivers and their traces. The
constraints time every output at 8 pF, and the two receivers with their
traces must stay within that load. The clock, data and frame traces of one
link are matched to 0.2 ns, and the pad list puts one copy's clock-to-output window
against another's input window with that skew. ``test_mode`` and ``scan_en``
are tied low on the card. ``alarm`` is a level for the card's controller.

Supplies and power
------------------

============ ====== =========================== ==========================================
net          pads   ring numbers                feeds
============ ====== =========================== ==========================================
``VDD``      6      18, 23, 41, 49, 66, 79      core ring, cells, SRAMs, the matcher
``VSS``      6      8, 33, 45, 53, 62, 72       core ring
``IOVDD``    6      13, 28, 43, 51, 57, 76      I/O ring, the pad drivers and receivers
``IOVSS``    6      3, 38, 47, 55, 59, 69       I/O ring
============ ====== =========================== ==========================================

The core runs at 1.2 V nominal and is signed off from 1.08 V (slow) to 1.32 V
(fast). The I/O ring runs at 3.3 V nominal (the kit's I/O corners are 3.0,
3.3 and 3.6 V), and every signal pin switches at IOVDD. Every side has a core
and an I/O pair, and the east side has six I/O pads.

Sign-off's power check (run C31w) gives 198.0 mW at the typical corner on
the sustained workload of the testbench (57.1 us of traffic at full rate),
with the matcher counted at the 21.9 mW of its own run (M28):

=========================== =========
part                        mW
=========================== =========
SRAMs and the matcher       85.3
clock network               38.1
output and input pads       37.6
flops                       34.0
logic                       3.1
=========================== =========

The activity comes from a simulation without cell delays, so glitch power is
left out. Without the pads the core draws about 160 mW, so we expect about
135 mA from VDD at 1.2 V. That current is our estimate and was not measured.
The static drop of that run is 0.83% on VDD (9.9 mV) and 0.62% on VSS, within
the top's share of 2%. Sign-off left the pads' own current and the IOVDD and
IOVSS rings out of the drop.

Clocks
------

============= ================ ========================================================
clock         frequency        source
============= ================ ========================================================
``clk``       137.5 MHz        the card, one for each copy (20 MHz in scan shift)
``req_clk``   100 MHz          aggregator, forwarded with the request bus
``pa_clk``    68.75 MHz        a peer's ``gnt_clk``
``pb_clk``    68.75 MHz        the other peer's ``gnt_clk``
``spi_sck``   up to 20 MHz     card controller, only during transfers
``gnt_clk``   68.75 MHz        output, ``clk``/2, forwarded with the grant bus
``cfg_clk``   68.75 MHz        output, ``clk``/2, forwarded with the configuration bus
============= ================ ========================================================

The receive clocks are asynchronous to ``clk``, and the copies' ``clk`` need
not share a phase. The card test (runs K1 and K2) sweeps the phases of the
three ``clk`` and of the forwarded clocks. A forwarded clock is high for one
``clk`` phase in each of its periods (a duty of 25%), so a receiver on the
card must sample on its rising edge only. The duty cycle and the delay from
the ``clk`` pin to each forwarded clock pin are in the pad list.

Reset and start-up
------------------

``rst_n`` asserts asynchronously and each domain leaves reset through its own
synchronizer, within three of its own clock edges after ``rst_n`` rises.
Bring-up follows these steps:

#. Run ``clk`` and ``req_clk`` and hold ``spi_csn`` high.
#. Hold ``rst_n`` low for at least 100 ns, which covers two edges of every
   clock. The forwarded clocks stay low while ``rst_n`` holds their phase
   flops, so the peer receive clocks of the card start only after the
   release.
#. Start no SPI transfer within 4 ``clk`` cycles of the release.
#. Read ``ID`` (0x4B53) and ``CONFIG`` (4 classes as built).
#. The counter banks write all 256 words, which takes 256 ``clk`` cycles,
   and then ``STATUS[0]`` rises and the copy sends frames with its ready flag.
#. The first slot whose vote finds every valid frame ready, with both peers
   valid or the same peers present for eight votes, fixes the start,
   and requests after the second legal mark that follows it are counted
   (``STATUS[1]``). Requests before that are dropped and counted in ``DROPPED``.
   The three copies of a card start on one slot when their ``rst_n`` rise
   within seven slots (1.6 us) of each other.

A copy rejoins a running card after its own reset (``rst_n`` of that copy
alone, or ``CTRL[1]``). Its frames then show ready, and its peers' frames show
that counting has started, which it takes as ready. It starts from zero
counts, so it is short on every queue and catches up as the queues drain. The
card test R3 measured one slot until a copy that lost a vote agrees again,
in 24 of 24 runs, which is the bound that the repair rules give (run K6). A copy whose peers stay silent counts alone and sets the no-peer alarm.

A soft reset bit of ``CTRL`` must stay set for at least 8 ``clk`` cycles and 4
edges of that domain's clock, which the following SPI transfer (1.6 us at 20
MHz) covers. The forwarded clocks keep running through soft resets.

Bring-up over SPI
-----------------

A transfer is 32 ``spi_sck`` cycles, most significant bit first: a write bit,
a 7-bit address, 8 turnaround bits and 16 data bits. ``spi_csn`` stays high
for at least 2 ``spi_sck`` periods between transfers, and a transfer starts
no sooner than 8 ``clk`` cycles after the last bit of a write. These
registers serve bring-up:

=========================== ==============================================================
register                    use
=========================== ==============================================================
``ID`` (0x00), ``CONFIG``   0x4B53 and the class count, to see that the SPI link works
``CTRL`` (0x02)             soft resets of each domain, and the scrubber (on after reset)
``STATUS`` (0x03)           zero fill done, counting started, valid peers, BIST state
``ALARM`` (0x04)            overrun, no valid peer, ECC double error, BIST failure
``PEER_A_CRC`` to           link quality of each peer bus; a cabling or timing fault
``PEER_B_MISSING``          shows here first
``MISMATCHES``,             disagreement between the copies, per output and vote
``NO_MAJORITY``
``SLOTS`` (0x1D)            votes taken, to see that slots run
``QADDR``, ``QCMD``         read or write one queue count, with ``CTRL[0]`` and ``CTRL[1]`` low
=========================== ==============================================================

Counters stop at 0xFFFF and clear on any write. An alarm bit stays set until
it is written with 1.

Memory BIST
-----------

The BIST runs a March C- test over all eight SRAMs through their functional
ports. It overwrites the counts, so it runs with the scheduler core in reset:

#. Write ``CTRL`` with bit 0 set (scheduler core soft reset).
#. Write ``BIST`` with bit 0 set. The start is ignored unless ``CTRL[0]`` or
   ``CTRL[1]`` is 1.
#. Poll ``STATUS`` until bit 5 (done) is set, about 2,600 ``clk`` cycles
   (19 us). Bit 4 is set while the test runs. Clearing ``CTRL[0]`` and
   ``CTRL[1]`` before done aborts the run, leaves done low, and the banks
   zero fill.
#. ``STATUS[6]`` and ``ALARM[3]`` report a failure, and ``BIST[15:8]`` names
   the failing banks.
#. Clear ``CTRL[0]``. The banks then zero fill and the copy starts again as
   after a reset.

The testbench's ``bist`` test runs this sequence over SPI on the RTL, with a
start refused while ``CTRL[0]`` and ``CTRL[1]`` are low (run B2), and the unit bench
tests/unit/mbist_tb.sv plants a stuck bit in one SRAM and sees its bank
reported. Neither has run on a netlist.

Scan test
---------

The chip has six scan chains through the top and the matcher, shifted on
``clk`` with every domain clock muxed to it:

#. Tie ``test_mode`` and ``scan_en`` high, and hold them static.
#. Hold ``rst_n`` low for 4 ``clk`` cycles, then high. In test mode every
   synchronized reset follows ``rst_n`` directly.
#. Shift at up to 20 MHz (50 ns), each chain from ``pa_data[k]`` to
   ``gnt_data[k]``. The tester drives the scan inputs 25 ns after the rising
   edge at the ``clk`` pin, to within 2 ns, and strobes the scan outputs 20 ns
   after that edge. The pins behind the pin latches (``gnt_frame``,
   ``cfg_data`` and ``cfg_frame``) carry no scan data, and a tester that
   compares them strobes them 20 ns after the falling edge.
#. The tester holds every other input low: ``req_clk``, ``req_data``,
   ``req_valid``, ``req_mark``, ``pa_clk``, ``pa_frame``, ``pb_clk``,
   ``pb_data``, ``pb_frame``, ``spi_sck``, ``spi_csn`` and ``spi_mosi``.
   ``spi_csn`` must stay low, because high holds the SPI shifter in reset in
   test mode too, and its flops lie on a chain.
   ``gnt_clk`` and ``cfg_clk`` carry ``clk`` itself in test mode.

Each chain passes the matcher's flops first and then the top's. Four chains
hold 1,571 flops and two hold 1,570, so a full load takes 1,571 cycles,
78.6 us at 20 MHz. The lengths come from ``make scan-final`` on C31's routed
netlist with M27's routed matcher inside, which flushed a pseudo-random
stream through all six without an error (Verilator, without cell delays),
and failed as it must with a held pin
moved. Only shift has been simulated. No capture
cycle, test pattern or fault coverage exists yet. Sign-off times the shift
mode with no miss on C31 (run C31w).

What was run
------------

================================================= ==================== ===============================================
figure                                            run                  command
================================================= ==================== ===============================================
pad timing, windows, duty cycle, link margins     C31 (hand-off build) ``make handoff``, on C31w's extraction
read-back of every hand-off view                  C31w, M28            ``make handoff-check``
power 198.0 mW, drop 0.83%                        C31w                 ``make signoff``
chain lengths, flush                              C31, M27             ``make scan-final``
rejoin after a lost vote, 1 slot                  K6                   card test R2 and R3
BIST sequence over SPI                            B2                   ``signoff run --only lock,design,bench``
================================================= ==================== ===============================================

These were not run: a board simulation with package and trace models, the
card test on netlists, the link timing with the copies at different corners,
a power-up order of the two supplies, IOVDD current and drop, and scan
capture or test patterns.
