Katun-SCH design plan
=====================

Katun-SCH is the crossbar scheduler of a bit-sliced router fabric card. Three
copies sit on each card and see the same request stream. Each copy computes a
16x16 schedule for every slot of 32 core cycles, sends it to the other two over
the grant bus, takes the per-output majority of the three, and drives that onto
the configuration bus to the crossbar slices. A copy that loses the vote repairs
its counts and pointers from the voted schedule, so the three copies stay in
lockstep. The chip is built in IHP SG13G2 with eight two-port SRAMs and one
hardened partition, the matcher, inside an 80-pad ring. The core clock is
137.5 MHz (7.2727 ns) at the slow corner (1.08 V, 125 C).

This document is the specification of the chip. What is seen at the pins and in
the registers is given in the interface specification (doc/interface.rst); this
document covers the units, the slot timing, the floorplan, the clocks and the
power grid, and derives the main sizes and margins.

Normal operation
----------------

Line cards send requests on the request bus. A request names an input, an
output and a traffic class, and means one more cell waits in that queue. Each
request increments the queue's count in a counter bank. Every 32 core cycles
on average the aggregator closes a slot with a slot mark. At the mark the
matcher takes a snapshot of the nonempty classes of all 256 input-output pairs
and runs four request-grant-accept iterations on it. The result, the local
schedule, names for each output the input it connects, if any. The copy
decrements the matched queues at once (speculatively), sends the local schedule
to its two peers, votes per output among the three schedules, and drives the
voted schedule to the crossbar slices.

An example at full rate: input 3 has five class-1 cells for output 7 and one
class-3 cell for output 7. The snapshot shows class 3 for pair (3, 7), so input
3 requests output 7 at class 3. If output 7 sees no higher class, it grants
input 3, and if input 3 accepts, the schedule carries (3 -> 7). The class-3
count of (3, 7) goes to zero, so its status bit clears and the next snapshot
shows class 1 for the pair.

Matching
~~~~~~~~

Input i requests output j with the highest nonempty class of (i, j), taken from
the snapshot. Output j grants the highest requested class, and within that
class the first requesting input at or after its grant pointer for that class.
Input i accepts the highest granted class, and within it the first granting
output at or after its accept pointer for that class. Later iterations see
only unmatched inputs and outputs. A match made in the first iteration is
marked, because only first-iteration accepts move pointers: after a
first-iteration accept of (i, j, c), output j's class-c grant pointer moves to
i+1 and input i's class-c accept pointer to j+1 (both modulo 16). There are
16 x C grant and 16 x C accept pointers of 4 bits, where C is the number of
classes.

Pointers are never moved speculatively. They move at the vote, from the voted
schedule, as given under repair below.

Counts and status
~~~~~~~~~~~~~~~~~

A count is a 25-bit signed number. A queue holds up to 2^24-1 cells, and
requests and undos dropped at the maximum count are counted as saturated. The status
bit of a queue means that its count is above zero. A count goes below zero
only between the two halves of a repair, so that an undo always cancels the
decrement it undoes.

Vote and repair
~~~~~~~~~~~~~~~

The grant vector carries, for each output, a valid bit and a 4-bit input
number. For each output the voter compares the own entry (always valid) with
the two peer entries that are valid for this slot:

* Three valid vectors: the output takes any value held by two. If all three
  differ, the output is idle and a no-majority event is counted.
* Two valid vectors: the output takes their common value. If they differ, the
  output is idle and a no-majority event is counted, unless the two-copy rule
  below applies.
* Only the own vector: the chip drives its own schedule and raises the alarm.

The entry that the copy's own state follows, the effective entry, is the
common peer entry when both peer vectors are valid and agree with each other,
the partner's entry where the two-copy rule adopts the partner's vector, and
the own entry otherwise. A copy therefore undoes a local match only when both
peers agree against it, or when it loses under the two-copy rule. With one
valid peer that differs and the rule not in force, the output is idle for that
slot and the copy keeps its local decrement, so the three configuration buses
can differ for one slot, which the no-majority counter records.

For each output where the effective entry equals the own entry, the copy
changes no count (apart from a marked decrement, below), and moves its own
pointers at its own class if that match was a first-iteration accept. Where they differ:

* The copy undoes its local decrement (one increment of the own pair and
  class).
* It applies the effective decrement. Its class is the class of the copy's own
  decrement on that pair that still waits for its vote, if there is one, and
  otherwise the highest class of the pair whose status bit is set. In the
  second case the decrement is dropped if it would take the count below zero.
* It moves the pointers as for a first-iteration accept of the effective match
  if its own entry for that output was a first-iteration accept, or if its own
  first iteration gave the effective input to another output that this vote
  also replaces. It leaves them otherwise. The vector does not say which
  iteration made the majority's match, but the first iteration depends only
  on the snapshot and the pointers. A copy whose counts and pointers were
  right made the same first-iteration accepts as the majority, so its own flag
  tells whether the majority's match at that output was one. A replaced
  first-iteration accept shows that the copy's first iteration went wrong for
  that input, which was then free for the majority's first iteration.

A waiting decrement whose class a repair used is marked. It has then served
twice, once for its own slot and once for the repair, so it is undone once,
when the next slot's schedule is made (``loc_done``), ahead of that slot's own
decrements. It is not undone again at its own vote. There, where the vote
agrees with it, the voted decrement goes to the highest class above zero after
the undo, and the pointers move at its own class if it was a first-iteration
accept. Where the vote differs, the effective decrement follows the rule
above. If the next slot's own schedule names the same pair again, that
waiting decrement is used and marked instead, because it has already taken the
cell from the status bits (a copy one slot behind on a queue of one cell does
this).

A count of 0 and one of -1 look alike before the undo, so the class of a
marked entry is read only once its undo has reached the status matrix. The
undo can wait in front of its bank behind other operations, behind requests
and while the bank holds for a snapshot. The class query of a
vote with marked entries therefore waits until every bank that took a marked
undo reports through ``ops_idle`` that it has no operation left, and the
local decrements for those banks are held back until the query has gone out,
so that it waits for the undos alone. A query sees every status update
presented in its own cycle. With marks 23 or 24 request cycles apart the vote
comes 6 to 9 cycles after ``loc_done``, and an undo taken at ``loc_done`` + 1
shows 6 cycles later, so without a burst the query goes out in the cycle after
the vote, as in a release without marks. The worst burst is sixteen requests
for the bank's inputs that the FIFO hands over back to back after its stop for
the snapshot, until the pop + 20. The undo then issues at the pop + 21 and
the query goes out at most 5 cycles after the vote (voter unit bench, marks
31 and 33 cycles apart). With such a burst at marks 23 and 24 request cycles
apart, the copy's next ``loc_start`` still came at the pop + 4 (card test RR4,
run K10).

