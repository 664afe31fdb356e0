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
     - Not built yet. The rule is in the plan: after 4 votes without the
       third copy, both adopt one whole vector where they differ, that of the
       copy that has counted for longer, else the numerically lower one.
     - planned: card test with one copy held in reset and a forced
       disagreement
   * - S5
     - A repair that charged its voted decrement to the class of a waiting
       decrement could leave one copy a cell over in another class for good.
     - serious
     - A waiting decrement used by a repair is marked, undone after its slot's
       iterations, and at its own vote the decrement goes to the highest class
       above zero after the undo.
     - voter unit bench (three directed cases on marked entries); bench runs
       reset_pin and peers; card test R3 with several classes

Weaknesses found since
----------------------

These are open and listed here until a test or a fix covers them.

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
  cleanly (run M9). With the platform's wire RC the flow's estimates read its
  long nets about 0.9 ns faster than sign-off's extraction. With RC fitted to
  the extraction the routed block still came 0.2 ns short (run M13), because
  some nets route longer than their global routes, so the timing ECO on the
  routed block stays part of the flow.
* The matcher's metal fill is drawn in its GDS alone, so sign-off's
  extraction, which reads the database, does not see the fill's coupling to
  the signal wires 0.42 um away.
* In shift mode the scan chains change clock domain at six places at the chip
  (req_clk, pa_clk, pb_clk, spi_sck and the divided clocks, all on ``clk`` in
  test mode, through their own test muxes). The flow times the chip with
  ``test_mode`` at 0, so hold at those six hops and at each chain's entry into
  the matcher is only timed at sign-off.
* In shift mode ``spi_csn`` must be held low: it resets the SPI shifter
  asynchronously even in test mode, and the chains through those flops do not
  shift while it is high. The scan flush drives it low; the test program must
  too.
* The gate-level bench of the matcher fails from one of its random starts
  (the second): configuration data between frames 118 to 176 ns after the
  start, then a grant frame and a configuration frame that belong to no slot
  (run M12, both the synthesized and the final netlist). The other starts
  pass. Diagnosed on a traced rerun of that start (synthesized netlist,
  test ``startup``, run G1): the configuration transmitter's reset net starts
  low at time 0, so the simulator never sees it fall, and the transmitter's
  flops on the divided configuration clock, which does not run during reset,
  keep their random start values through reset (``cfg_frame`` high and
  ``cfg_data`` 1a from time 0 while ``rst_n`` is low). At the divided clock's
  first edge, 118.17 ns, they shift out the random shift register as data
  between frames. In the silicon the reset is a level and clears them. The
  grant frame without a slot at 321.8 ns likely has the same cause in the
  grant transmitter (not traced). The likely change is to let both
  dividers run during reset, so that those flops see clock edges while their
  reset is low; it changes the top's RTL, so it waits for the next rebuild of
  the chip and is not made in this pass.
* The chip's global route levelled off at about 4,000 overflows, most of them
  over the north inner SRAM strip, with the channels opened at both ends and
  in the middle (run C7). Partial placement blockages over the channels made
  it worse (C8). Bands of 120 um beside the matcher and less Metal2/Metal3
  reserve took it to 11 (C11); the placer still puts many of the banks' SRAM
  address and enable drivers in the north band rather than in the channel.

