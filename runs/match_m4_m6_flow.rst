Matcher M4 to M6: repair chains and placement density
======================================================

Runs M4 to M6 used the same matcher RTL at 8 classes (44,104 logic cells), and
changed only the flow.

M4 took out the rebuffer chains that the setup repair after resizing had
strung (flow/common/rebuffer_chains.tcl, called from the placement repair hook)
and left::

    WNS -0.61 ns, TNS -14.5 ns, 89 failing endpoints
    grant_top[47]/Q -> accept_top[24]/D   24 levels + 11 buffers   -0.61 ns

The remaining path crosses the block: ``grant_top`` fans out to all 16 accept
arbiters, and 0.8 ns of the path is the buffer tree in front of the first gate.
At the stock density of 0.62 the placer spread the arbiters over the whole
core. M6 raised the placement density to 0.70::

    WNS -0.24 ns, TNS -2.5 ns, 35 failing endpoints, hold +0.38 ns
    update_valid[1]/Q -> grant_top/D       21 levels   -0.24 ns
    grant_top[27]/Q -> accept_top/D        24 levels   -0.21 ns
    Design area 63.3% utilization after placement repair

Global routing of the placed M6 block (no clock tree) left one overflowed tile
on Metal5. M6 is within the target of -0.36 ns. The CI flow target took 5 min
50 s on 4 threads with this density, against 10 min 42 s at 0.62.

Not checked in these runs: clock tree, routing, hold repair.
