Run T8: flat timing with every net annotated
============================================

On C15 with M18, ``make timing-flat`` listed 143 loaded pins in every mode and
corner whose nets carried no wire from sign-off's SPEF, among them the west
trunk of the clock tree::

    clk_trunk_west_2/X
    clk_trunk_spine_1/A
    u_core\/u_match/place15276/X

The session logs held the cause, 4,909 warnings for the chip's SPEF and
2,558 for the matcher's on each read::

    Warning 1648: .../chip/parasitics/slow_1p08V_125C.spef line 286126, instance ANTENNA_1:A not found.
    Warning 1650: .../chip/parasitics/slow_1p08V_125C.spef line 282601, net boundary_diode_1 not found.

The flow's 6_final.v leaves out every physical-only master, the antenna
diodes (sg13g2_antennanp) included, but sign-off's extraction keeps them as
pins of their nets. The router often runs a net through the diode's pin, so
the diode's node sits in the middle of the RC tree. For the trunk net of
``clk_trunk_west_2`` the SPEF reads::

    13 *52361:A *22204:69 31.5456
    ...
    19 *22204:93 *60554:A 20

where ``*52361`` is ANTENNA_175 and ``*60554`` is ``clk_trunk_spine_1``.
STA dropped the diode's node and every resistor on it, which cut
``clk_trunk_spine_1/A`` off its driver, so the net counted as unannotated
and its loads were timed with no wire. No name differed otherwise: escaped
hierarchy, the matcher's pins and the router's net names all matched.

Fix
---

``make timing-flat``, ``timing-clock`` and ``timing-slew`` now link netlists
that scripts/timing_netlist.tcl writes from each level's final database,
leaving out only the masters without a signal pin (fill, decap, tap, pad
fillers and corners). For C15 and M18 these equal sign-off's own exported
netlists, line for line once sorted. The session counts every SPEF name that the netlist
lacks, and the flat check fails on any. A dummy load of the clock tree that
drives no net is skipped, while a port whose net cannot be found is listed.

Results
-------

``make timing-flat`` with TIMING_CHIP_RESULTS and TIMING_MATCH_RESULTS set
to C15's and M18's results and TIMING_CHIP_PARASITICS and
TIMING_MATCH_PARASITICS to sign-off's extractions of each. Before is the same
command with the flow's 6_final.v of each level, func at slow only.

=========================== ============ ============
func, slow                  before       after
=========================== ============ ============
unannotated loaded pins     143          0
SPEF names not found        7,467        0
setup WNS                   -3.443 ns    -3.443 ns
setup failing endpoints     2,567        2,610
hold WNS                    -0.262 ns    -0.158 ns
setup WNS, matcher's views  -2.814 ns    -2.844 ns
=========================== ============ ============

After the fix, every mode and corner reads unannotated 0 and no SPEF name
missing::

    mode   corner            setup WNS        TNS   ends   hold WNS        TNS   ends   by views: setup, hold
    func   slow_1p08V_125C      -3.443  -2348.008   2610     -0.158     -0.268      4   -2.844, -0.158
    func   typ_1p20V_25C         0.659      0.000      0     -0.329     -1.065      5   0.659, -0.329
    func   fast_1p32V_m40C       2.342      0.000      0     -0.801     -4.361      8   2.342, -0.801
    shift  slow_1p08V_125C      16.472      0.000      0     -1.201    -15.395     28   16.472, -1.201
    shift  typ_1p20V_25C        21.730      0.000      0     -0.484     -6.956     70   21.730, -0.484
    shift  fast_1p32V_m40C      24.569      0.000      0     -0.131     -8.879    192   24.569, -0.131

The check still fails, now only on slack. With the matcher's timing views
the chip reads sign-off's own figures of C15 (setup -2.844 ns, hold -0.158,
-0.801 and -1.201 ns). ``make timing-clock`` on the same inputs gives
3.773 ns insertion as before, and skew 0.795 ns (func) and 0.957 ns (shift)
at slow and 0.626 ns (shift) at typical, against 0.854, 1.017 and 0.674 ns
with the trunk unannotated. ``clk`` alone reads 3.639 ns and 0.660 ns, and
the matcher's registers lie 1.942 ns behind its pin.

``make timing-cases`` passes, and its new case, ``tiny.v`` with ``hold2``
renamed, fails flat timing with 4 SPEF names not in the netlist and 4
unannotated pins. The setup gap between the matcher's netlist and its timing
views (-3.443 against -2.844 ns) is not explained by this run.
