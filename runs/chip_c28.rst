Chip C28: bank copies of counting, the tree on the matcher's true insertion, and its ECO E10
============================================================================================

C28 is the chip on commit 5a41c13, built with ``make chip-finish`` on eight
threads from 02:02 to 05:20 UTC. It differs from C27 in three ways:

* Each bank's increment gate takes its own copy of ``counting`` (slot
  controller), placed in the bank's region. On C27u the worst path ran from
  ``counting`` out to a bank's increment gate and idle flag and back to the
  matcher's ``loc_start`` (-0.645 ns). ``make slot-ctrl-equiv`` proves the
  controller equal to the version before it, and every copy equal to
  ``counting``, by induction.
* The tree is balanced on the matcher's insertion of 1.625 ns at slow, which
  run T9 measured with each SPEF read once, in place of 1.93 ns.
* The ECO's setup repair aims 0.2 ns past zero (0.1 ns before).

Build
-----

Global route left no overflow (4,894,228 um). The tree's balance aimed at
2.849 ns from the clk pin with 56 delay cells. Detailed routing ended with no
violation in its 9th pass, in 49 minutes, with 3,943,005 um of wire and
390,071 vias:

====== ========== ==========
pass   C28        C27
====== ========== ==========
0      36,384     37,950
1      21,629     21,414
2      20,270     20,559
3      2,459      2,505
4      444        335
8      0          0
====== ========== ==========

ECO E10
-------

Three rounds, each on sign-off's extraction of the round before
(``make chip-eco``). Every route ended with no violation and no antenna
violation.

===== ================================ ============== ==============
round first extraction, WNS / TNS (ns) nets rerouted  antenna rounds
===== ================================ ============== ==============
1     -0.99 / -30.11                   2,881          2
2     -1.18 / -14.44                   817            1
3     -0.84 / -7.92                    389            1
===== ================================ ============== ==============

The second round's worst path was still ``loc_start``, now from bank 3's
``read_scrub``. Its estimate after the round's sizing read -0.55 ns::

    u_core/g_bank[3].u_bank/read_scrub$_DFF_PN0_/Q   3.877 (north, x 1420 um)
    _61462_/Y (sg13g2_nor4_2)                        6.094 (south, y 741 um)
    _61474_/Y (sg13g2_nor4_2)                        6.922 (south, y 597 um)
    _61522_/Y (sg13g2_nand3_1)                       8.901 (north, y 1678 um)
    u_core/u_match/loc_start                        10.019  slack -0.551

Synthesis had put bank 3's idle flag into one gate with south banks' flags,
so the path crossed the matcher twice, through ten repeaters of the detour
step. The third round's sizing left the BIST's ``expect_now`` to ``ev_fail``
at -0.95 ns on its estimate: one flop feeds the compare of all eight banks'
read data, which sits beside each bank, and the result returns to the
controller.

Matcher M25
-----------

``make signoff-match`` ran the matcher's whole sign-off again on M24's
database, with the present RTL, bench and pending rows: SIGNOFF PASS, 28
checks, setup +0.039 ns and hold +0.034 ns as in M24, in 1,471 s.

Sign-off's checks on the result (C28s)
--------------------------------------

``signoff run signoff/chip.toml --only`` with 24 checks on E10's result:
lock, design, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, corners, parasitics, clocks, electrical,
sdc, constrained, exceptions and levels pass (levels with the matcher's whole
run M25). Slack is open on setup alone::

    setup/func/slow_1p08V_125C  -0.97965 ns (at least 0), u_core/u_mbist/expect_now$_DFF_PN0_/Q to
      u_core/u_mbist/ev_fail$_DFF_PN0_/D; 20 of 13226 endpoints miss, by 6.313 ns in all
    hold/func/fast_1p32V_m40C   0.05071 ns (at least 0)

======================================== ============== ==============
figure                                   C27u (E9)      C28s (E10)
======================================== ============== ==============
setup WNS, func slow                     -0.645 ns      -0.980 ns
failing endpoints, TNS                   19, -3.51 ns   20, -6.31 ns
hold WNS, fast                           -0.009 ns      +0.051 ns
clock skew at slow (own check)           0.766 ns (T9)  0.399 ns
power                                    175.57 mW      197.84 mW
cell area                                878,010 um2    885,660 um2
wire                                     4,036,700 um   4,096,300 um
die                                      2662 x 2515 um 2663 x 2515 um
======================================== ============== ==============

The setup misses, by start and end:

======================================================= ===========
path                                                     slack (ns)
======================================================= ===========
BIST ``expect_now`` to ``ev_fail``                        -0.980
BIST ``expect_now`` to ``fail_banks[6]``                  -0.822
voter ``source_input[11]`` to ``vote_query``              -0.630
voter port 0 ``op_valid`` to the matcher's ``loc_start``   -0.613
voter ``source_input[11]`` to ``undo_pending[4]``         -0.581
======================================================= ===========

