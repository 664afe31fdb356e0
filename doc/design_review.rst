Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. Each
finding below was shown with its failing case, and the plan was changed as
stated. The test or run column names where the finding is covered; the card
test is the three-copy test in tests/card, and its checks carry the finding's
number.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A peer that closes the slot a cycle late and has its divider on the
       other phase finishes its frame at cycle 57, after a vote at 56. Both
       peers are dropped and each chip drives its own schedule in ordinary
       traffic.
     - serious
     - Latency table restated at worst phases with the peer's divider phase
       in it. A peer frame counts only inside a fixed 12-cycle window before
       the vote at P+53, so a late frame is never taken for the next slot.
     - card test R1: phases swept, both peers valid at every vote, alarm
       low, counters at zero
   * - R2
     - Copy C matched (0,0) in slot n and (1,0) in slot n+1. At vote n the
       voted (1,0) decrement stopped at zero, and at vote n+1 the undo of
       (1,0) brought it to 1. C then lost output 0 in every later slot.
     - serious
     - Counts are signed and a status bit means a count above zero, so an
       undo cancels its decrement exactly. A voted decrement is dropped only
       if it would go below zero with no own decrement on that pair waiting
       for its vote.
     - card test R2: wrong grant forced at slot n, one class and several,
       counts equal after vote n+1
   * - R3
     - Taking every voted match as a first-iteration accept moved output 1's
       pointer to 3 in the copy that lost, while the winners kept 0, so the
       loser lost again later.
     - serious
     - Pointers never move speculatively. Every copy moves them from the
       vote, with its own first-iteration flag where it agrees and the
       first-iteration rule where it lost.
     - card test R2/R3: pointers compared after repair, slots to agreement
       reported and bounded
   * - R4
     - Under uniform load every pointer moves every slot, and a repair at the
       vote overwrote the next slot's speculative move, so a copy that lost
       stayed one slot behind for good.
     - serious
     - As R3, and vote updates take effect at a fixed point of the request
       stream, after the next slot's iterations and before the snapshot after
       that.
     - card test R4: one pointer flop flipped at full rate, mismatches stop
       within a few slots
   * - R5
     - A flipped status flop over a zero count made a decrement and its undo
       fail to cancel when counts stopped at zero, leaving a permanent extra
       count.
     - serious
     - Covered by the signed counts of R2.
     - card test R5: status flop forced over an empty queue, drained, counts
       equal
   * - R6
     - A bad CRC on one of six links split the views: B saw only A and B,
       which differed, drove the output idle and undid a correct match, and
       kept an extra count.
     - serious
     - A copy undoes a local match only when both peer vectors are valid and
       agree against it. With one valid peer that differs the output is idle
       and the local decrement stays. The split is counted as no majority.
     - card test R6: one copy out of step and one CRC error, counts equal,
       split recorded
   * - R7
     - Reset released to the three copies up to 2 cycles apart in mid-traffic
       let one copy count a request that the others dropped.
     - serious
     - Start-up tied to the request stream: after its zero fill a copy sends
       frames with a ready flag, the first slot k whose vote sees every valid
       frame ready fixes the start, and counting begins after mark k+2.
     - card test R7: release skewed by 0, 1 and 2 cycles over a slot, counts
       equal, counters still
   * - R8
     - With the overrun rule applied after synchronization, marks 22 request
       cycles apart measured 29 core cycles in one copy and 30 in the others,
       so only one copy skipped the slot.
     - serious
     - The request receiver counts request cycles between marks and tags an
       overrun in the FIFO entry, so every copy acts on the same tag.
     - card test R8: spacings of 21 to 24 request cycles with phases swept
   * - R9
     - A 2.16 mm side leaves 1520 um between corners, room for 19 pads, and
       the west and east sides have 20 each.
     - serious
     - Every side at least 2240 um plus supply-pad fillers. The pad ring sets
       the height and utilization the width.
     - chip floorplan run with all 20 pads named on every side, and the
       pin-side check of the floorplan script in CI
   * - R10
     - A matcher footprint of 1.0 x 0.65 mm starts at 55 to 65%, because its
       4,096 scan flops alone take 0.26 mm2.
     - serious
     - The matcher is sized from its own synthesized cell area at no more
       than 52%, in a center band that the taller die allows.
     - matcher synthesis at 8 classes, floorplan and placement, with
       utilization recorded in runs/
   * - R11
     - With transmit data on ``clk``, a launch at the falling CLK/2 edge meets
       the next rising ``cfg_clk`` 7.27 ns later, so 7.3 ns of output delay
       fails before any path delay.
     - serious
     - The data and frame registers of each transmit bus are clocked by the
       divided clock that drives its clock pad, so the port is timed over a
       full 14.5 ns.
     - timing of ``cfg_data`` and ``gnt_data`` in ``func`` at the slow corner,
       with the report lines showing the 14.5 ns relationship
   * - R12
     - The latency table stopped at the launching edge and took the best
       synchronizer phase, so the worst case was about 62 cycles, not 59.
     - minor
     - Table restated at worst phases with the pad path. The margin is 4
       cycles and no step may grow.
     - latency figure of the workload run and of the card test with phases
       swept

