Chip C6 to C9: the tree, hold and the bank channels
===================================================

C6 was a probe of the chip with the 40% matcher placed but not routed (its
views written from placement). C7 to C9 are runs of the chip flow with the
routed matcher as a macro (M9's views for C7 and C8, M12's for C9).

Hold at the fast corner
-----------------------

After the clock tree of C6, the flow's hold repair, with the slow and fast
corners loaded together, reported 693 endpoints down to -6.71 ns, worst at
``gnt_frame``, and could not repair them. Loaded alone, the fast corner showed
about 90 endpoints down to -1.32 ns: the 14 forwarded-bus outputs (the 1.2 ns
hold that the peers need at the pins), and the flops of the two divided clocks,
which are clocked after the divider. With both corners in one session the
divided clocks carry the slow latency up to their dividers, so the rest were
false. Hold is now repaired in a session of the fast corner alone
(``flow/chip/hold_fast.tcl``), with the late data delays derated by 2.2 so
that the repair keeps off paths that are tight at the slow corner. The
resizer does not buffer the net into an output pad, so the script puts delay
cells ahead of those pads until each pin has its margin::

    C7:  Found 642 endpoints with hold violations.   (worst -1.35 ns)
         Inserted 621 hold buffers.
         Delay cells ahead of output pads: 47
         worst slack min 0.05

A first fast-only repair in C6, without the derate, put two delay cells on
``u_match/loc_done`` and broke slow setup at the voter by 0.96 ns. That path
took its fast-corner hold from the matcher's placed views, which had no tree
inside; with the routed views it no longer appears.

Matcher clock tap
-----------------

The matcher's tree is about 2 ns at the slow corner (M9). On a leaf of the
top's tree its flops would arrive about 2 ns after the top's. The flow now
feeds its clock pin from the ``clk`` pad through two buffers of its own
(``flow/chip/clock_taps.tcl``). In C6, from placement, the pin's arrival was
1.6 ns with the placed views (their clock pin carries 2.4 pF of the unbuilt
tree) against 2.8 ns for a typical top leaf.

Global routing and the bank channels
------------------------------------

C6 (strips flush against the core's west edge, 40 um between the SRAMs of a
strip) overflowed at about 20,000 places after 25 rip-up passes, with no
progress between pass 5 and 25. The overflow lay over the inner SRAM strips
(vertical, since the SRAMs block Metal1 to Metal4), at the channels' mouths and
east of the matcher. Each channel could only be left through its east end, and
466 nets left the north channel.

C7 opened each channel at both ends and in the middle (strips 40 um in from
the west edge, 120 um between the SRAMs) and moved the matcher west, since the
east side carries the voter. Overflow fell from 33,023 at pass 5 to 4,384 at
pass 10, then stayed between 4,400 and 4,900, most of it still over the north
inner strip. The placer had filled the channels with 4,382 (north) and 5,516
(south) cells of logic that has nothing to do with the banks. C7 was stopped in
global routing.

C8 adds partial placement blockages over both channels (35% at most), which
steer global placement and are removed before legalization. A first try kept
them through legalization, which took them as hard and pushed the banks' own
cells out of the channels (bank 0: 517 cells in its channel before, 60 after),
so detailed placement failed on two clock buffers after the tree.

=========== =================== ==================== ====================
run         channel openings    other cells in       global route
                                channels (N / S)
=========== =================== ==================== ====================
C6          east end only       not counted          ~20,000 overflows
C7          west, middle, east  4,382 / 5,516        ~4,500, stopped
C8          west, middle, east  2,092 / 3,088 (GPL)  see the runs table
=========== =================== ==================== ====================

C9 is C7's floorplan placed and built again with M12's views, the tree, hold
at the fast corner (702 endpoints down to -1.36 ns, 1,307 hold buffers and 47
delay cells ahead of the output pads, worst hold then +0.05 ns), and global
routing capped at 12 passes. Two more traps met on the way:

* The router gives up one clock net's double spacing at a time and restarts
  its passes each time. An earlier attempt went through nine such rounds in
  half an hour. All nets now take the default rule before the first pass.
* A global route left with overflow has no routes for the detailed router,
  and the stage's later incremental routes stop on the overflow, so every
  ``global_route`` call of the chip's stage allows congestion.

Global routing of C9 ended with 3,969 overflows (Metal2 1,176, Metal3 1,020,
Metal4 1,193, Metal5 580). The stage's antenna repair added 158 diodes in
its first round and was still in its later rounds, over the congested routes,
40 minutes on; detailed routing had not started. No routed chip, chip GDS or
chip sign-off run exists yet.