``loc_start``'s worst path now starts at the voter's port 0, through the
voter's busy, which ORs the eight ports' ``op_valid`` from beside their banks.
Each bank's idle flag already holds its port's ``op_valid`` low, so the OR
repeats them across the die. The goals check read the die at 6.6974 mm2
against 6.62 mm2 (pending row) and had no bench figures, since the bench was
not in the run.

Our checks on C28, with sign-off's extractions of C28s and M24:

* ``timing-clock`` passes: insertion 3.135 / 2.036 / 1.413 ns and skew
  0.399 / 0.287 / 0.235 ns at slow, typical and fast, the same in func and
  shift (T9 on C27 after E9: skew 0.766 ns at slow).
* ``timing-flat`` fails as the views do: -0.980 ns on 20 endpoints at func
  slow (TNS -6.36 ns), hold met everywhere (+0.047 ns at fast in shift).
* ``timing-hold`` passes: 702 hold buffers, 0.75% of standard-cell area.
  ``timing-slew`` reports N/A, since no SDC sets a clock-path slew limit.
* ``check-outline`` passes: utilization 52.4%, die 2663.0 x 2515.0 um,
  aspect 1.059, keep-out clean.

Bench, coverage, mutants, gatesim, DRC and LVS were not run on C28.

Trial C29t: the idle flags, the BIST compare and the voter's busy
------------------------------------------------------------------

Three RTL changes keep these paths on one side of the matcher:

* The four north banks' and the four south banks' idle flags are each
  joined in a module that synthesis keeps (``idle_join``), so the slot
  controller gets one wire from each side.
* The BIST keeps one copy of the expected value for each bank, in the bank's
  region, so only each compare's result crosses the die. ``make
  mbist-equiv`` proves the controller equal to the version before, every copy
  equal to the old ``expect_now``, and fails on copies loaded a cycle early.
  The copies of both controllers are now made by one module
  (``bank_copies``).
* The voter's busy leaves out the ports' ``op_valid``, since each bank's
  idle flag is low while its port's ``op_valid`` is set, and ``loc_start``
  waits for every bank's idle flag. ``make voter-equiv`` proves the voter
  equal to its earlier RTL, busy allowed to leave out ``op_valid``, and fails
  if busy also loses ``vote_query``.

The bench's 19 runs and the mutants pass on the result (commit 49fd7f9). Each
step was built from synthesis to global route in a separate checkout on 7
cores, before the copies moved into ``bank_copies`` (same logic, other flop
names), and timed with the flow's fitted placement estimate at slow
(``report_checks`` on 5_1_grt.odb):

============================ ============== ============== ============== ==============
figure at global route       C28            idle joins     and BIST       and busy (C29t)
                                                           copies
============================ ============== ============== ============== ==============
overflow, wire (um)          0, 4,894,228   0, 4,786,617   n/r            0, 4,649,378
worst slack, TNS (ns)        -0.10, -0.19   -0.37, -0.79   -0.06, -0.17   -0.01, -0.03
``loc_start`` (ns), its      +0.07, bank 3  +0.05, bank 2  +0.18, voter   +0.46, bank 1
worst start                  ``read_scrub`` queue count    port 6         ``ready``
``ev_fail`` (ns), its worst  +0.15,         +0.07,         +0.67, bank 6  +0.89, bank 0
start                        ``expect_now`` ``expect_now`` read data      read data
============================ ============== ============== ============== ==============

With the joins, the worst ``loc_start`` path from a bank runs along the
north edge to the matcher's east side with no crossing; on C28 it crossed
twice. C28 read about 1 ns worse after routing than on this estimate, since
the repair at global route aims 0.3 ns past zero. C29t has 36,854 top logic
cells, a die of 2664 x 2515 um and a core of 1963.68 x 1814.40 um at 52.0%.
It was not routed.

C29 at global route
-------------------

The sign-off build on commit 3df871b ran ``make chip-grt`` on eight threads
from 06:04 to 06:28 UTC, and its stages up to global route are stamped for
the next session to carry on from. Its floorplan is 2662 x 2515 um with a
core of 1961.76 x 1814.40 um (36,599 top logic cells at 52.0%). The tree's
balance aimed at 2.822 ns from the clk pin with 50 delay cells. Global route
left no overflow (4,710,009 um). On the fitted placement estimate at slow,
the worst slack is -0.02 ns (TNS -0.03 ns), ``loc_start`` +0.14 ns and
``ev_fail`` +0.93 ns.