Second review
-------------

A second reading of the plan against the requirements found five more cases.
Each has its directed test, assertion or timing check below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The grant pins were constrained to change 0 to 8.7 ns after
       ``gnt_clk``, while a peer needs 1.0 ns of hold at its pins. One divider
       buffer drives both the clock pad and the data registers, so at the fast
       corner data trails the clock by little more than one flop delay, and a
       receiver whose clock path is longer than its data path captures the next
       beat.
     - serious
     - ``gnt_data`` and ``gnt_frame`` hold 1.2 ns past ``gnt_clk`` at the pins
       (the peers' 1.0 ns plus 0.2 ns of board skew), set as the minimum output
       delay, so hold repair adds data delay where the fast corner needs it.
     - fast-corner hold of the grant pins in the first routed timing run (not
       run yet: no clock tree has been built)
   * - S2
     - With marks 33 request cycles apart, the vote of slot n lands in slot
       n+1's iterations, one cycle apart in two copies. Applying pointer moves
       at the vote let healthy copies match with different pointers.
     - serious
     - All updates of a vote are released after the next slot's fourth
       iteration, or at the vote if that is later, and before the snapshot
       after that.
     - voter unit bench (release before and after the next ``loc_done``);
       card test R1 and R2/R3 with every mark spacing at 33 request cycles
   * - S3
     - A copy whose request receiver was held in soft reset for some slots
       kept counts its peers had served, requested for them every slot and
       kept losing the vote.
     - serious
     - A soft reset of the request receiver also resets the scheduler core,
       so the copy rejoins through start-up with zero counts.
     - bench run reset_soft (``CTRL[1]`` in mid-traffic, zero fill, rejoin)
   * - S4
     - With one copy out of service, the two live copies that disagree both
       keep their decrements and drive the output idle, so both drain queues
       without sending cells.
     - serious
     - Built. Once a peer has missed 4 votes in a row, the two live copies
       adopt one whole vector where they differ: that of the copy ranked first
       by the counting flags of the two grant frames of a slot, else the
       numerically lower one. The frame is unchanged.
     - voter unit bench (lower vector, fifth vote, own and peer ranked
       first); card test S4.1 to S4.3 (run K4); model tests
   * - S5
     - A repair that charged its voted decrement to the class of a waiting
       decrement could leave one copy a cell over in another class for good.
     - serious
     - A waiting decrement used by a repair is marked, undone after its slot's
       iterations, and at its own vote the decrement goes to the highest class
       above zero after the undo.
     - voter unit bench (three directed cases on marked entries); bench runs
       reset_pin and peers; card test R3 with several classes

Review of the clock structure
-----------------------------

The placed clock structure (trunk, taps, the express line to the forwarded
clocks and the balance after the tree) was reviewed against the placement
estimates of runs T4 and T5. Figures are at the slow corner unless named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CT0
     - The forwarded-clock dividers were registers on ``clk``, and their
       registers sat 1.565 ns (``gnt``) ahead of the registers they clock.
       With the latest ``clk`` sink at 3.184 ns, a divider's clock pin must
       arrive after 2.584 ns for the skew limit and before 1.935 ns for the
       insertion limit, so no tree can meet both.
     - serious
     - Each divider is a clock gate (``clk_gate``) opened on alternate
       cycles by a phase flop. The gate is a node of the tree on the early
       express line, and the phase flop an ordinary sink. The gated clock is
       a generated clock with edges 1, 2 and 5 of ``clk``.
     - ``make timing-clock``, both modes, three corners: skew 1.635 ns in
       T6, 0.471 ns in T7 at the slow corner (placement estimates)
   * - CT1
     - ``clk`` and divided registers together spanned 0.678 ns even without
       the divider registers, and each clock was judged only against itself.
     - serious
     - ``timing-clock`` holds every sink reached from the ``clk`` pin, the
       divided registers included, to one window. The gate's branch is
       balanced on its registers like any other branch.
     - ``make timing-clock``: divided registers 3.093 to 3.242 ns among
       sinks of 2.805 to 3.276 ns (run T7)
   * - CT2
     - The balance counted from the board's driver and the plan from the
       pad, 0.30 ns apart, so the 3.44 ns target read as 3.14 ns in the plan.
     - serious
     - The origin is the die's ``clk`` pin, stated once in the plan. The
       balance script and ``timing-clock`` take the arrival at that pin off
       every figure.
     - balance log and ``timing-clock`` of run T7; on C11's routed database
       sign-off's clock figures lie 7 to 29 ps from ``timing-clock``'s
       (runs/chip_clock_t6.rst)
   * - CT3
     - Shift mode was not measured. The receive capture flops are ``clk``
       sinks in shift, and the ``pb_clk`` branch ended 0.11 ns late, for a
       span of 0.612 ns.
     - serious
     - ``timing-clock`` measures shift at every corner. Branches behind a
       receive mux or a clock gate can set the balance target, and each
       receive mux is placed beside its capture flops.
     - ``make timing-clock``, shift: skew 1.777 ns in T6, 0.471 ns in T7
       at the slow corner
   * - CT4
     - The skew margin was 54 to 99 ps on placement estimates, balanced at
       one corner, against a matcher spread of 0.464 ns.
     - serious
     - None yet. The margin must be measured again on the routed chip at
       every corner and in both modes, and the matcher's share of the limit
       set in its own sign-off configuration.
     - open; routed chip
   * - CT5
     - The matcher's insertion was a hand-set constant, and a matcher whose
       tree moved by more than the margin would break the chip's skew
       without any check failing.
     - serious
     - ``timing-clock`` fails when the matcher's insertion in flat timing
       differs from ``KATUN_MATCH_INSERTION_NS`` by more than 20 ps at the
       slow corner.
     - ``make timing-clock``: 1.927 ns against 1.90 failed on T6, 1.93
       configured since (run T7)
   * - CT6
     - SRAM clock pins lost their lead on the registers, so SRAM input hold
       (up to 1.0 ns slow, 0.4 ns fast) is met only with delay cells.
     - minor
     - None. The hold-buffer limit of 8% holds by the estimate of 1.3 to
       2.5% of cell area.
     - ``make timing-hold`` on the next routed chip
   * - CT7
     - Trunk, express and gate cells belong to no group, so the legalizer
       would move them out of a fenced region.
     - minor
     - None needed while the flow removes the regions after global
       placement, before the tree.
     - flow/chip/regions.tcl
   * - CT8
     - The divider loop reused its register when a match failed, both
       dividers hung on the last express buffer (a 560 um spur), the
       keep-out was not avoided by the placement helper, and the root
       assumed a west pad.
     - minor
     - The gate loop has no carried state, each gate's tap takes the
       nearest express buffer, routing obstructions count as blockages, and
       the root stands on the core edge nearest the ``clk`` pad.
     - tree log of run T7: spurs of 16 and 182 um to the two gates
   * - CT9
     - The slew count covered only register clock pins at the typical
       corner.
     - minor
     - None in this change. ``make timing-slew`` runs where an SDC limits
       clock-path slew, and none does yet.
     - open

Weaknesses found since
----------------------

These are open and listed here until a test or a fix covers them.

* The two-copy rule assumes that both live copies see the same frames. If the
  third copy's frames reach one live copy and not the other, one votes among
  three and the other by the two-copy rule, and for a slot they can take
  different entries. A CRC error on the one slot whose two grant frames first
  differ in the counting flag leaves the rank set in one copy and clear in the
  other. Neither case is tested.
* Copies released from reset one cycle apart can start counting one slot
  apart. In a draft of the card test's S4.1 (phases 0 and 3000 ps, releases
  0 and one ``clk`` period apart, copy 2 in reset, record of run K4) copy 0
  sent its first grant frame one slot before copy 1, voted alone, fixed its
  start one slot earlier and showed counting started one slot earlier. The
  requests of that slot are then counted by copy 0 only. The two-copy rule
  ranks copy 0 first in that case, which is right, but the start-up rule of
  finding R7 does not give one start slot there. Not diagnosed further.

