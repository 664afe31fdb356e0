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
       vote with its own first-iteration flag where it agrees. Where it
       lost, it moves them to the voted match only if its own entry there
       was a first-iteration accept, or its own first iteration gave the
       voted input to another replaced output.
     - card test R2/R3: the victim's frames differ in slot n alone, the
       one-slot bound derived in the interface specification (run K6,
       seeds 1 to 12 at both spacings); model tests of the pointer rule
   * - R4
     - Under uniform load every pointer moves every slot, and a repair at the
       vote overwrote the next slot's speculative move, so a copy that lost
       stayed one slot behind for good.
     - serious
     - As R3, and vote updates take effect at a fixed point of the request
       stream, after the next slot's iterations and before the snapshot after
       that.
     - card test R4: one pointer flop flipped at full rate, the
       configuration buses carry the majority in every slot, counts equal
       and mismatches still after the drain (run K10, seeds 1 to 12). The
       slots in which the copy differs are reported, not bounded, since a
       flipped pointer has no bound (RR1)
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
     - Built, and changed after its own review (T1 and T2 below). Once both
       grant frames of a slot report a gone peer, the two live copies adopt
       one whole vector where they differ: the one with more connections,
       else the numerically lower one. The frame keeps its format.
     - voter unit bench (lower vector, more connections, gone flag after
       four votes); card test S4.1 to S4.6 (runs K4 and K7); model tests
   * - S5
     - A repair that charged its voted decrement to the class of a waiting
       decrement could leave one copy a cell over in another class for good.
     - serious
     - A waiting decrement used by a repair is marked, undone after its slot's
       iterations, and at its own vote the decrement goes to the highest class
       above zero after the undo.
     - voter unit bench (three directed cases on marked entries); bench runs
       reset_pin and peers; card test R3 with several classes

Review of the two-live-copies change
------------------------------------

The change that built S4 was reviewed against the specification alone. Two
findings were serious, and both changed the rule. The rule now reads a gone
peer from flag 0 of both grant frames of the slot and takes the vector with
more connections, then the lower one, so it keeps no rank.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - All three copies run and copy 1 never receives copy 2 (a failed link,
       or its ``CTRL[3]`` held). After five votes copy 1 applies the rule
       with copy 0 alone, while copies 0 and 2 still vote three ways. Where
       copy 0's vector is the lower one and differs at output 5, copy 1
       configures copy 0's entry, undoes its correct decrement and stays a
       cell over for good, and the configuration buses differ.
     - serious
     - Grant flag 0 reads 1 in every frame sent before counting. Once counting,
       it reports a peer missing at the copy's votes of slots n-5 to n-2. The
       rule needs the flag in the own grant frame and in the partner's, so
       both copies decide from the same two bits. The review's proposal
       combined the own live count with the partner's flag, which are taken at
       different votes, and left a one-slot mismatch whenever a frame of the
       third copy was lost on one link only. A slot remains where one copy
       votes three ways and the other by the rule, when the third copy's
       frame reaches only one of them at that vote (interface, where requests
       meet).
     - card test S4.4 (fails on the change: copy 1 configures input 2, queue
       (7, 5, 0) reads 0, 11 and 0); voter unit bench case "partner sees the
       third"; model test (run K7)
   * - T2
     - Copy 2 is out, copy 1 rejoins after a soft reset and copy 0 loses its
       first two frames. The ranks, latched from those two slots only,
       differ for good: copy 0 has none and copy 1 ranks copy 0 first. Where
       copy 0 has a backlog that copy 1 lacks, each copy adopts the other's
       vector, and the copies swap entries in every slot.
     - serious
     - The rank is dropped. The adopted vector is the one with more connected
       outputs, and on a tie the lower one, from the two vectors of the voted
       slot alone. A rejoining copy is short, so it follows the copy with the
       backlog. Under full load with ties that backlog can wait some slots,
       but it is never lost.
     - card test S4.5 (fails on the change: the configuration buses differ
       and copy 0 loses cells); voter unit bench cases "more connections" and
       "counting flags ignored" (run K7)
   * - T3
     - The specification said the 90-bit frame has no spare bit. Grant flag 0
       (ready) is 1 in every frame the interface allows.
     - minor
     - Flag 0 carries the gone peer once counting (T1), and its meaning is
       given in the frame table.
     - bench runs compare flag 0 of every grant frame with the model's; voter
       unit bench checks the voter's flag at every ``loc_done`` (run B4)
   * - T4
     - Which slot's grant frame first carries flag 1 was given as "at least
       two frames" only.
     - minor
     - Moot for the rule, which no longer reads flag 1. The interface now
       states that the grant frames of slots k and k+1 carry it clear and
       those from k+2 on carry it set.
     - bench runs startup and reset_soft (the model masks slot k+1 only
       where the marks are more than 25 request cycles apart)
   * - T5
     - Copy 2 rejoins while copies 0 and 1 differ at one output. At copy 2's
       first votes all three entries differ, the output is idle and both
       older copies keep their decrements, although the interface row on
       rejoining copies read as if it covered this.
     - minor
     - The row now names the case it covers (the third copy out of service),
       and this case has its own row and is listed under weaknesses.
     - card test S4.6 (output 5 idle on all three, as specified)
   * - T6
     - A partner frame that completes one cycle before the vote could be
       compared with the own vector a slot stale, since the comparison is
       registered.
     - checked
     - None needed: a peer word is loaded with its done, so the registered
       comparison already sees it at the vote.
     - voter unit bench case "frame at the window end" (every partner frame
       done one cycle before its vote, the lower vector alternating)

