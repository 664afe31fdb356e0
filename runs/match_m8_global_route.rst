Matcher M8: clock tree and a first global route
================================================

M8 took run M7's placed matcher (4 classes, commit 03a8873, placement density
0.70) on through the clock tree and global routing with the committed flow
(``make -f $FLOW_HOME/Makefile ... grt``, 4 threads, 40 min 47 s). It is a
probe for the next stage, not a result.

The timing repair after the tree ended at::

    final |  0 |  4 | 18 | 0 | 2 | +0.0% | 0.001 | -38.2 | 0.0 | 0 | u_pointers.accept_pointer\[150\]$_DFFE_PN0P_/D

Global routing did not converge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           62616         48206           76.99%             1 /  8 / 377
    Metal3          128130        114870           89.65%            14 /  1 / 796
    Metal4          157566         97271           61.73%             1 / 23 / 1211
    Metal5          211575        159254           75.27%            11 /  1 / 876
    Total           559887        419601           74.94%            27 / 33 / 3260
    [ERROR GRT-0116] Global routing finished with congestion.

Metal3 carries 90% of its tracks, and every layer overflows. The placement
density of 0.70 that took M6 to -0.24 ns at 8 classes packs the cells into
61% of the core after repair, and at 4 classes the block is 40% smaller, so
the 16x16 transpose of the iterations crosses a shorter edge with the same
number of wires. The congestion maps are in the run's reports
(``congestion-*.rpt``) and were not read yet.

Not done: reading the congestion map and the layout picture, and the next run.
The candidates to judge at global route are the stock placement density of
0.62 with routability-driven placement, and global-route layer adjustments
that keep Metal2 and Metal3 free, before any change to the footprint.
