Chip C17: the flow's fixes for C15's misses, tried to global route and routed
==============================================================================

C17 is C15's synthesized netlist (the RTL before the queue-read, pin-latch,
BIST-port and repair-rule changes) and matcher M18, taken through the chip
flow of commit 4e0b147, before the clock-region split of commit 76a5918. It
tries the flow changes that C15's sign-off run called for before the
RTL batch lands:

- wire RC fitted to sign-off's extraction (flow/common/wire_rc.tcl) at every
  estimate, placement to the repair at global route, and in the hold sessions,
- a reset tree whose edges longer than 400 um get ``sg13g2_buf_8``
  repeaters, free for the repairs,
- the clock trunk forked at a root in the middle of the west side, with
  ``clk`` moved there, an express line with 600 um stages to every region
  east of the matcher, and each other tap on the latest trunk buffer within
  400 um,
- the floorplan generator at 52.0%,
- the shift inputs driven by the tester at 25 +/- 2 ns.

Floorplan
---------

Die 2611 x 2515 um (6.567 mm2), core 1910.40 x 1814.40 um, aspect 1.038.
``make check-outline`` reads 52.4% on the floorplan's database (636,978 um2
top, 409,913 um2 matcher, 770,133 um2 of SRAM).

Reset trees
-----------

From the resize step's log::

    Reset net u_core\/core_rst_n: 3518 reset pins of 3518 loads, 622 buffers replaced by a tree of 4 levels and 24 repeaters
    Reset net u_core\/chip_rst_n: 688 reset pins of 688 loads, 121 buffers replaced by a tree of 4 levels and 42 repeaters
    Reset chain to u_core\/u_match/rst_n: 7 buffers

At global route the worst recovery slack is +0.336 ns (``q_read_bank[2]``,
slow corner, estimates with the fitted RC), against -2.176 ns in C15's
sign-off run. The root of the core reset is still weak: the synchronizer's
``sg13g2_sdfrbpq_1`` and an ``a21oi_1`` ahead of the tree take 2.4 ns, with
1.9 ns of slew on 0.18 pF.

Clock tree
----------

The balance on placement estimates (fitted RC) set its target at 3.202 ns
from the ``clk`` pin, on the ``gnt_div`` branch, against 3.322 ns in C15 with
the platform's RC. At global route the sinks read 3.11 to 3.35 ns from the
pin at the slow corner. The single east region (1,543 sinks) alone spread
over 0.42 ns there, where the placement estimates had shown 0.21 ns; its
tree was six levels of ``sg13g2_buf_16`` over the core's height. Commit
76a5918 splits it into regions of at most 600 sinks.

Hold
----

The four hold sessions after the tree:

=============== ================ ============ ============
session         before           after        cells
=============== ================ ============ ============
func, slow      -0.71 ns         +0.01 ns     1
shift, slow     +0.18 ns         +0.18 ns     0
func, fast      -0.87 ns         +0.05 ns     107
shift, fast     +0.10 ns         +0.10 ns     0
=============== ================ ============ ============

Shift mode needs no hold cell at either corner now that the scan inputs
change in the middle of the shift period.

Global route
------------

No overflow after 30 passes (Metal2 28.4%, Metal3 27.1%, Metal4 17.8%,
Metal5 11.7% used). The repair at global route ended at -1.103 ns over 47
endpoints by its own count. A separate session on the same database (slow
corner alone, fitted RC) reads -2.025 ns at ``A_ADDR[2]`` of bank 7's SRAM:
the BIST controller's state drove the address select of all eight SRAMs
through one ``sg13g2_inv_8`` on 1.84 pF. Then the voter's ``op_addr``
(-1.105 ns, 18 logic levels) and ``vote_move`` (-0.75 ns), and ``q_rdata``
(-0.88 ns). The first three are fixed in the RTL since (per-bank BIST port
registers, registered voter operation inputs, the queue read registered in
each bank's channel).

Detailed routing
----------------

Detailed routing at 4 threads reached no violation after its own passes
(38,281 after the first on C15, 36,586 here), and the antenna rounds found
237, 36 and 9 violations in turn, each routed clean again. The third round
was still routing when the session ended, so C17 has no final database and
no sign-off extraction: its routed clock insertion, recovery and the table of
the flow's estimate against sign-off's extraction (``scripts/wire_rc.py
--longest``) are still to be made on the sign-off build.
