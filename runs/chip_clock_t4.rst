Runs T4 and T5: the chip's own clock trunk
==========================================

C11's tree came from the tree builder alone, over the whole core, with
clusters of 8 and a buffer every 200 um. Its routed chip read 4.233 ns of
``clk`` insertion and 2.295 ns of skew at the slow corner, the divided
clocks' registers 5.56 and 6.02 ns, and 78 clock nets spanned over 500 um,
some with leaf buffers in the north band and sinks across the matcher. The
SRAM clock pins sat on a macro branch of their own about 1 ns ahead of the
bank flops around them, and the divider registers sat by the south-east
corner, far from the express path a divided clock needs.

T4 and T5 replace that with the structure in the design plan, section Clock
tree: a placed trunk (flow/chip/clock_tree.tcl, ``PRE_CTS_TCL``), a leaf
tree per region from its tap, and tap delays balanced after the tree
(flow/chip/clock_balance.tcl, from the post-tree hook). Both ran the flow's
tree step on a copy of C11's placed chip (``3_place.odb`` and
``3_place.sdc``) at 4 threads, in about 2 minutes 20 seconds including the
setup repair after the tree:

::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/chip/config.mk WORK_HOME=build/orfs/chip \
      NUM_CORES=4 KATUN_FLOORPLAN=<C11's floorplan files> MATCH_RESULTS=<M12's results> do-4_1_cts

The figures come from ``make timing-clock`` with the chip's netlist and
parasitics estimated from placement (``scripts/estimated_views.tcl`` on
``4_1_cts.odb``, one SPEF for every corner) and the matcher's routed netlist
with sign-off's extraction of it (M12). They are estimates until the chip is
routed with this tree. The same measurement was taken on C11's own tree at
the same stage (``4_1_cts.odb`` of C11, row "C11 tree" below), so that the
comparison is at one stage.

T4
--

The first trial put the divider registers on the trunk like any other tap.
The divided clocks then arrived at 5.3 ns at the slow corner, because the
divider register's output also drove the next flop of its scan chain over a
long net, which gave it 0.86 ns of slew, and the test clock mux drove the
divided tree's root 550 um away::

    u_core/u_clk_rst/u_gnt_div/Q 3.148789 slew 0.856465
    u_core/u_clk_rst/u_gnt_mux/u_mux/X 3.961205 slew 0.514859

The scan load moved behind a ``sg13g2_buf_2``, a ``sg13g2_buf_16`` went in
after the mux, and the dividers' taps moved onto an express line of their
own. T4 is that state. ``timing-clock`` then failed on skew:

::

    clk        7570 sinks  max 3.411  min 1.751  skew 1.659 ns
      SRAM clock pins        16  max 2.928  min 2.890
      matcher registers    3143  max 3.411  min 2.947
      top registers        4411  max 2.935  min 1.751

The balance script had counted the matcher as its pin's arrival plus the
1.80 ns that its timing view gives for its clock tree. Flat timing reads
2.29 ns from the pin to its latest register (pin at 1.117 ns, latest
register at 3.411 ns), so the matcher came 0.48 ns late.

T5
--

T5 balances the matcher on the flat figure (``KATUN_MATCH_INSERTION_NS =
2.29`` in the chip's configuration) and builds the leaf trees with
``-balance_levels``. The matcher now sets the balance target, since its pin
cannot be reached earlier than 0.85 ns after the pad. 60 delay cells were
placed, and every branch ends within 0.1 ns of the target.

::

    Balance round 1: target 3.440 ns, 23 delay cells added
    ...
    Balance round 5: target 3.440 ns, 0 delay cells added

    slow_1p08V_125C: clk 7570 sinks  max 3.184  min 1.751  skew 1.433 ns
      gnt_div      97 sinks  max 3.316  min 3.263  skew 0.053 ns
      cfg_div      97 sinks  max 3.255  min 3.202  skew 0.053 ns

The two earliest ``clk`` sinks are the divider registers themselves (1.751
and 1.766 ns), which are early by design. Without them the ``clk`` sinks
span 2.638 to 3.184 ns at the slow corner. At the fast corner the padded
regions come out later against the matcher than at the slow one (skew 0.382
ns in T4, 0.501 in T5), since the long trunk wires and the delay cells scale
less between corners than the matcher's buffers do.

Results
-------

=================================== ============ ============ ============ ============
figure                               C11 routed   C11 tree     T4           T5
=================================== ============ ============ ============ ============
``clk`` insertion, slow (ns)         4.233        3.200        3.411        3.184
``clk`` insertion, typical (ns)      3.042        2.420        2.204        2.259
``clk`` insertion, fast (ns)         2.330        1.976        1.590        1.715
skew, all ``clk`` sinks, slow (ns)   2.295        1.711        1.659        1.433
skew, all ``clk`` sinks, typical     1.754        1.339        0.953        1.009
skew, all ``clk`` sinks, fast        1.415        1.136        0.631        0.756
skew, without dividers, slow         n/a          1.711        0.876        0.546
skew, without dividers, typical      n/a          1.339        0.490        0.532
skew, without dividers, fast         n/a          1.136        0.382        0.501
divided clocks, slow (ns)            5.56, 6.02   5.30, 5.61   3.26, 3.32   3.26, 3.32
clock nets over 500 um               78           78           n/a          23
leaf nets across the matcher         n/a          10           n/a          1
register clock pins over 150 ps,     14           16           n/a          0
typical
hold buffers, fast-corner session    683 + 48     n/a          n/a          316 + 49
=================================== ============ ============ ============ ============

C11 routed is C11's own ``timing-clock`` and sign-off figures on the routed
chip, with the hold repair of its tree step. The hold row counts the
buffers of flow/chip/hold_fast.tcl and the delay cells ahead of the output
pads; on T5's tree it started from -1.36 ns (TNS -21.3 ns, C11: -216.5 ns)
and ended at +0.05 ns on placement estimates. C11 tree and T4/T5 are at the tree step with placement estimates. The
net and slew counts come from an OpenSTA session on each tree database with
the typical libraries (``build/clock_nets.tcl``, not part of the flow).

Open
----

* The divider registers are ``clk`` sinks 1.4 ns ahead of the rest, so the
  ``clk`` skew over every register fails (1.433 ns at the slow corner). The
  divided clocks cannot meet 3.5 ns otherwise: the divider's clock-to-output,
  the mux and the divided tree take about 1.5 ns after the divider's clock
  pin.
* The leaf net left across the matcher is a bank 3 net (495 um), because
  some of bank 3's flops were placed east of the matcher in C11. With the
  banks fenced into their channels it should go.
* The tree builder's own latency balance reports CTS-0179 ("No paths found")
  for every tap net, so the split between a bank's SRAM tree and its
  register tree is levelled only by the balance script.
* ``KATUN_MATCH_INSERTION_NS`` is a measured figure and must follow the
  matcher's tree. The matcher's timing view understates it by 0.49 ns.
* Routing and sign-off were not run on this tree.
* The fences of the next floorplan were tried only on a copy of C11's placed
  chip with bank 0's registers fenced into the west half of the north
  channel: the tap, its tree buffers and delay cells joined the fence's
  group, and all 484 members ended inside it.
