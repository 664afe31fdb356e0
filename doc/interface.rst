Katun-SCH interface specification
=================================

This is what the chip does at its pins and in its registers, in enough detail
to verify it from outside. The units and the slot timing behind it are in the
design plan (doc/plan.rst). ``C`` is the number of traffic classes (the
parameter ``NCLASS``, 4 as built).

Pins
----

=================== ===== ====== ========== =========================================================
pin                 side  dir    clock      function
=================== ===== ====== ========== =========================================================
``clk``             west  in                core clock, 137.5 MHz
``req_clk``         west  in                request bus clock, 100 MHz
``req_data[11:0]``  west  in     req_clk    request message
``req_valid``       west  in     req_clk    ``req_data`` holds a request
``req_mark``        west  in     req_clk    slot mark
``pa_clk``          north in                peer A forwarded clock, 68.75 MHz
``pa_data[5:0]``    north in     pa_clk     peer A frame beats; scan in during test mode
``pa_frame``        north in     pa_clk     first beat of a peer A frame
``spi_sck``         north in                SPI clock, up to 20 MHz
``spi_csn``         north in     spi_sck    SPI select, low active; high resets the SPI shifter
``spi_mosi``        north in     spi_sck    SPI data in
``spi_miso``        north out    spi_sck    SPI data out
``rst_n``           north in     async      chip reset, low active
``alarm``           north out    async      the OR of the ``ALARM`` bits, one ``clk`` cycle later
``pb_clk``          south in                peer B forwarded clock
``pb_data[5:0]``    south in     pb_clk     peer B frame beats
``pb_frame``        south in     pb_clk     first beat of a peer B frame
``gnt_clk``         south out               grant bus forwarded clock, ``clk``/2
``gnt_data[5:0]``   south out    gnt_clk    own schedule beats to both peers; scan out in test mode
``gnt_frame``       south out    gnt_clk    first beat of a grant frame
``cfg_clk``         east  out               configuration bus forwarded clock, ``clk``/2
``cfg_data[5:0]``   east  out    cfg_clk    voted schedule beats to the crossbar slices
``cfg_frame``       east  out    cfg_clk    first beat of a configuration frame
``test_mode``       east  in     static     test mode: every clock from ``clk``, resets follow ``rst_n``
``scan_en``         east  in     static     scan shift enable (test mode only)
=================== ===== ====== ========== =========================================================

Both forwarded buses are source-synchronous. A rising edge of the clock
launches a beat, data and frame change at the pins on the falling edge that
follows, and the receiver captures them on the next rising edge. A latch that
is open while the clock is low holds each pin, so a beat appears half a
``clk`` period (3.64 ns at the gate) after its edge and stays for one full
period of the forwarded clock. Every change must fall inside the receivers'
window at each corner:

=================== ====================
bus                 window at our pins
=================== ====================
grant (``gnt_*``)   1.2 to 8.75 ns
configuration       0 to 7.2 ns
(``cfg_*``)
=================== ====================