* The voter reads a marked entry's repair class a fixed number of cycles after
  its undo was handed to the bank. A bank gives requests priority over queued
  operations, so a burst of requests to that bank could delay the undo past
  the read. No test reaches it; the fix is to wait for the bank's ``idle``.
* The card test's R4 fails at seed 4: after a flipped grant pointer the
  victim copy took 31 slots to agree again (bound 16) and held more cells
  than its peers after the drain. Not diagnosed.
* After a double fault (both peers forced against a copy in one slot) the
  model's three copies stay in different states. The plan's claim that a
  losing copy always rejoins does not cover two faults at once.
* A copy that lost a vote keeps pointers that differ from the majority's
  until that output and class have a first-iteration accept, so there is no
  fixed bound on the slots to agreement.
* The matcher at 4 classes did not global-route at 51.5% and a placement
  density of 0.70 (run M8, 3,260 overflows). At 40% and 0.55 it routes
  cleanly (run M9), but the flow's estimates read its long nets about 0.9 ns
  faster than sign-off's extraction at maximum RC, and a timing ECO on the
  routed block is needed to close setup (runs M10 and M11).
* In shift mode the scan chains change clock domain at six places at the chip
  (req_clk, pa_clk, pb_clk, spi_sck and the divided clocks, all on ``clk`` in
  test mode, through their own test muxes). The flow times the chip with
  ``test_mode`` at 0, so hold at those six hops and at each chain's entry into
  the matcher is only timed at sign-off.
