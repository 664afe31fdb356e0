Matcher M1 to M3: first placement and the iteration pipeline
=============================================================

Run M1 placed the first matcher RTL at 8 classes (35,231 logic cells, 4,775
flops, core sized at 52%). At detailed placement, slow corner, ideal clocks,
5% derate and 0.22 ns uncertainty, scan flops in::

    WNS -5.63 ns, TNS -1130 ns, about 400 failing endpoints
    grant cycle:  input_matched[13]/Q -> granted[*]/D      39 levels  -5.01 ns
    accept cycle: granted_class[5]/Q -> loc_input[38]/D     38 levels  -5.67 ns
    Design area 675018 um^2 62% utilization.

The cause was in the RTL. Each half of an iteration held the request mask, the
16-way highest-class search, the pointer select for that class, and two 16-bit
lowest-one searches, all in one cycle, about 38 levels against a budget of
about 25. No placement recovers 5 ns.

The fix split each arbitration across the two cycles of an iteration. The
class search for the accepts now runs at the end of the grant cycle, and the
search for the next grants runs in the accept cycle (for the first iteration,
in the snapshot cycle, from the live status matrix), so each round-robin pick
starts from a registered class. That cost about 3,900 cells at 8 classes.

=========== ============== ========== =============== =======================
run         matcher RTL    WNS (ns)   TNS (ns)        cells (logic)
=========== ============== ========== =============== =======================
M1          one-cycle arb  -5.63      -1130           35,231
M2          first split    -2.14      -552            39,723
M3          both split     -0.75      -10.6           44,104
=========== ============== ========== =============== =======================

M3's worst path carried a chain of 30 rebuffer cells that the placement repair
had strung on a side branch (3 ns of it). That one is a flow cause, and
run M4 removes it (record match_m4_m6_flow.rst).