A copy that lost a vote through a wrong schedule at one output therefore
holds the majority's counts and pointers once that vote is applied, and
agrees again from the next slot where its queues are not down to one cell
and no higher class has arrived for the voted pair (the interface
specification derives the bound under Rejoin and lists its conditions). A
copy whose pointers or snapshot were upset can make other first-iteration
accepts than the majority. A pointer that differs is made equal only where
the copy and the majority make the same first-iteration accept at its output
(or input) and class, or where the copy loses such a grant to a majority's
first-iteration accept. Traffic that the majority always matches at that
output in a later iteration never does this, and the copy then loses that
output for good. The vector carries neither the iteration nor the class of a
match, so no rule of the copy can find the majority's pointer, and the
recovery is a soft reset of that copy's scheduler core, as the interface
specification states under Rejoin. A copy that missed a request is short on
that queue, not over, and catches up as the queue drains. Copies that agree
with the vote change nothing at the vote, so they stay in lockstep.

Everything that slot n's vote changes, counts and pointers alike, takes effect
at a point fixed in the request stream: after slot n+1's fourth iteration has
finished (or at the vote, if that is later), and before slot n+2's snapshot,
whose drain waits for them. Every copy therefore sees the updates first in
slot n+2, whatever the spacing of the marks. Applying them at the vote would
not be enough, because with marks 33 request cycles apart one copy can receive
the vote just before an iteration of slot n+1 and another just after it.

Two live copies
~~~~~~~~~~~~~~~

With one copy out of service, the two that remain cannot outvote each other.
Under the rules above each would keep its own decrement where they differ while
the output stays idle, so a disagreement would drain both copies' queues
without sending cells. The two live copies therefore settle every difference
on one whole vector once the third copy is gone.

Both copies must agree on when that is, and a copy's own count of missed
votes does not tell it whether its partner misses the third copy too. If one
link fails, only the copy at its end misses the third copy's frames, and the
other two still vote three ways. So each copy reports its own view in flag 0
of its grant frame. Before counting has started that flag is the ready flag,
which reads 1 in every frame a copy sends, since frames leave only after the
zero fill. Once counting has started, flag 0 of the grant frame of slot n is
set when, at the copy's vote of slot n-2 and at the 3 votes before it, the
frame of one and the same peer was missing. Both copies see both grant
frames of the slot, so they read the same two flags.

The rule is in force at the vote of slot n where the frame of exactly one peer
(the partner) takes part, and both the copy's own grant frame of slot n and
the partner's carry flag 0. The copies then adopt one of the two vectors: the
one with more connected outputs, and where both connect as many, the
numerically lower one (``W[79:0]`` read as an unsigned number, idle entries as
0). The choice depends on nothing but the two vectors of the slot, so both
copies make it alike. A copy that rejoins is short, and its vector connects
fewer outputs than that of the copy with the backlog, so it follows that copy.
A copy that lost a vote at an output made its next schedule before the
repair, so at the next vote it can offer again the cell that the vote has just
connected there. At every vote, of three copies or of two, each copy therefore
keeps for itself and for each peer whose frame took part the outputs at which
the voted entry is valid and differs from that copy's entry, and the voted
vector. Before the next vote a vector that offers the kept voted entry again at
one of its kept outputs is suspect. Under the rule a suspect vector gives way
to one that is not, and the counts decide between two that are alike. A copy
that only lost is not held back for longer than that: as soon as its next
vector no longer repeats the connected cell, the counts decide again, so the
copy with the backlog is followed.

At every output where the two differ, the voted entry and the effective entry
are those of the adopted vector, and the copy whose vector lost repairs its
counts and pointers as for any effective entry. Both copies count a
no-majority event at each such output, and the copy that lost counts the
mismatch and the repair.

The voter keeps a count of missed votes of 3 bits for each peer and the flag
of each buffered schedule. The flag of slot n is taken at its ``loc_done``.
Vote n-1 can come before or after that point, depending on the mark spacing,
so the voter also keeps the value from before the latest vote and sends that
one when vote n-1 has already been taken. Two registered comparisons, one
for each peer, weigh the peer's vector against the own one. Three registered
flags, one for each vector, mark it suspect. They come from 48 bits kept at
each vote (16 outputs for the own copy and for each peer) and the last voted
vector, which the configuration frame already holds. The frame, its
CRC and the slot timing stay as they were.

After a reset of the scheduler core both peers count as missing for 4 votes,
and frames sent before counting carry flag 0 anyway. A copy that rejoins a
card of two therefore applies the rule from its first vote, and so does its
partner, whose frames already report the third copy gone.

An example: copy 2 is held in reset, and copies 0 and 1 have run for a while,
so both grant frames of every slot carry flag 0. In slot n both connect 12
outputs and agree except at output 5, where copy 0 has input 9 and copy 1 has
input 2. Copy 1's vector is the lower one, so both configure input 2 on output
5. Copy 0 undoes its decrement of (9, 5), decrements (2, 5) and moves its
pointers as for a first-iteration accept of (2, 5), while copy 1 changes
nothing. Both count one no-majority event, and copy 0 counts one mismatch and
one repair. Had copy 1 been idle at output 5 instead, copy 0's vector would
connect one output more and both would configure input 9.

Were copy 2 running and only the link from copy 2 to copy 1 broken, copy 1
would report copy 2 gone and copy 0 would not. Copy 1 then leaves output 5
idle and keeps its decrement, copies 0 and 2 configure the majority's entry,
and all three keep the same counts.

The rule settles a difference between the two live copies only while the
third is out. When the third copy rejoins, its first votes take both other
frames, and the three-way rules apply. A difference between the two older
copies in those slots meets the rejoining copy's idle entry, so all three
differ, the output is idle and both older copies keep their decrements. This
is listed under weaknesses in the design review.

Start-up
~~~~~~~~

After reset, and after a soft reset of the scheduler core, the counter banks
write zero words to all 256 addresses. Requests that arrive until counting
starts are dropped and counted. After its zero fill a copy sends frames with
its ready flag set. The first slot k whose vote sees every valid frame ready,
with both peers valid or the same peers present for eight votes, fixes the
start, and the copy counts the requests that follow mark k+2 in the request
stream. Copies that see the same frames pick the same k. The wait of eight
votes keeps a copy whose peers leave reset a few slots later from counting
alone: its first votes see no peer frame, and the others' first frames then
reach all three copies at the same vote. A copy that
joins a running card starts from zero counts, so it is short and catches up as
the queues drain.

Units
-----

========================= ================= ======= ==============================================
unit                      module            level   job
========================= ================= ======= ==============================================
pad ring                  ``katun_chip``    chip    pad cells, supply pads, the core instance
core                      ``katun_core``    chip    instances, request routing, test muxes
request receiver          ``req_rx``        chip    capture at ``req_clk``, checks, mark spacing,
                                                    32-entry asynchronous FIFO into ``clk``
