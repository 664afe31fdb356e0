Run T9: flat timing with each SPEF read once
============================================

On C27 after its ECO E9 (run C27u), ``make timing-flat`` read -3.455 ns on
920 endpoints at func slow, most of them inside the matcher, while M24's own
run had met setup on the same matcher database. Nets inside the matcher read
twice the wire of their SPEF, for example ``_09966_``, driven by
``u_match/_44696_/Y``, at 0.166 pF where the SPEF gives 0.083 pF.

The session (scripts/timing_session.tcl) read both SPEFs, then the SDC, and
then both SPEFs again. Small sessions with OpenSTA showed how each read acts:

* The chip's SPEF replaces each net's wire, so a second read does no harm.
* A block SPEF read with ``-path`` adds to what its nets already carry. This
  joins the block's side of the 500 port nets to the chip's side, and read a
  second time it doubles every net inside the block, with nothing at all
  between the two reads.
* The chip's SPEF read after the block's drops the block's side of the shared
  nets (500 partly annotated drivers in our trial).

The second read was there for loads set after an arrival query in an SDC.
chip_func.sdc and chip_shift.sdc make no such query, and the SDCs that do
set their loads first.

Fix
---

Each level's SPEF is read once, the chip's first, before the SDC. The
session then compares the first driven block net without a port against its
SPEF total and stops on a difference of more than 0.1%. With the block SPEF
read twice it stops::

    net u_core/u_match/_00000_ carries 0.00108 pF of wire, its SPEF gives 0.00054 pF

``make timing-cases`` still passes, each check failing on its bad input.

Results
-------

``make -f scripts/timing.mk timing-flat`` and ``timing-clock`` on C27u's
netlists with sign-off's extractions of C27u and M24, every net annotated and
no SPEF name unmatched. Before is the script of commit 9547605.

================================== ================== ==================
func, slow                         before             after
================================== ================== ==================
setup WNS, TNS, endpoints          -3.455, -1455, 920 -0.680, -3.85, 25
failing endpoints in the matcher   851                1 (``start``)
matcher insertion slow/typ/fast    1.942/1.257/0.861  1.625/1.064/0.740
skew from the clk pin, slow        0.535 ns           0.766 ns
================================== ================== ==================

The flat figures now agree with timing by the matcher's views (-0.645 ns,
hold -0.009 ns at fast on bank 4's SRAM input). The worst flat path is the
one from the slot controller's ``counting`` to the matcher's ``start``.

The clock check now fails at slow in both modes::

    func slow_1p08V_125C: skew 0.766 ns over 0.6 ns (u_core/gnt_frame$_DLATCH_N_/GATE_N against u_core/u_match/u_snapshot.snapshot_class[235]$_DFF_PN0_/CLK)
    func slow_1p08V_125C: u_core/u_match insertion 1.625 ns in flat timing, the tree was balanced on 1.930 ns (tolerance 0.020)

    matcher registers    3143  max 2.607  min 2.267
    top registers        5044  max 3.021  min 2.735

The chip's tree had been balanced on 1.93 ns of matcher insertion, which
came from sessions that read the matcher's SPEF twice (runs T6 and T7 with
placement estimates as well), so the matcher's registers are clocked about
0.3 ns early. The build after C27 balances on 1.625 ns. C27u's earlier pass
of the clock check, and every figure of timing-flat and timing-clock before
this run, rest on the double read. timing-hold and timing-slew were not run
on C27u.