The window runs from the receiver's hold to its setup before the next
rising edge, 14.55 ns after the first. For the grant bus that is the peers'
1.0 ns minimum input delay with 0.2 ns of board skew, and the 5.8 ns output
delay. For the configuration bus it is 0 and the 7.3 ns output delay. Since
a peer is another Katun-SCH, its data reach our peer inputs up to 8.95 ns
after ``pa_clk`` or ``pb_clk`` (the grant window's end plus the board skew),
and the chip is timed for that rather than for a peer that keeps to 5.8 ns.
The pad list gives each pin's change after its clock at the slow and fast
corners, and the setup and hold slack of each link, for the chip as built.
A reset of a
transmitter clears its data and frame pins at once while the forwarded clock
is low. If the reset comes while the clock is high, the pins clear when it
falls, half a ``clk`` period later at most, because the pin latches are closed
until then (run B10). Each
forwarded clock is ``clk`` passed by a clock gate on every second
cycle, so it has a period of 14.5454 ns and is high for one ``clk`` high phase,
3.6364 ns at the gate (a duty of 25%). With the 8 pF load it is high for
3.55 ns at the pin at the fast corner and 4.14 ns at the slow (run T7). Only its rising edge
carries timing, and the receivers (the peers' ``pa_clk`` and ``pb_clk``, and
the crossbar slices) must not use the falling edge. The pin is low while
``rst_n`` holds the chip in reset (a high phase under way when ``rst_n`` falls
completes first, within half a ``clk`` period), and in test mode it carries
``clk`` itself.

The three copies of a card connect the grant bus of each chip to one peer
input of each of the other two. Which peer input a chip drives is fixed by the
card wiring and does not matter to the chip.

Request bus
-----------

A request is taken on a rising edge of ``req_clk`` with ``req_valid`` high.

=============== ======= ===================================================
bits            field   meaning
=============== ======= ===================================================
``[11:8]``      input   input port 0 to 15
``[7:4]``       output  output port 0 to 15
``[3:1]``       class   traffic class, 0 lowest; below ``C``
``[0]``         parity  even parity: the XOR of all 12 bits is 0
=============== ======= ===================================================

A request with bad parity, or with a class of ``C`` or above, is dropped and
counted (registers ``PARITY_ERRORS`` and ``CLASS_ERRORS``). Every other
request adds one cell to queue (input, output, class).

A slot mark is taken on a rising edge of ``req_clk`` with ``req_mark`` high. It
closes the current slot: every request taken before it belongs to the slot it
closes. A request taken in the same cycle as the mark also belongs to the slot
that mark closes.

Marks must be at least 23 request cycles apart. A mark that comes 22 or fewer
request cycles after the previous mark is an overrun: it is counted
(``OVERRUNS``), sets the overrun alarm and starts no slot. Its requests simply
belong to the next slot. The first mark after a reset of the request receiver
is never an overrun. At full rate marks come 23 or 24 request cycles apart, 11
marks every 256 request cycles, and a slot carries up to 16 requests.

Slots and schedules
-------------------

Each legal mark starts one slot. For slot n the chip computes the local
schedule from the counts that hold once every request of slot n has been
added, every decrement of slot n-1's local schedule has been applied, and
every update of the vote of slot n-2 and earlier has been applied. A counter
bank serves requests first and takes no operation from the pop to the
snapshot, so a decrement or an update that it has not taken by the pop of
mark n is applied after that snapshot instead. That happens where requests
for the bank's inputs filled the cycles since the operation was handed over,
and at the shortest mark spacing where a vote hands one bank more operations
than there are cycles left before the pop (six, for example). The
matching rules are those of the design plan: the highest nonempty class of each
pair, strict priority between classes, round-robin within a class from the
output's grant pointer and then from the input's accept pointer, four
iterations, and pointers moved only by first-iteration accepts. Pointers used
in slot n include every move of slot n-2's vote and none of slot n-1's. After
reset every pointer is 0 and every count is 0.

A copy decrements the count of each match of its local schedule once the
schedule is made.

Frames
------

Both buses carry 15-beat frames of 6 bits. A frame carries a 90-bit word W,
beat k carrying ``W[6k+5:6k]``, beat 0 first. The frame pin is high on beat 0
only. Between frames data and frame pins are low.

=============== ========= ============================================================
bits of W       field     meaning
=============== ========= ============================================================
``[5j+3:5j]``   input     input connected to output j (0 when idle)
``[5j+4]``      valid     output j is connected
``[80]``        flag 0    grant bus: ready (zero fill done) before counting has
                          started, a peer gone after (see Vote); configuration bus:
                          counting had started at this vote, first set at the first
                          vote after mark k+2 of Start-up pops
``[81]``        flag 1    grant bus: counting has started; configuration bus: no valid
                          peer at this vote (own schedule driven)
``[89:82]``     CRC-8     over ``W[81:0]``
=============== ========= ============================================================

The CRC uses the polynomial x^8 + x^2 + x + 1 with an initial value of 0. The
bits enter in the order ``W[0]``, ``W[1]``, ..., ``W[81]``; for each bit b the
register c becomes ``{c[6:0], 0}`` XOR (``0x07`` if ``c[7]`` XOR b). The final
register is ``W[89:82]``. Example: a word with only ``W[0]`` set gives CRC
``0x07`` before the remaining 81 zero bits are shifted in.

The grant frame of a slot carries the local schedule. Its first beat leaves on
a rising edge of ``gnt_clk`` 16 or 17 core cycles after the mark's pop. The
configuration frame of a slot carries the voted schedule. Its first beat leaves
on a rising edge of ``cfg_clk`` 3 or 4 core cycles after the vote. Both buses
send exactly one frame for each legal slot once the copy has finished its zero
fill, and none before. Frames of consecutive slots may follow back to back.

Vote
----

The vote of a slot is taken 54 core cycles after the pop of its mark. A peer
frame takes part in the vote if it completed its handoff into ``clk`` in the
12 cycles before the vote, and its CRC was good. The own vector always takes
part. The voting rules, the effective entry and the repair are those of the
design plan. Per output, a mismatch is counted when the voted entry differs
from the own entry, and a no-majority event when there is no majority. A vote
with no valid peer sets the no-peer alarm and is sent with flag 1 set. Two
peers that send the same vector naming one input at more than two outputs are
two faulty copies, outside the fault model of one faulty copy, and what the
chip then does is not specified.

Once counting has started, flag 0 of the grant frame of slot n is set when the
frame of either peer, or of both, was missing at the copy's votes of slots n-5
to n-2, and clear otherwise. Before counting it is the ready flag, which is 1 in every
frame sent. The two-copy rule of the design plan is in force at the vote of
slot n when the frame of exactly one peer (the partner) takes part and both
the own grant frame of slot n and the partner's carry flag 0. The adopted
vector is the one of the two with more valid entries, and where both have as
many, the lower ``W[79:0]``. A copy that lost the vote before at an output, of
three copies or of two, made its next schedule before its repair. Where that
schedule offers the previous voted entry again at such an output, its vector is
suspect, and a suspect vector gives way to one that is not, whatever the
counts. Both copies weigh the two vectors against the voted vector of the vote
before, so they choose alike when both took the same frames at that vote.
Every output where the own entry and the
partner's differ is then configured from the adopted vector, where it would
otherwise be idle, and counts as a no-majority event on both copies. The copy
whose vector lost also counts a mismatch and a repair at that output. The
rule raises no alarm of its own. The missing peer shows in
``PEER_A_MISSING`` or ``PEER_B_MISSING`` and in ``STATUS``, and no register
shows whether the rule was applied.

The latency from the request clock edge that takes a mark to the first beat of
that slot's configuration frame at the pins is at most 64 core cycles (63 at
worst phases by the plan's table).

Rejoin
~~~~~~

A copy that loses a vote agrees with the majority again within a number of
slots that the repair rules of the design plan bound, for one kind of fault. We
count the slots in which its grant frame differs from the majority's, for a
copy whose local schedule is wrong in one slot n (an upset of the matcher's
output registers, for example) while its counts, pointers and first-iteration
flags are right.

1. Slot n differs, because of the fault.
2. Slot n+1 uses the pointers of vote n-1 and earlier, which are the same in
   every copy. Its snapshot holds the copy's own decrements of slot n, since
   vote n is applied only after slot n+1's fourth iteration. They differ from
   the majority's by one cell on each pair of a differing output. Where every
   such pair keeps its status bit, slot n+1's schedule is the majority's.
3. Vote n undoes the copy's wrong decrements and applies the voted ones, so
   every count is the majority's again before slot n+2's snapshot. A voted
   decrement takes the class of the majority's match, which is the pair's
   highest class at slot n, because the copy's counts were right. The pointer
   moves are the majority's too, because the copy's own first-iteration flag
   at an output it lost is the majority's.
4. From slot n+2 on the copy's state is the majority's.

The bound is therefore one slot: the copy's grant frame differs in slot n
alone. The card test's R2, R3 and RR4 hold the copy to it. RR4.23 misses it
where it runs after RR3 (run K18). Its sixteen requests for one bank right
after mark n+2 keep that bank busy while the repairs wait, and the copy
agrees again 4 slots after slot n.

An example at 4 classes: in slot n the majority matches input 4 to output 0 at
class 1 in the first iteration. An upset in the copy's output registers
changes the input of output 0 to 6, while its first-iteration flag still reads
1. Both peers name 4, so vote n undoes (6, 0), decrements (4, 0) at class 1,
and moves the class-1 grant pointer of output 0 to 5 and the class-1 accept
pointer of input 4 to 1, as the majority's first-iteration accept did. With
several cells in both queues no status bit changes, slot n+1 agrees, and only
slot n differs.

The bound needs all of the following. Where one of them fails, the copy can
differ in later slots, and there is no bound in slots.

* The queues of every differing output hold two cells or more. A pair that
  holds a single cell (or that the copy's wrong decrement takes from 1 to 0)
  changes its status bit in slot n+1, so slot n+1 can differ as well. The
  copy is then one slot behind on that queue. It serves the cell a slot late,
  and its first iteration can give an input to that queue's output where the
  majority's gave it elsewhere. Every slot whose difference changes a status
  bit adds one slot, and traffic that keeps an output's queues at one cell
  each can repeat it. The repair rules keep the counts right in this case.
* Every bank takes its operations of vote n before the pop of mark n+2.
  Where one does not (Slots and schedules), slot n+2 can differ as well, and
  each slot so made adds one to the bound. The counts stay right.
* No request of a higher class for the voted pair is counted before the
  vote's class query (or, where slot n+1 matches that pair again, before slot
  n+1's snapshot). The repair takes its class from the status bits at that
  point, which then show the new class, so the copy's voted decrement and
  pointer move go to that class instead of the majority's. The pointers of
  that output and input at the majority's class stay where they were. The
  copy also holds the pair's cells in other classes than the majority until
  the pair drains, except where slot n+1 matched the pair again with one new
  cell, when the marked entry's decrement at vote n+1 puts the counts right.
* No wrong input at an output with a first-iteration flag is the majority's
  input at another output that the vote replaces, which always holds where
  one output is wrong. Where it fails, the upset input looks free in the
  majority's first iteration, so vote n moves that other output's pointers
  even where the majority matched it in a later iteration (card test RR3).
* The copy's pointers, snapshot and first-iteration flags are right. A fault
  in them (card tests R4 and R5) changes the copy's first iteration, so its
  flags no longer follow the majority's.
* Both peer frames are valid at vote n. With one missing or bad, the copy keeps
  its own entry and does not rejoin through that vote.

A pointer that differs from the majority's is made equal when the copy and
the majority make the same first-iteration accept at its output (or input) and
class, or when the copy loses such a grant and the majority's match there was
a first-iteration accept too. Under most traffic that happens at the next
grant that the pointer decides. It never happens where the majority matches
that output in a later iteration in every slot while the copy, from its
pointer, matches it in the first. An example is card test RR1. One cell each
waits in (0, 0, 1), (0, 2, 0), (1, 2, 0), (2, 0, 0) and (2, 2, 0), and (0, 0,
1) and (1, 2, 0) are requested again as they are served. The majority matches
(0, 0) in the first iteration and (1, 2) in the second, so its class-0 grant
pointer of output 2 never moves from 0. A copy whose pointer reads 2 grants
input 2 in the first iteration and loses output 2. Its own entry was a
first-iteration accept, so the repair sets the pointer to 2 again, and the
copy loses output 2 in every second slot for as long as that traffic lasts.

No rule of the copy can repair this, because the grant vector carries neither
the iteration nor the class of a match. Throughout, the configuration bus of
every copy carries the majority's schedule, the counts stay right, and the
copy's ``MISMATCHES`` and ``REPAIRS`` rise while its peers' stay still. No
alarm is raised. Software that sees one copy's ``MISMATCHES`` rise over many
slots while its peers' stay still sets and clears ``CTRL[0]`` of that copy.
The copy then rejoins through start-up with zero counts and every pointer at
0, and catches up as the queues drain. Until they have drained it can lose
every second slot on queues that the traffic keeps at one cell, as under the
first condition above. This restores agreement where the majority's pointers
that decide grants are ones that the rejoining copy's first-iteration accepts
will set alike, or that lead to the same grants as 0. In RR1 the majority's
pointer moves to 3 in the drain, and from 3 it grants input 0 first, as 0
does. In other cases the divergence can return, and only a reset of all
three scheduler cores at once aligns every pointer, at the cost of the queued
cells.

After a period in which one peer was missing and the two live copies settled
differences by the two-copy rule, the copy whose vector lost repaired its
pointers by its own flags as well, and a copy that rejoined starts with every
pointer at 0. The copies' pointers can therefore differ afterwards in the way
described above, and no bound in slots exists for their return to agreement.
The bench's ``peers`` run shows it: after a 16-slot outage of one peer with
its partner out of step in 10 of those slots, the schedules still differ at 5
to 14 outputs a slot 34 slots later (run U4).

Start-up
--------

After a reset or a soft reset of the scheduler core, the counter banks write
all 256 words (256 cycles) and then set the ready flag. Slots run, and frames
are sent, only after the zero fill. A vote fixes the start at slot k when the
own frame and every valid peer frame are ready and either both peer frames are
valid, or the same peers have been present at this vote and the seven votes
before it. A peer is present at a vote when its frame takes part or it has
missed fewer than three votes in a row before. A copy alone therefore fixes
its start at its eighth vote, and a copy released up to seven slots before
the others waits for them. Copies that release further apart start on
different slots, and the first one counts requests that the others drop. Requests taken after
mark k+2 (the second legal mark after mark k) are counted; requests before are
dropped and counted in ``DROPPED``. The grant frames of slots k and k+1 carry
flag 1 clear, and those from slot k+2 on carry it set. A copy that rejoins a
running card, whose peers' frames show counting has started, treats those
frames as ready.

Registers
---------

The SPI slave holds 16-bit registers at 7-bit addresses. Unlisted addresses
read 0 and ignore writes.

======== ==================== ====== ======= ========================================================
address  name                 access reset   fields
======== ==================== ====== ======= ========================================================
0x00     ``ID``               r      0x4B53
0x01     ``CONFIG``           r      C       [3:0] number of classes
0x02     ``CTRL``             rw     0x0010  [0] scheduler core soft reset, [1] request receiver soft
                                             reset, [2] peer A receiver soft reset, [3] peer B
                                             receiver soft reset, [4] scrubber enable
0x03     ``STATUS``           r              [0] zero fill done, [1] counting started, [2] peer A
                                             valid at the last vote, [3] peer B valid at the last
                                             vote, [4] BIST busy, [5] BIST done, [6] BIST failed, [7]
                                             alarm pin
0x04     ``ALARM``            r/w1c  0       [0] overrun mark, [1] no valid peer, [2] ECC double
                                             error, [3] BIST failure
0x05     ``BIST``             rw     0       write [0] = 1: start (only while ``CTRL[0]`` or ``CTRL[1]``
                                             is 1); read [15:8] failing banks
0x06     ``INJECT``           rw     0       [0] flip one data bit, [1] flip two data bits, [6:4]
                                             bank; applies to the next word that the bank itself
                                             writes (a count or the zero fill), never to a BIST
                                             write, then clears
0x07     ``QADDR``            rw     0       [10:8] bank, [7:0] local address {input bit 0, output,
                                             class}
0x08     ``QDATA_LO``         rw     0       count [15:0]
0x09     ``QDATA_HI``         rw     0       count [24:16] in [8:0]
0x0A     ``QCMD``             rw     0       write 1: read the queue at ``QADDR`` into ``QDATA``;
                                             write 2: write ``QDATA`` into it; read [0]: busy
0x10     ``PARITY_ERRORS``    r/wc   0       requests dropped for parity
0x11     ``CLASS_ERRORS``     r/wc   0       requests dropped for class range
0x12     ``OVERRUNS``         r/wc   0       overrun marks
0x13     ``DROPPED``          r/wc   0       requests dropped before counting started
0x14     ``SATURATED``        r/wc   0       requests and undos dropped at the maximum count
0x15     ``MISMATCHES``       r/wc   0       outputs where the voted entry differed from the own
0x16     ``NO_MAJORITY``      r/wc   0       outputs with no majority
0x17     ``PEER_A_CRC``       r/wc   0       peer A frames with a bad CRC
0x18     ``PEER_B_CRC``       r/wc   0       peer B frames with a bad CRC
0x19     ``PEER_A_MISSING``   r/wc   0       votes without a valid peer A frame
0x1A     ``PEER_B_MISSING``   r/wc   0       votes without a valid peer B frame
0x1B     ``ECC_SINGLE``       r/wc   0       corrected single errors
0x1C     ``ECC_DOUBLE``       r/wc   0       double errors (that count was lost and set to 0)
0x1D     ``SLOTS``            r/wc   0       votes taken
0x1E     ``REPAIRS``          r/wc   0       outputs repaired
======== ==================== ====== ======= ========================================================

Counters are 16 bits, stop at 0xFFFF, and clear on any write. A set alarm bit
stays until it is written with 1.

SPI transfers
~~~~~~~~~~~~~

A transfer is 32 ``spi_sck`` cycles with ``spi_csn`` low, most significant bit
first. The slave samples ``spi_mosi`` on the rising edge of ``spi_sck`` and
changes ``spi_miso`` just after the rising edge, so the master samples each
``spi_miso`` bit on the next rising edge.

=========== ============================================================
bits        meaning
=========== ============================================================
31          1 write, 0 read
30:24       address
23:16       turnaround, ignored
15:0        write data on ``spi_mosi``; read data on ``spi_miso``
=========== ============================================================

The first read data bit (bit 15) is sampled by the master on the rising edge
after the one that samples bit 16. A write takes effect when bit 0 has been
sampled; a transfer that ends early does nothing. ``spi_miso`` is low outside
the data bits. ``spi_csn`` must be high for at least 2 ``spi_sck`` periods
between transfers, and a transfer must not start within 8 ``clk`` cycles of
the previous write's last bit. The first transfer after ``rst_n`` rises may
start (``spi_csn`` falls) at the fourth rising ``clk`` edge after it, and not
before.

Resets
------

``rst_n`` resets every domain. It asserts asynchronously and releases through a
two-flop synchronizer in each clock domain, so each domain leaves reset within
three of its own clock edges after ``rst_n`` rises. The soft resets are bits of
``CTRL``; each holds its domain in reset for as long as the bit is 1.

================================ ======================================= ===================================================
reset                            what it resets                          what the rest of the chip sees
================================ ======================================= ===================================================
``rst_n``                        everything                              all registers take their reset values
``CTRL[1]`` request receiver     request capture, FIFO (both sides), and  the bus is ignored; the copy leaves the card's
                                 the scheduler core as for ``CTRL[0]``    schedule and rejoins through start-up
``CTRL[0]`` scheduler core       slot sequencer, banks (then zero fill),  no grant or configuration frames until the zero fill
                                 matcher, voter, both transmitters        ends; popped requests are dropped and counted
``CTRL[2]``, ``CTRL[3]`` peer    that receiver's capture and handoff     no frame from that peer takes part in a vote
                                 register
``spi_csn`` high                 the SPI shift register and bit counter  a transfer in progress is abandoned
================================ ======================================= ===================================================

No port accepts a transfer while the logic behind it is in reset. The request
receiver drops what arrives while it is in reset; while the scheduler core is
in reset or in its zero fill, the FIFO is still emptied, its good requests
are dropped and counted in ``DROPPED``, and ``PARITY_ERRORS``, ``CLASS_ERRORS``
and ``OVERRUNS`` count as usual. Requests taken and still in the FIFO when ``CTRL[1]``
or ``rst_n`` asserts are lost and counted nowhere, and the copy then restarts
from zero counts. A peer receiver in reset takes no frame. Frames arriving
in the first cycle after a reset ends are taken if they begin after it ends.

A soft reset of the request receiver also resets the scheduler core. Without
that, a copy whose receiver was held for some slots would keep counts its
peers had already served, request for them in every slot and keep losing its
vote with no way to shed the excess.

Leaving reset
~~~~~~~~~~~~~

Every part leaves reset on a fixed edge of its own clock. We count that
clock's rising edges from the first one after the reset's source clears,
edge 1. For ``rst_n`` the source clears when the pin rises. A soft reset
clears on the ``clk`` edge at which its ``CTRL`` bit takes the 0, which is
``clk`` edge 4 after the last rising ``spi_sck`` edge of the write, counted in
the same way. The synchronizer's two flops take edges 1 and 2, the reset
ends just after edge 2, and edge 3 is the first that the logic behind it
acts on. A source that clears within a flop's setup time of edge 1 is taken
one edge later, which moves every figure of that reset by one.

=============================== ============ ===========================================================
part                            clock        first edge that acts, and what it takes
=============================== ============ ===========================================================
SPI registers, alarm            ``clk``      3 after ``rst_n``
SPI shifter                     ``spi_sck``  the first ``spi_sck`` edge after ``clk`` edge 2; ``spi_csn``
                                             may fall at ``clk`` edge 4 after ``rst_n`` rises, and a
                                             transfer that starts then is taken
scheduler core (slot sequencer, ``clk``      3 after ``rst_n``, ``CTRL[0]`` or ``CTRL[1]``
matcher, voter)
FIFO read side                  ``clk``      3 after ``rst_n`` or ``CTRL[1]``
counter banks' zero fill        ``clk``      3, which starts the fill; the 256 words are written on edges 4
                                             to 259, a bank takes its first operation on edge 260, and
                                             ``STATUS[0]`` reads 1 from edge 261
forwarded clocks                ``clk``      the first rising edge of ``gnt_clk`` and ``cfg_clk`` comes with
                                             ``clk`` edge 3 after ``rst_n`` (soft resets do not stop them)
transmitters                    ``gnt_clk``, the first forwarded-clock edge from ``clk`` edge 4 on, that is
                                ``cfg_clk``  edge 5 after ``rst_n``, and 4 or 5 after ``CTRL[0]`` or
                                             ``CTRL[1]``
request receiver                ``req_clk``  3 after ``rst_n`` or ``CTRL[1]``: a request or mark at the pins
                                             on ``req_clk`` edge 3 is taken, one on edge 2 is not
peer receiver                   ``pa_clk``,  3 after ``rst_n`` or its own ``CTRL`` bit: a frame whose first
                                ``pb_clk``   beat is at the pins on edge 3 is taken; its handoff side and
                                             its vote window act from ``clk`` edge 3
=============================== ============ ===========================================================

An example: software clears ``CTRL[0]`` with a write whose last ``spi_sck``
edge comes at time t. ``CTRL[0]`` falls at the fourth ``clk`` edge after t,
the scheduler core acts from the seventh, the zero fill writes through the
263rd, and ``STATUS[0]`` reads 1 from the 265th. A request taken before then
is dropped and counted in ``DROPPED``.

Minimum lengths: ``rst_n`` must be low for at least 100 ns, which covers two
edges of every clock in ``func``. A soft reset bit must stay set for at least
8 ``clk`` cycles and 4 edges of the reset domain's clock, which any following
SPI transfer (1.6 us at 20 MHz) guarantees. ``spi_csn`` high for 2 ``spi_sck``
periods resets the shifter. The SPI shifter is the one domain without a
synchronizer of its own: ``spi_sck`` runs only during transfers, so the
shifter takes ``rst_n`` as released on ``clk``, and ``spi_csn`` directly.

Where requests meet
-------------------

=========================================================== =========================================================
case                                                        outcome
=========================================================== =========================================================
two requests for one queue in consecutive request cycles    both are counted; the bank pipeline forwards the first
                                                            result to the second
an increment and a decrement of one queue in flight         both are applied; the result is their sum, whatever the
together                                                    order in the pipeline
a repair and a request on one address                       both are applied; the order is free and the result is
                                                            the same, except that a repair decrement that would go
                                                            below zero is dropped at the moment it is applied
scrub against traffic                                       the scrubber reads only in idle cycles and never changes
                                                            a count; a word it rewrites carries the latest count
SPI read of a counter being updated                         the read returns the value before the update of the same
                                                            cycle
SPI write (clear) of a counter in the cycle of an event     the counter is cleared and the event counted, reading 1
SPI read or write of a queue (``QCMD``) during traffic      one bank operation, applied atomically between others
                                                            in a cycle without a request for that bank; a write
                                                            replaces the count
BIST started while traffic runs                             ignored unless ``CTRL[0]`` or ``CTRL[1]`` is 1, which
                                                            holds the core in reset; BIST overwrites the SRAMs,
                                                            so the core must zero fill after it
a mark and a request in the same request cycle              the request belongs to the slot that the mark closes
a peer frame that completes after the vote window           it takes part in no vote and is counted as missing
two live copies that differ at one output, rule in force    both configure the entry of the adopted vector, and the
                                                            copy that lost repairs to it
a copy that rejoins a card whose third copy is out of       both follow the copy that kept running, whose vector
service                                                     connects more outputs, and the rejoining copy catches up
                                                            as the queues drain
a third copy that rejoins while the two others differ at    all three entries differ: the output is idle on every
one output                                                  copy, and the two older copies keep their decrements
a link fails, so one copy misses the third copy's frames    that copy leaves a differing output idle and keeps its
while the others see all three                              decrement, the others vote three ways
the third copy rejoins or drops out, and its frame reaches  for that vote one copy votes three ways and the other by
one live copy but not the other                             the two-copy rule, so the configuration buses can differ
                                                            for one slot
=========================================================== =========================================================

Further rules
-------------

These settle cases that the sections above leave open.

Request receiver

* Mark spacing is counted from the previous mark of any kind, so an overrun
  mark restarts the count.
* A request with both bad parity and a bad class counts as a parity error
  only. ``DROPPED`` counts only good requests.
* The FIFO holds 32 entries. An entry that arrives when all 32 are full is
  lost and not counted; this cannot happen at legal rates.
* A legal mark that pops while two slots still wait for their votes counts as
  an overrun and starts no slot; this too cannot happen at legal rates.

Vote

* A peer frame with a bad CRC also closes that peer's window, because a frame
  occupies the bus for 30 cycles and only one can complete in a window.
* Idle entries are compared and sent with input 0.
* With no valid peer the vote counts as all ready, so a copy alone on the card
  starts counting by itself.
* If the repair of a replaced output finds neither a waiting decrement nor a
  class with its status bit set, that output gets no decrement and no pointer
  move. A marked entry whose vote agrees moves its pointers at its own class
  if it was a first-iteration accept, whether or not its decrement finds a
  class.
* A marked entry is undone once, when the next slot's schedule is made, and
  never again at its own vote, whether that vote agrees with it or not.
* The class query of a vote sees every status update of the banks up to and
  including its own cycle. It goes out in the cycle after the vote, or after
  the next slot's schedule is made where that is later. Where the vote has
  marked entries, it goes out only once every bank that took a marked undo
  has applied it, which a burst of requests to that bank can hold off (at most
  8 cycles after the vote at legal rates). Which requests of the next slot it
  sees is not specified.
* ``REPAIRS`` counts the outputs where the effective entry differed from the
  own entry.
* Two pointer moves of one vote that name the same input and class (possible
  only when split views make two effective entries name one input) both move
  their outputs' grant pointers, and the accept pointer takes the move of the
  lower-numbered output.
* The counts of a vote (``MISMATCHES``, ``NO_MAJORITY``, ``REPAIRS``,
  ``SLOTS``, ``PEER_A_MISSING`` and ``PEER_B_MISSING``) and its no-peer alarm
  reach the registers two cycles after the vote. A reset of the scheduler
  core in those two cycles drops them.
* After a reset of the scheduler core both peers count as missing for 4
  votes, so the grant frames carry flag 0 until the counts say otherwise.
* Vectors are compared as ``W[79:0]``, unsigned. A copy that sent an idle
  entry with an input other than 0 would still be compared with input 0.
* A peer frame that was handed over before a reset of that peer's receiver
  takes no part in a vote in or after the cycle in which the reset asserts.

Counter banks

* A double error takes the count as 0 and then applies the operation, so an
  increment leaves a count of 1.
* A decrement never takes a count below -2^24, and an undo never above
  2^24-1; such an operation is dropped. An undo dropped at 2^24-1 counts in
  ``SATURATED``, and a decrement dropped at -2^24 is not counted.
* Software queue writes (``QCMD`` = 2) reach a bank one at a time, since each
  takes a whole SPI transfer.

SPI and registers

* Every transfer returns the addressed register on ``spi_miso``, so a write
  returns the old value. Clock edges after the 32nd are ignored.
* ``QCMD`` decodes bits [1:0] only (1 read, 2 write); 0 and 3 start nothing.
  A read loads both halves of ``QDATA``, over any value software wrote there.
  A command is ignored
  while ``QCMD`` is busy or while ``CTRL[0]`` or ``CTRL[1]`` is set, and either
  of those bits also ends a busy command, since a core in reset never answers.
  ``QADDR`` and ``QDATA`` ignore writes while busy.
* When an armed injection is used, ``INJECT[1:0]`` clears and the bank field
  stays. A write to ``INJECT`` in the same cycle wins.
* An alarm event in the same cycle as a write of 1 to its bit keeps the bit
  set.

Transmitters and receivers

* A frame pin high during a frame restarts reception and the partial frame is
  lost, also when it comes on the last beat.
* A bus that goes idle in the middle of a frame completes it with zero
  beats, also when its clock stops, once it runs again. Its CRC fails unless
  the CRC-8 of the beats sent is zero (about one cut in 256), and the frame
  then counts as good.
* A soft reset of the scheduler core in the middle of a frame cuts the frame
  short. Each peer completes it with zero beats and counts one CRC error, or
  takes the cut vector, flags clear, as that copy's.
* The phase flops of the forwarded clocks are reset only by ``rst_n``, so
  the forwarded clocks keep running through soft resets.

Errors and tests
----------------

A single-bit error in a counter word is corrected when the word is read, the
corrected word is written back and ``ECC_SINGLE`` counts it. A double error
takes the count as 0, writes back a clean zero word, counts in ``ECC_DOUBLE``
and sets the ECC alarm. The scrubber reads one address in each idle cycle and
rewrites it, so an error in an idle queue is found within about 256 idle
cycles. ``INJECT`` lets software plant such errors for a test.

BIST runs a March C- test over all eight SRAMs through their functional ports
(about 2,600 cycles), sets ``STATUS[5]`` and, on a failure, ``STATUS[6]``, the
BIST alarm and the failing banks in ``BIST[15:8]``. A run aborts when
``CTRL[0]`` and ``CTRL[1]`` are both cleared before ``STATUS[5]`` is set. It
then leaves ``STATUS[5]`` low, and the banks zero fill.

Scan shift runs at 20 MHz on ``clk`` with ``test_mode`` and ``scan_en`` high.
The six chains enter on ``pa_data[5:0]`` and leave on ``gnt_data[5:0]``, and
every other input is held still. The chains shift on the rising edge of
``clk``. The tester drives the scan inputs at the middle of the shift period,
25 ns after the rising edge at the ``clk`` pin, to within 2 ns, and strobes the
scan outputs 20 ns after it. An input then changes about 20 ns away from any
shifting edge, so the clock tree's insertion of about 3.5 ns enters neither
the setup nor the hold margin at the pins.
The pins behind the pin latches (``gnt_frame``, ``cfg_data[5:0]`` and
``cfg_frame``) carry no scan data. Their latches pass data while ``clk`` is
low in test mode, so these pins settle after the falling edge, and a tester
that compares them strobes them 20 ns after that edge.