slot sequencer            ``slot_ctrl``     chip    the fixed offsets of one slot, start-up
counter bank (x8)         ``cnt_bank``      chip    SRAM wrapper, RMW pipeline with forwarding,
                                                    SEC-DED, scrubber, zero fill, status updates
matcher                   ``katun_match``   match   status matrix, class snapshot, 16 grant and
                                                    16 accept arbiters, pointers, pointer repair
exchange transmitter      ``xchg_tx``       chip    15-beat frames on the grant bus
peer receiver (x2)        ``xchg_rx``       chip    capture at ``pa_clk`` or ``pb_clk``, CRC
                                                    check, handoff into ``clk``
voter                     ``voter``         chip    per-output majority, waiting decrements,
                                                    repair operations, pointer moves
configuration transmitter ``cfg_tx``        chip    15-beat frames on the configuration bus
SPI slave and registers   ``spi_regs``      chip    SPI shift logic at ``spi_sck``, registers and
                                                    counters at ``clk``, alarm
memory BIST               ``mbist``         chip    march test of all eight SRAMs
clocks and resets         ``clk_rst``       chip    test clock muxes, reset synchronizers,
                                                    forwarded-clock gates
========================= ================= ======= ==============================================

Clock gates, clock muxes, synchronizers and the SRAM stand behind the wrappers
``clk_gate`` (``sg13g2_slgcp_1``), ``clk_mux``, ``sync_2ff`` and
``sram_2p_256x32`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``).

The number of classes is the parameter ``NCLASS`` of ``katun_core``,
``katun_match`` and ``cnt_bank`` (planned 8, accepted 4 to 8).

Unit interfaces
~~~~~~~~~~~~~~~

All units except the receivers and the SPI shift logic run on ``clk``. All
signals are active high unless named ``_n``. Vectors indexed by output j pack
entry j at bits ``[W*j+W-1 : W*j]``.

Matcher (``katun_match``). All inputs are registered on the partition side,
and all outputs come from registers.

==================== === ===== ====================================================
port                 dir width meaning
==================== === ===== ====================================================
``clk``              in  1     core clock
``rst_n``            in  1     core reset, asynchronous assertion, released on ``clk``
``test_mode``        in  1     clock gates open, static in ``func``
``scan_en``          in  1     scan shift enable
``scan_in``          in  6     scan chain inputs
``scan_out``         out 6     scan chain outputs (tied low in RTL, stitched later)
``st_valid``         in  8     bank b presents a status update
``st_addr``          in  8x8   bank b: {input bit 0, output[3:0], class[2:0]}
``st_set``           in  8     bank b: new status bit (count above zero)
``loc_start``        in  1     pulse: take the snapshot and run four iterations
``loc_done``         out 1     pulse: the local schedule below is new
``loc_valid``        out 16    output j is matched
``loc_input``        out 16x4  input matched to output j
``loc_class``        out 16x3  class of that match
``loc_first``        out 16    that match was a first-iteration accept
``vote_query``       in  1     pulse: find repair classes for ``vote_query_input``
``vote_query_input`` in  16x4  input for each output
``vote_class_valid`` out 16    pair (input, j) has a status bit set
``vote_class``       out 16x3  highest class with its status bit set
``vote_move_valid``  in  1     pulse: apply the pointer moves below
``vote_move``        in  16    move output j's pointers
``vote_move_input``  in  16x4  input of that move
``vote_move_class``  in  16x3  class of that move
==================== === ===== ====================================================

A status update presented on ``st_`` in cycle t is seen by a snapshot whose
``loc_start`` is presented in cycle t or later, because the snapshot loads from
the next state of the status matrix. ``loc_done`` follows ``loc_start`` after a
fixed 10 cycles (input register, snapshot, four iterations of two cycles, the
last of which loads the output registers). ``vote_class`` is valid two cycles
after ``vote_query`` and reflects the status matrix at the query, including a
status update presented in the cycle of the query. Pointer moves
presented in cycle t are used by any ``loc_start`` presented in cycle t+1 or
later. The voter presents moves only from ``loc_done`` to the next
``loc_start``. Each bank presents at
most one status update a cycle, and the matrix rows of bank b are written only
from bank b.

Counter bank (``cnt_bank``, parameter ``BANK``). Bank b holds inputs 2b and
2b+1; the local address is {input bit 0, output[3:0], class[2:0]}.

================== === ====== ======================================================
port               dir width  meaning
================== === ====== ======================================================
``clk``, ``rst_n`` in  1      core clock and core reset
``scrub_en``       in  1      scrubber enabled (register bit)
``inc_valid``      in  1      a counted request for this bank, always accepted
``inc_addr``       in  8      its local address
``hold``           in  1      take no operation (from a mark's pop to after ``loc_start``)
``op_valid``       in  1      a bank operation, issued in the cycle it is taken
``op_addr``        in  8      its local address
``op_kind``        in  3      0 decrement, 1 increment (undo), 2 decrement unless it
                              would go below zero, 3 read, 4 write ``op_data``
``op_data``        in  25     count for a write, held until the write is done
``op_full``        out 1      no operation taken in this cycle: an increment, ``hold``,
                              reset or the zero fill
``rd_valid``       out 1      pulse: ``rd_data`` holds the count of a read operation
``rd_data``        out 25     that count
``st_valid``       out 1      status update, registered
``st_addr``        out 8      its address
``st_set``         out 1      new status bit
``ops_idle``       out 1      no operation taken in this cycle or before its update
                              stage, increments ignored
``ready``          out 1      zero fill finished
``inject``         in  2      bit 0: flip one data bit, bit 1: flip two, at the next write
``ecc_single``     out 1      pulse: a single error was corrected
``ecc_double``     out 1      pulse: a double error was found (count taken as 0)
``sat``            out 1      pulse: an increment was dropped at the maximum count
``bist_sel``       in  1      the SRAM is driven by the BIST
``bist_wen``       in  1      BIST write on port A
``bist_waddr``     in  8      BIST write address
``bist_wdata``     in  32     BIST write data
``bist_ren``       in  1      BIST read on port B
``bist_raddr``     in  8      BIST read address
``bist_rdata``     out 32     read data, two cycles after ``bist_ren`` at this port
================== === ====== ======================================================

An increment issues in the cycle it arrives, and nothing delays it. The bank
takes an operation only in a cycle without an increment and with ``hold`` low,
and issues it in that cycle, so an operation taken in cycle a presents its
status update in cycle a+4 and the bank holds no work of its own. The voter's
operations wait in a queue of 8 in front of each bank (``op_queue``), and a
``QCMD`` read or write waits in the core's command register until its bank
takes it while that queue is empty. ``hold`` is ``q_hold``, high from the
cycle in which a mark pops until the cycle after ``loc_start``, so at
``loc_start`` (pop + 4) the status bits hold every increment up to the pop and
every operation that its bank took before the pop.

An operation still waiting at the pop goes into the next slot's snapshot. We
gave requests the bank's cycles because the work cannot all fit: at the
shortest spacing the vote of slot n comes 9 to 11 cycles before the pop of
mark n+2, and one bank can then have six of its operations and up to seven
requests to issue in those cycles, each with one read of the SRAM. Where that
happens on a copy that lost vote n, its slot n+2 schedule is made before
part of its repair and can differ from the majority's again. The counts stay
right, since the repair is applied one slot later. Every update of a count
sends a status update, and so does every scrub of an address in use.

Other units are internal to the chip level and are fixed by their RTL.

Slot timing
-----------

Every copy synchronizes the same mark, so the three copies start each slot
within a cycle of each other, and everything after the mark runs at fixed
cycle offsets from its pop (cycle P). The table counts core cycles from the
request clock edge that captures the mark at our pins to the first beat of
that slot's voted configuration at the configuration pins, each step at its
worst phase. The limit is 64.

============================================================= ====== =======
step                                                          cycles done by
============================================================= ====== =======
mark captured, FIFO write pointer through two synchronizer
flops and one more stage, pop registered (P)                  4      4
bank pipelines drain (``loc_start`` at P+4), class snapshot   2      6
four request-grant-accept iterations, two cycles each,
local schedule registered at P+14                             8      14
handoff to the grant bus clock, first beat at P+16 or P+17    3      21
14 more beats of 6 bits (80-bit vector, 2 flags, CRC-8)       28     49
last beat captured at the receiver one forwarded period
later, with pad and board                                     3      52
handoff from the peer clock into ``clk``                      4      56
peer closed the slot a cycle later                            1      57
vote, registered (P+54)                                       1      58
configuration word loaded, first beat launched at P+57 or
P+58                                                          4      62
pin latch opens on the falling edge, half a cycle later       0.5    62.5
clock insertion, latch and the 8 pF pad                       1      63.5
============================================================= ====== =======

That leaves half a cycle, so no step may grow. A third cycle per iteration, or a
second cycle in the handoff to either forwarded clock, would break the limit.
The handoff to a divided clock costs a cycle at one of its two phases, because
a word is handed over only on a ``clk`` edge at which the divided clock does
not rise. The vote is taken at P+54. A peer frame counts only if its handoff into
``clk`` completed in cycles P+42 to P+53, a window of 12 cycles, so a late
frame is dropped and can never be taken for the next slot.

Slot marks come from a 100 MHz bus, so consecutive marks are 23 or 24 request
cycles apart (31.6 or 33.0 core cycles), 32 on average at full rate. A legal
mark pops at least 30 core cycles after the previous one, and a frame occupies
its bus for 30 core cycles with the frame pin marking its first beat, so
back-to-back frames need no idle beat. The request receiver counts request
cycles between marks and tags a mark that comes fewer than 23 cycles after the
previous one as an overrun, in the FIFO entry itself, so all three copies agree
on it.

Per bank and per slot the RMW pipeline absorbs up to 16 increments (every
request of a slot can name the same two inputs), 2 speculative decrements and 6
repair operations (2 undos, 2 marked undos and 2 voted decrements, the marked
entries' decrements among them, since the voted entries of one vote name each
input once), 24 of the 30 or more cycles of a slot. Where split views make two
effective entries name one input, a vote can add 2 more voted decrements. The
FIFO stops popping from the mark until the snapshot is loaded (5 cycles, about 4
request cycles), so 32 entries leave room for a whole slot of requests behind
the stop.

Clocks, resets and test
-----------------------

======================= ============================ ============================ =========================================
clock                   source                       period                       what it clocks
======================= ============================ ============================ =========================================
``clk``                 pad ``clk``, west            7.2727 ns (func), 50 ns      everything not listed below, the 16 SRAM
                                                     (shift)                      clock pins, the matcher
``req_clk``             pad ``req_clk``, west        10 ns                        request capture, FIFO write side
``pa_clk``, ``pb_clk``  pads, north and south        14.5454 ns                   peer capture, handoff write side
``spi_sck``             pad, north                   50 ns                        SPI shift register
``gnt_clk``,            generated, ``clk``/2 at      14.5454 ns                   the data and frame registers of that bus
``cfg_clk``             those output ports
======================= ============================ ============================ =========================================

``req_clk``, ``pa_clk``, ``pb_clk`` and ``spi_sck`` are asynchronous to
``clk``. Source-synchronous inputs are captured by flops beside their pads on
short local trees, so that the 0.8 ns and 1.0 ns minimum input delays cover
hold. Each transmit bus has a clock gate (``clk_gate``) on ``clk`` and a phase
flop that toggles on every ``clk`` edge after the chip reset. The gate is
enabled while the phase flop is low, so it passes every second rising edge of
``clk``, and its output, after one buffer, clocks that bus's data and frame
registers and drives its clock pad. The gated clock has a period of 14.5454
ns and is high for 3.6364 ns. The transmit units take their words from
``clk`` registers, which is a synchronous handoff from a clock to its own
divided clock.

The data and frame pins of each bus are held by latches in ``katun_core``
that are open while the divided clock is low. A beat launched by a rising
edge therefore reaches the pins on the falling edge that follows, and the
receiver captures it on the next rising edge, 10.9 ns later. Launched on the
rising edge itself, the beat left the pins with the clock pin, and the grant
bus missed the peers' 1.2 ns hold by 0.80 ns at the fast corner in run C15,
while the configuration bus held by 0.07 ns only behind two delay cells a pin.
The half-period launch moves every change into the middle of the receivers'
windows (interface specification, section Pins) at each corner, and the ports
are still timed against the rising edge at the clock pin, so the constraints
need no exception.

We gate ``clk`` rather than divide it in a register, because the tree must
reach the gate's clock pin about 1.4 ns ahead of the registers behind it. A
divider register there is itself a ``clk`` sink, and at the slow corner no
arrival of it meets both the 3.5 ns insertion limit for its own registers and
the 0.6 ns skew limit against the other ``clk`` sinks (the window was empty
by 0.65 ns in run T5). A clock gate is a node of the tree, not a sink, and
the phase flop is an ordinary sink timed with the rest. In run T7 the gate's enable had
3.22 ns of setup slack and 1.26 ns of hold slack at the slow corner, and
5.38 ns and 0.58 ns at the fast corner.

``rst_n`` asserts asynchronously and releases through a two-flop synchronizer
in each domain. Each synchronizer's output reaches its registers through a
buffered tree that the flow builds and times as a recovery path within one
cycle, so every register of a domain leaves reset on the same edge: the third
edge of the domain's own clock after the source clears, with the zero fill
and the transmitters following at fixed offsets. The resets of each domain,
their reach, the edge on which each part leaves reset and their minimum
lengths are given in the interface specification (section Resets). In test mode every receive
clock is muxed to ``clk``, the gates of the two divided clocks are held open
by their test enable, and the synchronized resets follow ``rst_n``.

The divided clocks stop while ``rst_n`` holds the phase flops, since the
gate's enable also requires the chip reset to be released. Each transmitter
therefore has a reset of its own. It asserts with the scheduler core's reset
and is released on the first ``clk`` edge after the core's release at which
the divided clock does not rise, once that clock has risen. A high phase flop
marks a ``clk`` edge that the gate has just passed. The bus-side flops thus
see one clock edge in reset, and the release has a full ``clk`` cycle ahead
of the next rising edge. The phase after reset and the frame timing are those
of the slot timing above.

The modes are ``func`` and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1,
``clk`` at 20 MHz). There are six scan chains, scan in on ``pa_data[5:0]`` and
scan out on ``gnt_data[5:0]``, each passing through the matcher, which declares
its scan ports in RTL. No chain ends on a synchronizer's first stage. All flops
are positive-edge, so no lock-up latch is needed. The pin latches of the
forwarded buses are no scan cells. In test mode they pass ``clk``'s low phase
like any other, and ``gnt_data`` shows the scan outputs through its test mux. The flow stitches the chains
by location after global placement (flow/common/scan_stitch.tcl). Each chain
starts at the matcher: the ``pa_data`` pad drives the matcher's ``scan_in``
directly, as the RTL connects it, then the matcher's flops lead to its
``scan_out``, and the top's flops follow it to the ``gnt_data`` test mux.
Four chains hold 1,571 flops and two hold 1,570 (``make scan-final`` on C31
with M27). The top's flops of one clock domain stay
together, so a chain changes domain at six places over the six chains, and
each synchronizer's first stage stands directly ahead of its second stage. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``test_mode``, on register groups
with one enable, such as the snapshot, the pointers and each bank's status
rows. These gates are held open while the matcher's reset is asserted, so
that the gated flops are clocked in reset like every other flop. In
simulation a reset that is low from time 0 has no edge, and a flop behind a
closed gate would keep its random start (run G2).

Levels
------

=========== ================ ============= ==================
level       module           signoff name  instance
=========== ================ ============= ==================
top         ``katun_chip``   ``chip``
partition   ``katun_match``  ``match``     ``u_core/u_match``
=========== ================ ============= ==================

The matcher is hardened because it is the congestion point. It holds the
status matrix (16 x 16 x C bits), the class snapshot (256 x 4 bits), the
pointers (2 x 16 x C x 4 bits) and the 32 arbiters, and talks to the rest only
through the registered ports above. At 8 classes that is 2048 + 1024 + 1024 =
4096 flops.

The matcher's flow estimates wires with layer values fitted to sign-off's
extraction at maximum RC (flow/common/wire_rc.tcl, from run M12), so that
placement and repair see its long Metal5 nets as sign-off does. Its GDS
carries its own metal fill on Metal1 to Metal5, TopMetal1 and TopMetal2, in
pieces of at most 4.9 um kept 0.42 um from metal (10 um and 3.05 um on the top
metals), and its rows end in the kit's wide fill cells, so the kit's density
rules can be checked at its own level (section Power).

Floorplan
---------

Pad ring
~~~~~~~~

Each side holds 20 pads of 80 um. A corner cell is 180 um, and the bond pads
and the seal ring need 70 um each beyond it, so a side needs 20 x 80 + 2 x 320 =
2240 um before the I/O fillers that separate supply pads. The pads sit on the
sides as below (the order runs west to east on the north and south sides and
south to north on the east and west sides).

======= ============================================================= ======== =======
side    signal pads                                                   supply   total
======= ============================================================= ======== =======
west    ``req_data[11:6]``, ``clk``, ``req_data[5:0]``,                2 + 2    20
        ``req_valid``, ``req_mark``, ``req_clk``
north   ``pa_data[5:0]``, ``pa_frame``, ``pa_clk``, ``spi_sck``,       4 + 2    20
        ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``alarm``
south   ``pb_data[5:0]``, ``pb_frame``, ``pb_clk``,                    2 + 2    20
        ``gnt_data[5:0]``, ``gnt_frame``, ``gnt_clk``
east    ``cfg_data[5:0]``, ``cfg_frame``, ``cfg_clk``, ``test_mode``,  4 + 6    20
        ``scan_en``
======= ============================================================= ======== =======

The supply column gives core pads plus I/O pads: 12 core (VDD and VSS) and 12
I/O (IOVDD and IOVSS) in all, with core and I/O pairs on every side.
``clk`` sits in the middle of the west side, so that the clock tree's root is
as near the north half of the core as the south half (on C15, with ``clk`` at
the north end, the trunk reached the south-east taps over 3.1 to 3.4 mm).

Core and die
~~~~~~~~~~~~

The die size follows from two bounds. The pad ring needs at least 2240 um on
every side, plus the I/O fillers between supply pads. Utilization needs a core
of (cells of both levels + SRAMs) / 0.52. Our estimate of the cells at
synthesis was 0.60 to 0.70 mm2 over both levels plus 0.77 mm2 of SRAM
(8 x 702.83 x 136.97 um), so 52% needs a core of 2.7 to 2.9 mm2. The height is
then set by the pad ring and the width by utilization, for a core of about
1.80 x 1.62 mm and a die of about 2.46 x 2.28 mm (aspect 1.08). The floorplan
generator derives the die from the synthesized cell area at each run. With the
cells as built (run C5: 1.00 mm2 of cells of both levels with scan flops, plus
0.77 mm2 of SRAM) utilization sets both sides: the core is 2.06 x 1.67 mm and
the die 2.761 x 2.371 mm (aspect 1.164), so the pad ring has room to spare.

Macros
~~~~~~

::

                  north pads
     +--------------------------------------------------+-------+
     | SRAM0          SRAM1        pins down (R0)       | keep- |
     |   channel: banks 0 and 1                         |  out  |
     | SRAM2          SRAM3        pins down (R0)       +-------+
     |   band: banks 2 and 3                                    |
     | req_rx, |                                 | voter,         |
     | clock   |        katun_match              | xchg_rx,       |  east
     | root,   |        1.35 x 0.79 mm           | xchg_tx,       |  pads
     | mbist   |                                 | cfg_tx         |
     |   band: banks 6 and 7                                    |
     | SRAM6          SRAM7        pins up (MX)                 |
     |   channel: banks 4 and 5                                 |
     | SRAM4          SRAM5        pins up (MX)                 |
     +----------------------------------------------------------+
                  south pads

The SRAMs form two groups, north and south, each of an outer strip of two
SRAMs against the core edge and an inner strip of two beside the matcher. An
SRAM has all its pins on one long edge and blocks Metal1 to Metal4, so a bank's
logic must sit in front of that edge: a net that starts behind the strip has
to go round it. Every SRAM faces away from the core edge. The outer strip's
pins open into the bank channel of 120 um between the strips, where banks 0
and 1 (4 and 5 in the south) have their capture flops, ECC and read-modify-write
logic. The inner strip's pins open into the band of 120 um between the strip
and the matcher, where banks 2 and 3 (6 and 7) sit next to the matcher's status
pins for them.

In runs up to C11 the inner strips faced the channel too, so four banks shared
it. The placer then put many of the inner banks' address and enable drivers
in the band, next to the core logic they also serve, and their nets went round
the inner strip's ends to reach its pins. Those nets carried the worst setup
paths of C11 (-8.2 ns at sign-off) and most of its 581 slew and 150
capacitance misses. Two banks do not fit in one channel half anyway: a bank's
logic is about 40,000 um2, and half a channel is about 94,000 um2.

Each bank's logic is kept in front of its SRAM by a placement region, and the
voter, both peer receivers and both transmitters by one east of the matcher,
where its schedule and vote pins are (flow/chip/regions.tcl). Members are found
from the hierarchy: the registers by their RTL names, then every gate whose
whole fanout, or failing that whose whole fanin, lies in one region. With the
flat netlist that places about 2,300 cells in each bank region (40 to 45% of
its rows) and 10,600 in the east region (55%) (run C13). The regions steer
global placement only and are removed after it. The legalizer keeps every
cell that is not in a group out of every region, so later clock and repair
buffers would otherwise be pushed away from the logic they serve.

The strips start 40 um in from the core's west edge and leave 80 um between
their two SRAMs, so each channel opens at the west end, in the middle and at
the east end. With the strips flush against the west edge and 40 um between
the SRAMs, about 470 nets left each channel through its east end alone, and
global routing of the chip overflowed at 20,000 places (probe C6). The bands
are 120 um high rather than 60, and the router keeps less of Metal2 and Metal3
in reserve (0.25 and 0.15 in place of 0.5 and 0.4), which took C11's global
route from 3,969 overflows to 11 (runs C9 to C11).

A strip is 2 x 702.83 um plus 80 um, 1.49 mm, so the north group, its 60 um
clearance and the 300 um keep-out need a core 1.89 mm wide. The height is the
two groups, the two bands and the matcher. The matcher is flatter than before
(aspect 1.73, 0.79 mm high with its margins), so that the die meets the
outline goal of 6.52 mm2, the specification's 52% of the cells of both levels
and the SRAMs at RTL freeze. The RTL changes after the freeze grew the cells
to 1.05 mm2 of both levels (run C15), and at 52% the core would then be
1.93 mm wide and the die 6.61 mm2. The floorplan generator therefore aims at
52.6%, which the floorplan's database reads as 53.0%, for a die of
2589 x 2515 um (6.511 mm2).

The 300 um square at the north-east core corner has no rows and a routing
blockage on Metal1 to Metal5. It has no placement blockage, since global
placement counts one against the area of every region (GPL-0301 on run C13),
and without rows no cell can be legalized there. North pad signals reach the core through the gap
between the north group and the keep-out.

The matcher sits in the center band between the groups, 30% of the band's
free width from its west end, because the voter, exchange and configuration
logic east of it meet its 404 east pins and need the wider side (about
190,000 um2 of cells, against 70,000 um2 west of it). The matcher is
sized from its own cell area at synthesis, at no more than 52%, because it is
the congestion point. At 51.5% (run M8) its global route overflowed at 3,260
places, with the cells beside its pin edges packed to 90 to 105% of the rows.
At 40% and a placement density of 0.55 (run M9) it routed without overflow and
without a detailed-routing violation, in a core of 1277.28 x 805.14 um. Run M13
keeps the 40% in a flatter core of 1333.44 x 771.12 um (aspect 1.73), which
lowers the band between the SRAM groups and so the die. Its global route has
no overflow and uses 77% of Metal3, the fullest layer. Its pins
face the banks (status buses on the north and south edges) and the voter
(schedule and vote buses on the east edge). The request receiver and the clock
root sit west of it beside the request and ``clk`` pads.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the core supply pads. A
TopMetal1 (vertical) and TopMetal2 (horizontal) mesh covers the core, with
Metal1 rails on the rows. Metal5 straps over each SRAM join its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins to the mesh. Where a TopMetal2 line
is wider than 5 um and runs beside another for over 50 um, they stand 5 um
apart (the kit's TM2.bR).

The matcher brings its supplies up to TopMetal2 and draws its own TopMetal2
straps, 4.8 um wide at the chip's 50 um pitch, VSS and VDD alternating every
25 um. They run from its west edge to its east edge, join its TopMetal1
straps at every crossing, and carry the kit's TopMetal2 fill between them, so
that the matcher's own GDS meets every density rule of the kit (TopMetal2
reads 18.9% drawn and 46.2% with its fill in run M19). The matcher is
786.24 um high, and 31 straps span 30 x 25 + 4.8 = 754.8 um of it. The
31.44 um left over are shared equally, so the first strap starts 15.72 um
above the south edge, and the chip's next strap on either side lies
25 - 4.8 - 15.72 = 4.48 um outside the outline.

The matcher's supply pins are the last 10 um of each strap at the west and
east edges (62 stubs in all). The rest of the strap is obstruction in its
abstract, cut back 2 um (the kit's TopMetal2 spacing) around each stub
(flow/match/stub_obstruction.py). The chip ends each TopMetal2 strap on a
stub of its own net and draws no TopMetal1, TopMetal2 or fill over the
matcher, because the routing check counts a top supply wire or fill in the
obstruction as a short. Current therefore enters the matcher at its edges
only, and its own IR run feeds it at the stubs, as the chip does. Fed so,
its static drop is 0.09% on VDD (run M19), against its share of 1%.

The chip's TopMetal2 straps take their offset from the matcher's lowest VSS
stub, so every strap that meets the matcher meets a stub of its own net. The
floorplan keeps the matcher on the 0.42 um routing tracks for its signal
pins, and those meet a fixed 50 um strap grid only every 1050 um, so the
straps follow the matcher rather than the other way round. pdngen stops each
strap 4 um short of a block and trims it back to its last via, so
flow/chip/pdn.tcl carries each strap on to the stub after pdngen. The
floorplan check (make check-floorplan) fails when a stub meets no strap or
one of the other net, or when a top supply shape lies over the matcher.

Neither level's run sees the other's fill, so each keeps its fill at least
the kit's fill spacing off the matcher's outline. The matcher's TopMetal1 and
TopMetal2 fill stays 3.05 um inside it (2 um on Metal1 to Metal5), and the
chip's stays 3.05 um outside it (1 um on Metal1 to Metal5). Fill pieces on
either side of the outline are therefore at least 6.1 um apart on the top
metals, against the kit's 3 um (TM1Fil.b and TM2Fil.b).

The 3% static drop is shared as 2% at the top (pads to the matcher's pins and
the top's cells) and 1% inside the matcher, at the full-load workload. At
1.08 V that is 21.6 mV at the top and 10.8 mV in the matcher.

Clock tree
----------

The ``clk`` pad sits in the middle of the west side, and the sinks it
serves lie all round the matcher: eight banks in the two channels, the
request and clock logic in the west band, the spare logic in the north and
south bands, the voter and the receivers east of the matcher, and the two
transmitters by the south and east pads. A single tree built by the tree
builder over the whole core ran leaf nets across the matcher and missed both
limits (run C11). We therefore build the tree in two levels. A trunk of
``sg13g2_buf_16`` is placed by script round the matcher, each region gets a
tap on it, and the tree builder then grows one leaf tree from each tap. The
script is flow/chip/clock_tree.tcl (the flow's ``PRE_CTS_TCL``) and finds
every object by query, so it follows the floorplan as it changes.

Every clock figure here counts from the rising edge at the die's ``clk`` pin,
the outside pin of its pad cell. The board driver's delay up to that pin is
not the chip's, and the specification's 3.5 ns insertion limit is read from
there. The balance script and ``make timing-clock`` both take the arrival at
that pin off what they report.

The matcher's own tree took about 2 ns at the slow corner in runs M9 to M12,
because IHP's fanout limit of 8 and the clock gates gave it six to seven
levels and a buffer on each side of most branch points. With trunk buffers
300 um apart it takes 1.59 ns with 0.28 ns of skew (run M13). That leaves
some branch points without a buffer, so a buffer that would drive more than
8 leaf buffers gets a level of split buffers below it, each at the middle of
its 8 loads (flow/match/clock_fanout.tcl).

Trunk
~~~~~

The trunk starts with a root buffer on the core edge nearest the pad and runs
across to the west band, where it forks. One branch runs up the west band to
the north band, along that band to the east logic and down the east logic to
the height of the matcher's middle. The other runs down the west band and
along the south band to the east logic. The bands are found from the
matcher's outline and the nearest SRAM edges above and below it. A trunk
buffer is placed at least every 400 um, so a trunk stage is a buffer and at
most 400 um of wire. Each trunk buffer also drives up to seven taps, and on
C15 the trunk took 0.64 ns a millimetre at the slow corner. With ``clk`` at
the north end of its side (C15), the south-east taps lay 3.1 to 3.4 mm of
trunk from the root. From the middle of the side the farthest tap is about
2.2 mm away (trial C17).

Regions and taps
~~~~~~~~~~~~~~~~

Every sink of the ``clk`` pad's net belongs to exactly one region:

=================== ====================================================== ==========
region              sinks                                                  T7 sinks
=================== ====================================================== ==========
``bank0`` to        the bank's flops (by hierarchy) and both clock pins of  352
``bank7``           its SRAM
``west``            other flops west of the matcher                        187
``north``           other flops in the north band, such as ``spi_regs``     109
``south``           other flops in the south band                          57
``east``            other flops east of the matcher (voter, receivers)     1,274
``gnt_div``,        the clock gate of that transmitter                     1 each
``cfg_div``
``req_mux``, ...    the test clock mux of each receive clock               1 each
``match``           the matcher's clock pin                                1
=================== ====================================================== ==========

The other flops east of the matcher are split by height into regions of at
most 600 sinks (``east0`` to ``east2``). As one region of 1,543 sinks its
tree was six levels deep over the core's whole height, and at global route of
trial C17 its sinks spread over 0.42 ns where the placement estimates had
shown 0.21 ns.

A region's tap buffer stands at the centre of its sinks, moved out of any
macro, placement blockage or routing obstruction (the monitor's keep-out is
one). Regions east of the matcher and the clock gates take the buffer of the
express lines (below) with the shortest wire from the root through it to the
tap. Every other region takes, among the trunk
buffers within 400 um of its tap, the one farthest from the root in wire
length, so that the trunk's own delay stands in for delay cells, which track
buffers poorly across corners. The matcher, whose own tree comes on top,
takes the nearest to the root instead. The tree builder is given only the tap nets and the nets behind the
clock muxes (``clock_tree_synthesis -clk_nets``), with leaves of 8 sinks,
because IHP's fanout limit of 8 holds on clock nets too. A leaf net therefore
crosses the matcher only where one region's flops were placed on two sides
of it. The tree builder still lets a few buffers drive more than eight loads (on C20 the root of the peer A
receive tree drove 32 leaf buffers and the south tap's root 16, and peer A's
flops spread over 0.4 ns in shift), so the balance script first gives each
such buffer a level of buffers below it, one per group of up to eight loads,
as the matcher does. Within a bank the tree builder hangs the SRAM pins on a short tree of
their own beside the register tree. Where a region's registers are fenced
into a group, its tap, tree buffers and delay cells join that group, so that
the legalizer keeps them inside.

Balance
~~~~~~~

After the leaf trees are built, flow/chip/clock_balance.tcl (sourced from
the post-tree hook) times every branch below each tap at the slow corner and
brings it to the latest branch with delay cells (``sg13g2_dlygate4sd1_1`` to
``sd3_1`` and ``sg13g2_buf_2``) placed ahead of it. A branch behind a clock
gate is read at the gate's registers, and one behind a receive mux as in test
mode (the ``clk`` arrival at the mux plus the receive tree). The latest branch
of any kind, before padding, sets the target, because a branch can only be
delayed. A receive tree that ends late would otherwise break the skew limit
in shift mode, where its capture flops are ``clk`` sinks. Every branch ends
within 0.1 ns of the target. In run T7 the branch of the ``gnt_div`` gate set
the target at 3.158 ns, and the SRAM branch of bank 2, at 1.024 ns before
padding, ended at 3.121 ns. In run C20 the ``gnt_div`` gate's branch and the
matcher's set it at 2.836 ns, and bank 4's branches, the earliest at
1.226 ns before padding, ended within 0.02 ns of it (placement estimates).

The matcher's tap
~~~~~~~~~~~~~~~~~

The matcher's clock pin has its own tap beside the pin, at the north-west
corner of the matcher, fed from the trunk buffer at the north band's west
end. It must arrive early by the matcher's own insertion, so that the
matcher's registers fall with the top's. The balance script counts the
matcher as its pin's arrival plus that insertion, the figure
``KATUN_MATCH_INSERTION_NS`` in the chip's configuration. The matcher's
timing view understates it, because the view's 1.80 ns is close to the
matcher's earliest register rather than its latest (run T4), so the flow
sets the figure from flat timing. ``make timing-clock`` reads the matcher's
insertion from its first cell to its latest register in flat timing and
fails when that differs from the configured figure by more than 20 ps at the
slow corner, so a re-hardened matcher whose tree has moved cannot go
unnoticed.

Forwarded clocks
~~~~~~~~~~~~~~~~

The clock gate of each forwarded clock is moved to the centre of the divided
clock's sinks, beside the transmitter's registers, and drives them through a
``sg13g2_buf_16`` and a leaf tree of its own. The tree builder moves the
driver of each net that it builds to that tree's root point, which left the
``gnt_div`` gate's buffer 272 um from the gate on C19, on a wire that the
gate's small output drove. The balance script puts each gate's buffer back
beside its gate first (0.26 ns earlier for ``gnt_div`` on C19's tree).

The gates' taps are fed by two express lines from the root that carry only
taps, one through the north band and one through the south band, each then
running along the east logic as far as its farthest region. Every region
east of the matcher, receive clock mux there and gate hangs on the line with
the shorter path from the root. With no tap on the way their buffers stand
600 um apart. On C15 the express line took 0.45 ns a millimetre at the slow
corner, against 0.64 ns on the trunk. With one line through the south band
(C19) the peer A mux in the north-east hung 3,128 um of wire from the root,
and with two it hangs 2,526 um (C20). The express lines let a gate's clock
pin arrive ahead of the other ``clk`` sinks by the delay of the gate, its
buffer and its leaf tree, so that the divided clocks' registers land with
the rest. The balance pads the gate's branch like any
other. The phase flop and the enable cell move beside the gate, since the
enable otherwise crossed the core on a small cell (1.34 ns of setup slack in
T7's first tree). The phase flop stays an ordinary ``clk`` sink of the
region around it.

Receive clocks
~~~~~~~~~~~~~~

``req_clk``, ``pa_clk``, ``pb_clk`` and ``spi_sck`` get their own trees from
their test clock muxes. Each mux is moved to the centre of its capture flops,
and its ``clk`` input has a tap of its own, so that in shift the capture
flops get ``clk`` through a short tree and arrive with the rest.

Reset trees
~~~~~~~~~~~

Every reset net that reaches more than 64 flops is rebuilt after placement
(flow/chip/reset_tree.tcl). Its loads are split by location into clusters of
at most eight, each cluster gets a buffer at its centre, and the buffers are
clustered again until one buffer beside the synchronizer is left. Every edge
of that tree longer than 400 um gets ``sg13g2_buf_8`` repeaters along it, so
that no buffer drives more than about 90 fF of wire at the fitted wire RC.
The matcher's reset pin has a chain of its own round the block. The trees are
not held from the repairs that follow. On C15 the upper levels drove their
children across the core in one star (1.38 pF on one net, 5.3 ns of slew) and
recovery missed by 2.18 ns. At global route of trial C17 the core reset's
tree, 4 levels and 24 repeaters over 3,518 flops, met recovery with 0.34 ns
to spare at the slow corner.

``test_mode`` is static too, but it is held at 0 by case analysis in the
flow's constraints, so the repairs see its nets as constants and leave them
alone. On C20 its pad drove 19 loads across the core and an ``sg13g2_inv_1``
fed the reset multiplexers of every domain, which gave 4.1 ns of slew at the
typical corner, 5.8 ns at slow and 0.74 pF in shift. Its pad now gets an
``sg13g2_buf_16`` receiver after global placement, and the design is
repaired twice there with the case analysis lifted (flow/chip/
post_global_place.tcl). The second pass buffers the long wires that the
first pass's fanout buffers leave. On C20's placement that brought the far
loads from 3.4 ns to about 0.4 ns. The repair at global route lifts it in
the same way.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The limits are 3.5 ns and 0.6 ns at every corner and in both modes, over
every flop and SRAM clock pin reached from the ``clk`` pin, the divided
clocks' registers and the matcher's registers included. ``make
timing-clock`` measures them flat, with the matcher's netlist. The tree is
balanced on the matcher's insertion from its pin to its latest register,
which is 1.625 ns at the slow corner for M24 on C27's routed chip (run T9).
Runs T6 and T7 below read 1.927 ns, because their sessions read the
matcher's SPEF twice and so counted its wire capacitance twice, and the
chip's trees up to C27 were balanced on that figure. The matcher's own
registers spread over 0.34 ns at slow (T9), which is most of the skew. Both
runs below had their trees built on placement estimates.

======================================== ===================== =====================
figure (ns), slow / typical / fast       T6, divider registers T7, clock gates
======================================== ===================== =====================
func, latest sink                        3.318 / 2.276 / 1.674 3.276 / 2.276 / 1.699
func, earliest sink                      1.683 / 1.189 / 0.903 2.805 / 1.906 / 1.389
func, skew over every sink               1.635 / 1.087 / 0.771 0.471 / 0.371 / 0.310
func, skew without the divider registers 0.905 / 0.614 / 0.440
divided clocks' registers, slow          3.052 to 3.318        3.093 to 3.242
shift, latest sink                       3.460 / 2.499 / 1.934 3.276 / 2.276 / 1.699
shift, skew over every sink              1.777 / 1.310 / 1.031 0.471 / 0.371 / 0.329
``pb_clk`` capture flops in shift, slow  3.437 to 3.447        2.965 to 2.972
matcher's pin, slow                      0.889                 1.280
matcher's insertion in flat timing, slow 1.927                 1.927
delay cells placed by the balance        47                    61
======================================== ===================== =====================

Hold buffers must stay under 8% of standard-cell area, and the SRAM inputs
and the divided clocks' flops take most of them.

Hold is repaired after the tree in four sessions, mission mode and shift
each at the slow and at the fast corner, every session with one corner loaded
(flow/chip/hold_repair.tcl). With both corners in one session, the divided
clocks get the slow corner's latency up to their source at the fast corner
too, and the chip then showed 693 false hold misses down to -6.7 ns (probe
C6). The slow corner needs its own session because the divided clocks' trees
make hold fail there as well (-0.350 ns at the request capture flops on C11,
-1.78 ns before repair on run C13 with the stock tree). In the fast sessions
the late data delays are derated by 2.2, the ratio of the slow corner's cell
delays to the fast's, so that hold buffers keep off paths that are tight at
the slow corner. The shift sessions read the sign-off constraints of shift
mode, in which the tester drives the scan-in pins at the middle of the shift
period and every other input is held still. The resizer leaves the nets into output pads alone, so delay
cells go in ahead of the grant and configuration pads by script until each
pin has its hold margin.

Size
----

=============================== ======================== ==========================
part                            estimate                 at the first synthesis
=============================== ======================== ==========================
``katun_match``, 8 classes      18,000 to 20,000 cells   44,104 cells
``katun_match``, 4 classes                               27,480 cells
top, without the matcher        13,500 to 16,000 cells   31,867 cells
total, as built (4 classes)     about 32,000 to 36,000   59,347 cells
=============================== ======================== ==========================

The measured counts are logic cells without buffers and ties, from the
sizing runs (runs/sizing.rst) and runs M7 and C5.

The sizing parameter is the number of traffic classes. It sets the status
matrix (16 x 16 x C bits), the pointers (2 x 16 x C) and the SRAM words in use
(32 C of 256). It is set at the first synthesis to come nearest 32,000 cells in
total, buffers and ties aside. The counts at each value tried are in the runs
table.
