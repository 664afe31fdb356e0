Runs C13 and C13b: bank regions, the reset tree and the hold sessions
=====================================================================

C11's worst setup paths and most of its slew and capacitance misses were bank
nets that went round the SRAM strips: the placer had put many of the banks'
address and enable drivers in the band beside the matcher, while the pins of
all four SRAMs of a group faced the channel between the strips. C13 and C13b
try the floorplan of the design plan, section Macros, on C11's synthesized
netlist and M12's matcher views, so that the change is judged on its own:

* the inner strips turned round (north R0, south MX), so that every SRAM
  faces away from the core edge and the inner banks' logic sits in the band,
* placement regions made by query from the hierarchy (flow/chip/regions.tcl):
  each bank's registers by name, then the gates whose whole fanout or fanin
  lies in one region, in front of its SRAM's pins, and the voter, the peer
  receivers and both transmitters east of the matcher,
* the matcher at 30% of the band's free width from the west (was 40%),
* every reset net over 64 flops rebuilt as a placed tree of buffers in
  clusters of eight (flow/chip/reset_tree.tcl),
* hold repaired after the tree in four sessions, func and shift at the slow
  and the fast corner (flow/chip/hold_repair.tcl).

Both ran floorplan to global route at 6 threads (work folders chipF and
chipG). Their figures are the flow's estimates, not sign-off's.

C13: east region in the center band
-----------------------------------

The first try of the regions stopped in global placement::

    [INFO GPL-0014] Region name: group_bank0.
    [INFO GPL-0017] Fixed instances area:        90720.000 um^2
    [INFO GPL-0019] Utilization:                  1203.291 %
    [ERROR GPL-0301] Utilization 1203.291 % exceeds 100%.

The 90,720 um2 are the keep-out's placement blockage (80 rows of 300 um),
which the placer counts against the area of every region. The keep-out has no
rows, so no cell can be legalized there anyway, and the blockage went; its
routing obstructions stay. The legalizer also keeps every cell outside a
group out of every region, INCLUSIVE or not (a probe on C11's placed chip
moved every non-member out of a test region), so the regions are removed
right after global placement, before any clock or repair buffer is placed.

With the east region held to the center band (1,058 um high, 10,564 cells
at 51% of its rows), global routing overflowed at 1,532 places, against 11
on C11::

    Metal2          488216        149837           30.69%             1 /  4 / 203
    Metal3          738435        254362           34.45%             4 /  1 / 822
    Total          2509030        638485           25.45%             9 / 13 / 1532

Of those, 1,207 were in routing cells without capacity, on 124 nets: long
north-south nets of the east column (pins near x = 1,885 to 1,920 um, from
the south bank channel to the north strips) that the router pushed into the
pad ring beside a packed east region. Another 355 sat in the 80 um gaps
between the two SRAMs of each strip.

The repair at global route took setup from -4.286 to -2.124 ns (1,428
failing endpoints before it). The worst paths after it went through three
hold delay cells (2.0 ns) that the slow-corner hold session had put on a
bank path, with the stock tree's skew between the SRAM wrapper's registers
and the bank's (launch at 3.21 ns, capture at 2.65 ns). The reset tree met
recovery by +1.26 ns, but the repair had strung three buf_1 rebuffers into
its second level (2.6 ns).

C13b: east region over the whole column
---------------------------------------

Changes: the east region spans the whole column east of the strips and the
matcher, from the core's south edge up to the keep-out (10,564 cells at 35%);
the bank regions stop at their SRAM's edge, so the gaps between the SRAMs of
a strip stay free for the nets between channel and band; the reset tree is
dont_touch up to global route, with its last buffer beside the driver. The
chip's own clock trunk (runs T4 and T5) replaced the stock tree.

Timing-driven global placement stopped twice on C13b's regions inside the
resizer, at the same pin::

    [CRITICAL RSZ-2008] buffering pin u_core\/u_voter\/g_port\[6\].u_port\/op_valid$_DFFE_PN0P_/Q: wire step options empty

with and without GPL_KEEP_OVERFLOW = 0, so C13b was placed with
GPL_TIMING_DRIVEN = 0. The flow keeps timing-driven placement and falls back
to the plain mode only when the placer stops.

==================================== ========= ========= ============
figure                               C11       C13       C13b
==================================== ========= ========= ============
global route overflow                11        1,532     0
setup at global route, before repair -5.148    -4.286    -2.782
setup at global route, after repair  -0.780    -2.124    -0.839
endpoints failing before repair      960       1,428     946
hold buffers, func slow session      n/a       584       181
hold buffers, func fast session      683       515       134
clock tree                           stock     stock     own trunk
==================================== ========= ========= ============

C11's global-route figures are C12's (C11's placement with the repair at
global route). Hold at the slow corner started at -1.78 ns on C13 (the
transmitters' shift registers on the divided clocks, stock tree) and at
-0.59 ns on C13b.

C13b's repair at global route ended at -0.839 ns (TNS -14.9 ns, 64
endpoints) at the matcher's loc_start pin, having upsized 265 cells within
the platform's one-footprint limit. The repairs after the tree and at global
route now size across footprints, as the repair after placement already did.

Not run: sign-off of either. C13b's detailed route was started at a low
priority and had not ended at this record.

C14: the netlist of the RTL changes, the flatter matcher
--------------------------------------------------------

C14 takes the chip's netlist with the reset and two-live-copies changes and
the flatter matcher of M13 (its views, before the RTL change of run G2 in the
matcher). With the utilization of 51.5% the cell area widened the core to
1908.96 um and the die to 6.56 mm2, over the outline goal; at 52.3% the
width falls back to what the north group and the keep-out need::

    check_outline: cells 616564 um2 top + 411479 um2 matcher + 770133 um2 in 8 SRAMs over a core of 3421813 um2: 52.6%
    check_outline: die 2586.0 x 2515.0 um, aspect 1.028
    check_outline: PASS utilization 52.6%, aspect 1.028, keep-out: 0 instances, 0 signal nets of 0 routed (placed database, wires not checked)

The first try of C14 used timing-driven global placement. It kept 5,129
buffers at an overflow of 0.64, and the repair after placement then needed
over 14,000 more (+14% area) before it was stopped. The chip now places
without the timing-driven mode. The picture layout_chip_c14_placed.png shows
C14's placement (make placement-picture): bank logic red in the channels and
bands, the east logic green, other named units blue. Of the SPI registers' 393
named flops, 90 ended in the gaps between the SRAMs of each strip, and the setup repair
after the tree stopped at -2.6 ns on their mismatch counters, fed from the
voter east of the matcher. A region for them beside the north pads is the
next change to try.

C14's global route ended without overflow (usage 23.1%), with setup at
-2.896 ns before and -1.965 ns after the repair (TNS -140.4 ns, repair
sizing across footprints), the worst endpoint again an SPI mismatch counter
(u_core/u_spi_regs/counter[42]).