Review of the repair-rule change
--------------------------------

The change for card test R4 (a chained mark passes on to the next slot's
entry for the same pair, and a lost output moves its pointers only where the
copy's own entry was a first-iteration accept or its own first iteration gave
the voted input to another lost output) and its one-slot rejoin bound were
reviewed against the specification alone. The chained mark held in about
8,000 random trials with the class read timed as specified. RR4 was a lost
cell and is fixed in the RTL. RR1 to RR3 need information that the grant
vector does not carry, or a second class snapshot in the matcher, so the
specification now states the bound's conditions and what happens outside
them, and the card test shows it (run K10).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RR1
     - Two classes on inputs and outputs 0 to 2, one cell each in (0,0,1),
       (0,2,0), (1,2,0), (2,0,0) and (2,2,0), traffic that re-requests what
       the majority serves. The majority matches output 2 in the second
       iteration every slot. A flipped bit of the copy's class-0 grant
       pointer at output 2 makes it grant input 2 in the first iteration and
       lose output 2. At the vote its own entry was a first-iteration accept,
       so it moves the pointers for the voted (1,2), which the majority never
       moves, and it loses output 2 every second slot for good.
     - serious
     - None within the requirements' rules, since the vector carries neither
       the iteration nor the class of a match and pointers move only on
       first-iteration accepts. The specification (Rejoin) now states that
       such a divergence can last, that the configuration buses carry the
       majority and the copy's ``MISMATCHES`` rise, and that the recovery is
       a soft reset of that copy's scheduler core, which restores agreement
       once the queues have drained where the majority's deciding pointers
       grant as 0 does, and otherwise only a reset of all three cores does.
       The sentence that a differing pointer is made equal at the next
       first-iteration accept is gone from both documents.
     - card test RR1 (the case above, then ``CTRL[0]`` of the copy); model
       tests of the trap and of the soft reset (run K10)
   * - RR2
     - Queues of 3 to 5 cells, one output upset at slot n, the majority's
       (6,12) a class-2 first-iteration match. A class-3 request for (6,12)
       arrives in slot n+1 and the copy serves it at class 3, so vote n
       takes that waiting decrement and moves the class-3 pointers. Slots
       n+2 and n+3 then differ at three outputs (the bound broke in 195 of
       300 such cases).
     - serious
     - The condition is part of the bound, and the specification states the
       outcome (pointers of the wrong class, cells held in other classes
       until the pair drains). Keeping slot n's class snapshot until vote n
       would fix it at its cause, but it adds 256 pair classes (about 1,000
       flops) to the matcher, which is the congestion point, and would need
       its own review.
     - card test RR2 (the class-3 grant pointer of output 12 moves in the
       copy where the majority's class-2 one does); model test of the higher
       class before the vote (run K10)
   * - RR3
     - The specification's own rejoin example with output 0 upset to input 9
       instead of 6: the second pointer clause fires for output 1 and moves
       the pointers the example calls wrong. 17 of 600 double upsets broke
       the bound.
     - serious
     - The bound now needs that no wrong input at a first-iteration output is
       the majority's input at another replaced output, which always holds
       for one wrong output, and the example has one. The outcome where it
       fails is stated. Parity on the held entries was not added. It would
       catch the example's upsets, but it needs a bit on each entry from the
       matcher's output registers through the voter's buffer, and it misses
       an upset of two bits in one entry.
     - card test RR3 (a first-iteration output given a later-iteration
       output's input: the copy's grant pointers of that output differ from
       the majority's after vote n); model tests of one and of two wrong
       outputs (run K10)
   * - RR4
     - Pair (b,j) with two class-c cells and a marked undo for it handed to
       the bank at loc_done, behind slot n+1's decrements, while 16 requests
       of slot n+2 for the bank's two inputs arrive back to back. The undo
       lands after the vote's class query, which sees the class empty and
       drops the voted decrement. The copy keeps one cell for good (4 to 5%
       of single-upset trials in the model with the read before the undo).
     - serious
     - Fixed. Each bank reports ``ops_idle`` (no operation queued or before
       its update stage, increments ignored). The class query of a vote with
       marks waits until every bank that took a marked undo reports it, and
       those banks' local decrements wait until the query has gone out. A
       query sees a status update of its own cycle. The query now goes out
       up to 5 cycles after the vote under the worst burst, and the model
       reads a marked release's class over 8 more cycles of requests.
     - voter unit bench "marked entry behind a request burst" at 31 and 33
       cycles (fails on the voter before the fix); bank unit bench of
       ``ops_idle`` with an undo behind 12 increments; card test RR4.23 and
       RR4.24 (two-cell queue, 16 requests of slot n+3 back to back)
   * - RR5
     - The text says a mark is undone after its own slot's fourth iteration
       (the RTL does it at the next loc_done), reads as a double undo for a
       marked entry whose vote then differs, says no pointer moves when no
       class is found (the model and RTL move them for a marked entry whose
       vote agrees), and counts four repair operations per bank where marks
       add up to eight.
     - minor
     - Restated once as built in the design plan (Vote and repair, slot
       budget of 6 repair operations a bank) and the interface
       specification's further rules.
     - model tests of a marked entry whose vote differs and of one that
       agrees without a class (run K10)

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

Review of the matcher's TopMetal2
---------------------------------

The matcher's whole sign-off failed on the kit's global TopMetal2 density
(TM2.c) alone, because it drew no TopMetal2 (run M18). The change that gives
it its own TopMetal2 straps, fill and edge pins was reviewed against the
plan's Power section before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - With straps and fill on TopMetal1 and TopMetal2 across the matcher,
       its abstract obstructs both layers over the whole outline. Every top
       strap drawn over the matcher or on its face then lies in the
       obstruction, and the chip's routing check reports it as a short.
     - serious
     - The matcher's supply pins are TopMetal2 stubs at its west and east
       edges, cut out of the obstruction, and the chip ends its straps on
       them.
     - C18: every stub meets a strap of its net, and the grid check finds
       the matcher's pins connected. Chip sign-off (routing with no shorts,
       lvs and grid) is open.
   * - P2
     - Straps at the top's pitch fix only the period. A matcher placed half
       a period off puts a VSS stub under every top VDD strap.
     - serious
     - The chip's straps take their offset from the matcher's VSS stub, and
       the floorplan check holds the nets of every stub.
     - ``make selftest-floorplan-straps`` on C18 (matcher moved by half a
       pitch, 62 stubs on the other net). Chip lvs is open.
   * - P3
     - Each level fills TopMetal2 seeing only its own shapes, so top fill
       1 um outside the edge and matcher fill 1 um inside stand 2 um apart
       and break the fill spacing in the merged layout.
     - serious
     - Both levels keep their fill at least the kit's spacing off the
       outline.
     - M19: the matcher's top fill lies 3.05 um inside its outline. Chip
       DRC and ``make check-tm2`` on the finished GDS are open.
   * - P4
     - A die cap of 6.62 mm2 passes dies too small for 52%. The margin
       measured on C15 is 350 um a side, so 6.61 mm2 stands.
     - minor
     - The outline check holds 52% +/- 1, which bounds the die from below.
     - ``make check-outline`` on the rebuilt chip (open)
   * - P5
     - If the matcher's pins were its whole straps, its own IR run would feed
       each strap along its length, while in the chip current enters at the
       edges.
     - minor
     - Covered by P1's edge pins.
     - M19: ir fed at the 62 stubs, 0.09% drop
   * - F1
     - A QCMD read or write that reaches a bank from a mark's pop to the pop
       + 4 holds the bank's idle low through its pipeline, and ``loc_start``
       waits for it: the grant frame leaves up to 5 cycles late. Granted
       1 to 3 cycles before the pop, it waits in the bank's queue behind the
       increments of requests just before the mark, with the same result.
     - serious
     - A bank takes an operation only in a cycle without an increment and
       issues it in that cycle, and takes none from the cycle in which a mark
       pops until the cycle after ``loc_start`` (``q_hold``). A command that
       has not been taken by the pop waits in the core's command register,
       so it never delays a request, and ``loc_start`` comes at the pop + 4
       without waiting for any bank.
     - card tests T1 and T3 (frame cycles), T4 (the request taken with the
       mark is in its slot's schedule); bank unit bench
   * - F2
     - A bank that takes its inputs' requests up to the pop still holds the
       undos and voted decrements of the vote before, because it pops its
       queue only in cycles without an increment, and ``loc_start`` waits
       for them: at full rate with 16 requests a slot for one bank the
       losing copy's grant frame leaves up to 6 cycles late. Issuing the
       queue ahead of increments instead leaves requests taken near the pop
       out of their slot's schedule.
     - serious
     - Increments issue in the cycle they arrive, and the voter's operations
       wait in a queue of 8 in front of each bank (``op_queue``), taken only
       as F1 says. Every request up to the pop is in the snapshot and
       ``loc_start`` waits for no bank. The work cannot all fit before the
       pop: at the shortest mark spacing a bank can have six operations
       from the vote and up to seven requests in the nine cycles before it,
       each with one read of the SRAM. An operation still waiting at the pop
       is applied after the snapshot, so a losing copy whose bank was busy
       with requests makes its slot n+2 schedule before part of its repair
       and can lose again (interface specification, Rejoin). The counts stay
       right. Giving requests their status without a read of their own would
       remove that, and is not done.
     - card tests T2 (frame cycles, counts and every cell configured once),
       T5 (every snapshot against every increment up to the pop and every
       operation taken before ``loc_start``) and T6 (six operations handed
       over at the pop, frames on their cycles); bank unit bench
   * - F3
     - A copy released from reset 6 to 10 cycles before the others finds no
       peer frame at its first vote, fixes the start alone one slot before
       them and keeps the requests of that slot, which the others never
       counted, with rising ``MISMATCHES`` and no alarm.
     - serious
     - A vote fixes the start only with both peers valid, or with the same
       peers present at eight votes in a row (interface specification,
       Start-up).
     - card test S5 (three copies, and two with the third in reset);
       voter unit bench and model
   * - F4
     - The copy that lost vote n made its slot n+1 schedule before its
       repair. When that schedule's vector wins vote n+1 under the two-copy
       rule, a cell that vote n connected is connected again, also where
       vote n was a vote of three.
     - serious
     - At every vote each copy keeps, for its own vector and each peer's
       that took part, the outputs where that vector lost. A vector that
       offers the voted entry there again at the next vote is suspect and
       gives way to one that is not (interface specification, Vote).
     - card tests S6 and S8 (vote n a vote of three); voter unit bench;
       bench run ``peers``
   * - F5
     - The repeat rule that mended F4 first adopted again, at every vote
       under the two-copy rule, the copy adopted at the vote before for as
       long as the vectors differed. A copy with a backlog keeps them
       different, so its partner's vector won for good and the backlog's
       cells were never connected.
     - serious
     - Replaced by the suspect rule of F4, which holds a copy back only
       while its vector repeats a connected cell, so the counts decide again
       as soon as it does not.
     - card test S7 (forced backlog, a copy rejoining after a soft reset of
       its scheduler core, and a copy that misses 40 requests); voter unit
       bench; model tests

Weaknesses found since
----------------------

These are open and listed here until a test or a fix covers them.

* The voter's registered pending mask (run B9) equals the combinational one
  only while no ``loc_done`` arrives in a local phase, which the slot
  controller's wait for ``busy`` rules out. The equivalence proof assumes it,
  and the card test counts such cycles in every copy and fails on one, but no
  proof at the core level shows that none can come.
* Each phase takes the pair inputs of its latest load for every bit still
  pending. If a release starts while voted decrements of the previous
  release still wait for their port under ``op_full``, those decrements go
  out with the new vote's inputs, or are dropped when the new release loads
  its own decrements two cycles later. An early undo or a release start
  during an undo phase does the same to the undos left. A phase holds at most
  two operations for each bank, so a bank must refuse its port for most of
  a slot first. Found by reasoning while the pending mask was shortened (run
  D2), and not tested. The port is now refused only while the queue of 8 in
  front of the bank is full, and the card tests filled it to 4 at most (run
  K18).

* When the third copy's frame reaches one live copy and not the other at a
  vote where both grant frames report a gone peer, one copy votes three ways
  and the other by the two-copy rule, and for that slot the configuration
  buses can differ (T1). This happens only as the third copy rejoins or drops
  out, and it is not tested.
* A third copy that rejoins while the two others differ at an output makes
  all three entries differ at its first votes. The output is then idle and
  both older copies keep their decrements, so each drains a cell without
  sending it, in every such slot (T5, card test S4.6).
* Flag 0 says that one peer is gone, not which. If two links fail, from the
  third copy to copy P and from P to copy X, P applies the rule with X
  while X votes with the third copy alone. Two link faults at once are not
  tested.
* A copy that has counted alone for eight votes or more and is then joined
  by both other copies keeps the cells of the slots it counted alone, which
  the two others never counted. The start rule (finding F3) covers copies
  whose releases lie within seven slots of each other, and a later pair
  rejoins as the integration notes describe. Found by reasoning and not
  tested.
* A release that starts while the class query of a marked release still
  waits overwrites that release's copy of the vote, and only one release
  follows. The voter before run B5 reached it in the unit bench's case
  "vote while draining" at seeds 8 and 24, once the 32-cycle marked case had
  been added ahead of it (``vote_move`` 2510 against 24c4, one release
  without pointer moves, a floor decrement missing). Since B5 the marked
  query waits for the marked undos alone, and since RR4 for the ``ops_idle``
  of their banks, and those seeds pass, but a marked undo held under
  ``op_full`` until the next vote's release would reach it. No test does.
* The depth of the operation queue in front of each bank (8) rests on the
  operations a slot can bring (11) and on the cycles that requests leave
  free, and no proof covers it. A full queue loses nothing, but it holds the
  voter's port, and ``loc_start`` then waits for the voter's ``busy``, so
  that slot's grant frame leaves late. The card tests report the highest
  fill they reach (4 of 8 in runs K18 and K18l, in T2 and T5).
* The voter registers the three suspect flags from the vectors one cycle
  before the vote. A ``loc_done`` in the cycle before the vote would change
  the own vector after its flag was taken, which the slot controller's wait
  for ``busy`` rules out. No test reaches that cycle.
* Card test S7.5 (a copy rejoining after a soft reset) caught the repeat
  rule's lost cells only on some draws of its traffic. S7.1 to S7.4 and
  S7.6 catch it on every draw.
* After a double fault (both peers forced against a copy in one slot) the
  model's three copies stay in different states. The plan's claim that a
  losing copy always rejoins does not cover two faults at once.
* The rejoin bound of one slot holds only while the queues of the outputs
  that a copy lost hold two cells or more. With single cells the copy serves
  a queue one slot late, and traffic can keep that up, so there is no fixed
  bound. R2 and R3 give each output one class so that their queues build up.
  With a class for each queue at random, R3 needed 2 slots at 4 of 12 runs.
* An upset of a first-iteration flag alone (``loc_first``) leaves the grant
  frame as it is, so no vote repairs it. That copy's pointers then differ from
  the majority's until both make the same first-iteration accept at that
  output and class, which under some traffic never comes (RR1). No test
  reaches it.
* The card test finds a copy's frames by their start within 6 cycles of copy
  0's, and does not check that every grant frame starts 16 or 17 cycles after
  its pop. A class query that waited for every bank's idle pushed the victim's
  loc_start 5 cycles late (R4 at seed 1), which showed only as a longer
  rejoin.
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
  ``test_mode`` at 0. The hold sessions after the tree now also repair shift
  mode on sign-off's constraints (flow/chip/hold_repair.tcl), so those six
  hops, each scan-in pad into the matcher and the matcher's ``scan_out`` into
  the top's flops are repaired there; a routed chip has not been timed with
  them yet.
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
* The SPI shifter's count and shift register are reset through ``~spi_csn
  & rst_n``, which is low from time 0 while ``spi_csn`` is high. In a
  simulation of the RTL from a random start they therefore see no reset
  edge, even when the chip reset falls later in the run, and only a
  ``spi_sck`` edge with ``spi_csn`` high clears them, which the two periods
  before an ordinary transfer give. A first transfer that starts at the
  fourth ``clk`` edge after ``rst_n`` rises, as the interface specification
  allows, begins from a random count. The matcher's sign-off run M21 showed
  it: its gate-level bench failed ``reset_pin`` and ``reset_sweep`` from all
  three random starts on both netlists (4 of 22 items, ``ID`` read as
  0x0000), and run B10 read 0x0000 or 0x96A6 (the value shifted by one bit)
  in the same runs on the RTL. The testbench now gives two ``spi_sck``
  pulses with ``spi_csn`` high at the start (commit 3051813), and M22's
  gate-level bench passes 22 of 22 items. In a simulation of the chip's
  netlist the flop models take a reset that is low at power-on, and in
  silicon the reset is a level.

* The chip's global route levelled off at about 4,000 overflows, most of them
  over the north inner SRAM strip, with the channels opened at both ends and
  in the middle (run C7). Partial placement blockages over the channels made
  it worse (C8). Bands of 120 um beside the matcher and less Metal2/Metal3
  reserve took it to 11 (C11); the placer still puts many of the banks' SRAM
  address and enable drivers in the north band rather than in the channel.

* Run B10 ran the whole bench, reset_edges included, from sign-off's random
  starts (Verilator's ``+verilator+rand+reset+2`` at seeds 1 to 3, and all
  ones) on the RTL of commit bb67923 with ``make bench-starts``. Seed 2 and
  all ones pass every run. Seed 1 fails 12 of the 13 runs and seed 3 fails
  reset_pin and reset_sweep. Both failures come from flops whose
  asynchronous reset is low from time 0, so that the simulator sees no reset
  edge, as in runs G1 and G2. At seed 1 the grant frame pin is high through
  the power-up reset. The grant transmitter's flops on the divided clock
  start with their frame bit set, that clock does not run in reset, and the
  pin latch is open while it is low. The change of run G2 clears those flops
  at the first ``gnt_clk`` edge, but until then the pin shows the start
  value, so the bench sees a frame begin at that edge and fails it at 321.8
  ns, as a grant frame of no slot (in reset_edges, on its CRC), in every run
  but test_mode. The reset_pin and reset_sweep failures are the SPI
  shifter's above. Over seeds 4 to 12 the workload and reset_pin runs show
  the same on the grant or configuration pins (frame or data) at seeds 4, 9,
  10 and 12, and the shifter's at seed 11. Which flop starts with which
  value depends on every variable of the build, the bench's included, so a
  seed does not name the same start from one bench to the next. Before
  reset_edges was added, seed 1 passed the workload run and seeds 1 to 3
  failed only in the shifter. Since then the bench clears the shifter with
  two ``spi_sck`` pulses at the start (above) and judges neither forwarded
  bus at its first rising edge of the run, where the transmitters' reset
  first acts in simulation. Run B11 (``make bench-starts`` after both
  changes) passes all 52 runs, 13 tests from each of the four starts, and
  run B13 passes all 169 runs from seeds 1 to 12 and all ones on the RTL of
  commit a5b2eb0. The check of the pins at that one edge after power-on is
  given up for it.
* Sign-off's bench takes twelve runs at most, and design.json lists twelve,
  so the reset_edges run goes after the reset_sweep scenario within one of
  them (``+test=reset_sweep +then=reset_edges``). ``make bench`` and ``make
  bench-starts`` run it on its own too.
* ``INJECT`` flips data bit 0, or bits 0 and 1, and no other route writes a
  bank word with an error, so the correction of the other 24 count bits and
  of the check bits cannot be tested from the pins. A syndrome-compare mutant
  of count bit 11 survives for that reason (runs U3 and U4).
* The balance brings every branch to the latest one at the slow corner with
  delay cells, and the SRAM branches need the most (bank 2's from 1.024 to
  3.121 ns in run T7). Delay cells track the buffers poorly across corners,
  so the skew at the fast corner after routing may differ from the 0.310 ns
  of T7 more than the buffers alone would suggest.
* With the forwarded clocks' gates the chip's timing-driven global placement
  stopped on the voter's ``op_valid`` net (RSZ-2008, wire step options
  empty), and run T7 was placed without timing-driven mode. ``make
  chip-place`` is likely to stop the same way until this is diagnosed.
* Two lost resets (the request capture data and the matcher's move classes)
  change no output under any clock, since each register is read only behind
  a reset flag that loads with it. A third (a bank's correct-stage valid)
  can outlast a test-mode reset with ``clk`` held, but the stage's other
  registers and the SRAM capture flop are reset, so the operation it starts
  changes nothing (by reasoning, and the test-mode run passes with it; run
  U4).
* The matcher's clock tree has 11 levels of ``sg13g2_buf_16`` to its 808
  ungated registers and 7 to 10 to the gated ones (run M19, the same tree as
  M18). A tree held to the fanout limit of 8 needs about four levels for its
  3,143 registers, so its 1.70 ns from the pin to the registers could come
  down. The trunk buffers 300 um apart and the split level below them make
  the depth. Flattening it needs a new tree, route and ECO, and was not
  tried.
* flow/chip/pdn.tcl runs pdngen itself, adds the pieces that carry the
  TopMetal2 straps on to the matcher's stubs, and leaves the flow's own
  pdngen call an existing grid. A flow that built the grid again would drop
  the pieces and leave the matcher unfed. ``make check-floorplan`` then fails
  on every stub, and the chip's grid check would fail too.
* After a 16-slot outage of one peer with its partner out of step in 10 of
  them, the three copies' schedules still differ at 5 to 14 outputs a slot
  34 slots later, when the bench's peers run ends (run U4). The interface
  specification (Rejoin) now states that no bound exists and why. No test
  follows the card until it agrees again.
* A copy that takes a soft reset while the queues it missed never drain
  stays short on them. In a draft of card test RR1 that kept its steady
  traffic through the reset, the copy's grant frame differed from the
  majority's in 9 of 12 slots after the rejoin: its first counted slot came
  after the majority had served one cell of each served queue, so it stayed
  one cell behind on queues that the traffic kept at one cell (run K10). The
  configuration buses carried the majority throughout. RR1 now stops the
  traffic and lets the card drain before it checks agreement.
* The class query of a marked release can now go out up to 5 cycles after
  the vote (voter unit bench under the worst burst). In the card test's RR4
  the next ``loc_start`` still came at the pop + 4, but two marked undos in
  one bank behind such a burst at the shortest mark spacing are not tested,
  and by reckoning their release could hold the next ``loc_start`` for a
  cycle.
* ``ops_idle`` also waits for a software queue operation (``QCMD``) in the
  bank, which can hold a marked query a few cycles more. Not tested.

* Software cannot make a soft reset as short as the specification's minimum
  of 8 ``clk`` cycles and 4 edges of the domain's clock. The write that
  clears a ``CTRL`` bit starts two ``spi_sck`` periods after the write that
  set it at the earliest, so at 20 MHz the bit stays set for one transfer,
  1.725 us or about 237 ``clk`` cycles. The bench tests soft resets at that
  shortest spacing, and only ``rst_n`` ends one after 8 cycles (reset_edges
  trial 31).
* The specification does not say on which ``clk`` edge a read takes its
  register, only that it comes after the ``spi_sck`` edge that samples the
  last address bit and before the one that samples bit 16. reset_cross
  brackets the end of the zero fill with such reads (``STATUS[0]`` set when
  the address bit is sampled just after edge 260, clear when bit 16 is).
  The first catches ``STATUS[0]`` set later than the read's own delay
  allows (the bad copy status_late sets it 8 cycles late), the second only
  one set about 50 cycles early. A fill that ends early also lets frames out
  while the bench holds the pins quiet. Edges 260 and 261 of the Leaving
  reset table are not checked exactly.
* The transmitters' first edge after a reset (``clk`` edge 5 after
  ``rst_n``, 4 or 5 after a soft reset of the core) cannot be seen at the
  pins, since they send nothing until the zero fill has ended. The bench
  checks that the pins stay low through the fill and that frames follow it.
* The bench's peer clocks run through every ``rst_n`` pulse. On a card the
  peers' forwarded clocks are low while the peers are in reset, so at a
  card's power-up the peer receivers see no edge of their clock during
  ``rst_n``, and the specification's remark that 100 ns covers two edges of
  every clock does not hold for them. Their flops reset asynchronously, so
  silicon is not affected, but a simulation from a random start keeps those
  flops' start values until the first peer clock edge, as in runs G1 and G2.
  Neither the bench nor the card test runs that case from a random start.