* In shift mode ``spi_csn`` must be held low: it resets the SPI shifter
  asynchronously even in test mode, and the chains through those flops do not
  shift while it is high. The scan flush drives it low; the test program must
  too.
* The gate-level bench failed from random starts at both levels (runs C11
  and M12). In each case a flop with an asynchronous reset sat on a clock
  that does not run in reset, and the reset net was low from time 0, so the
  simulator never saw a reset edge and the flop kept its random start. In
  the chip's netlist (traced in run G2) these were the matcher's status rows
  behind a closed clock gate: from the second start bank 4's rows stayed
  set, the zero fill does not touch them, and mark 0's grant frame granted
  from them. In the matcher's run (G1) they were the configuration
  transmitter's flops on its stopped divided clock. The matcher now holds
  its clock gates open in reset, and each transmitter has a reset of its own
  that is released after the first divided-clock edge (commit ed204b8).
  The gate-level bench passes on both levels' new synthesized netlists from
  every start (run G3). The final netlists wait for the next routed build,
  and the matcher's M12 layout predates the change.
* The SPI shifter has the same exposure in a simulation of the top's RTL
  from a random start. ``spi_sck`` does not run in reset and ``spi_csn`` is
  high from time 0, so its count, shift register and acknowledge
  synchronizer see no reset edge unless the chip reset falls after the
  start, and the first transfer can then begin from a random count. No run
  has shown it (the matcher's 44 runs of G3 pass). In a simulation of the
  chip's netlist the flop models take a reset that is low at power-on, and
  in silicon the reset is a level.
* The chip's global route levelled off at about 4,000 overflows, most of them
  over the north inner SRAM strip, with the channels opened at both ends and
  in the middle (run C7). Partial placement blockages over the channels made
  it worse (C8). Bands of 120 um beside the matcher and less Metal2/Metal3
  reserve took it to 11 (C11); the placer still puts many of the banks' SRAM
  address and enable drivers in the north band rather than in the channel.

* A soft reset of both peer receivers that falls between the handoff of their
  frames into ``clk`` and the vote makes the copy vote on the receivers'
  reset words. The voter's peer windows are on the core reset, so both peers
  still count as valid, and their cleared words agree on an all-idle vector.
  The copy then undoes every local match and sends an all-idle configuration
  frame with flag 1 clear, where the specification allows only the frames as
  handed over or no peer frame at all (bench run ``reset_peers``, run U3).
  With one peer reset in that window its cleared word only splits the vote.
  The run is kept out of the sign-off bench and runs with ``make bench-open``
  until the RTL is changed.
* From a random start state the RTL fails every bench run at two of three
  seeds (Verilator's ``+verilator+rand+reset+2``, seeds 1 and 2; seed 3 and
  the all-ones start pass): grant data between frames from 118 ns, a grant
  frame of no slot, then random bits in mark 0's grant frame at 3,172 ns. The
  transmitter's flops on the divided grant clock keep their start values
  through reset, as in run G1, so the chip's gate-level miss of the same
  frame most likely has this cause too.
* ``INJECT`` flips data bit 0, or bits 0 and 1, and no other route writes a
  bank word with an error, so the correction of the other 24 count bits and
  of the check bits cannot be tested from the pins. A syndrome-compare mutant
  of count bit 11 survives for that reason (run U3).
* The balance brings every branch to the latest one at the slow corner with
  delay cells, and the SRAM branches need the most (bank 2's from 1.024 to
  3.121 ns in run T7). Delay cells track the buffers poorly across corners,
  so the skew at the fast corner after routing may differ from the 0.310 ns
  of T7 more than the buffers alone would suggest.
* With the forwarded clocks' gates the chip's timing-driven global placement
  stopped on the voter's ``op_valid`` net (RSZ-2008, wire step options
  empty), and run T7 was placed without timing-driven mode. ``make
  chip-place`` is likely to stop the same way until this is diagnosed.
* The test-mode branch of the peer receivers' ``clk``-side reset (and the
  lost resets of registers that are reloaded within a cycle of any reset)
  cannot be told apart at the pins of the RTL. Only a scan test on the
  netlist would show the first, and the others change no output while every
  clock runs through its reset, as the minimum lengths require.
