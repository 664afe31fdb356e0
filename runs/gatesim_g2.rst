Gate-level bench G2 and G3
==========================

Sign-off's gate-level bench failed at both levels. The chip's synthesized
netlist failed from the second random start and its final netlist from all
three (run C11), every test with the same first error::

    BENCH ERROR at 3172.460 ns: mark 0: grant frame 1c0000000000000000320, expected 100000000000000000000 (mask 3ffffffffffffffffffff)

The matcher's netlists failed from the second start with configuration data
between frames at 118.220 ns (run M12), which G1 traced to the configuration
transmitter.

Trace
-----

G2 rebuilt sign-off's model of the chip's synthesized netlist from its own
``build.log.cmd`` with ``--trace`` and ``tests/cases/gatesim/dump_chip.sv``
bound into the bench, and ran test ``startup`` from the second start. In
the chip's gatesim the matcher runs from its RTL, since its ``[[macro]]``
entry names no model, so its registers keep their names in the trace. The
first register that differs from the RTL run and stays different is a
status row of bank 4::

        0.000 u_match.update_valid 11101111
        0.000 u_match.u_status.g_bank[4].rows 0x2aa49670f87325d1b9048e4b2f6a3708
        0.000 u_match.rst_n 0
        1.818 u_match.update_valid 00000000
        1.818 u_match.clk 1
        1.818 u_match.u_status.g_bank[0].bank_clk 1
        ... banks 1, 2, 3, 5, 6 and 7 as bank 0, bank 4 not
     2888.802 u_match.u_snapshot.snapshot_valid 0xfeff800000000000000000000000000000000000

The matcher's reset is low from time 0, so the simulator never sees it
fall, and a flop behind a gated clock is cleared only if its gate opens
while the reset is low. The random start left bank 4's gate closed, and the
port register that enables it is itself cleared at the first edge, so that
gate never opens in reset. The zero fill sends no status updates, the
snapshot at the first slot loads the random bits, and mark 0's grant frame
carries grants for queues that hold nothing. With the first start the
reset net happens to fall during time 0 and every row is cleared. The
final netlist fails from every start because its reset net starts low in
each of them (banks 0 and 4 to 7 stayed closed from the first start). The
snapshot and the pointers sit behind gates of the same kind.

In silicon the reset is a level and clears these flops, so the fault is in
how the RTL meets a reset that has no edge. The transmitters of G1 have the
same cause with a divided clock in place of the gate.

Fix
---

Commit ed204b8 changes the RTL in two places:

* The matcher holds the gates of its status rows, snapshot and pointers open
  while its reset is asserted (``en || !rst_n``).
* Each transmitter gets a reset of its own in ``clk_rst``. It asserts with
  the core's reset, and a flop on ``clk`` releases it at the first edge
  after the core's release where the divider output is high, that is where
  the divided clock falls. The bus-side flops therefore see one rising edge
  while in reset, and the release always has a full ``clk`` cycle before the
  next rising edge.

Letting the dividers run through reset, as G1 proposed, would also give
those flops edges, but a divider without a reset is unknown in the
four-state test, which judges ``gnt_clk`` and ``cfg_clk`` at the end of the
reset pulse, and its phase after reset would no longer be fixed. With the
hold flop the divider, its phase after reset and the frame timing are
unchanged.

Checks on the old netlists (G2)
-------------------------------

The same model, built without the trace, was run for every test from the
three random starts and from all ones (44 runs each):

==================================================== ========== =========
netlist and RTL                                      before     after
==================================================== ========== =========
chip, C11 synthesized, matcher RTL                   10 fail    44 pass
chip, C11 final, matcher RTL                         30 fail    44 pass
matcher, M12 synthesized, top RTL                    11 fail    44 pass
matcher, M12 final, top RTL                          11 fail    44 pass
==================================================== ========== =========

"Before" is sign-off's own C11 and M12 runs, failed runs of 44. At the
chip only the ``registers`` test passed from every start. "After" keeps each old netlist
and takes the new RTL for the part that runs from RTL, so the chip rows test
the matcher's change and the matcher rows test the transmitters'.

New netlists (G3)
-----------------

``make ci-chip-synth`` and ``make match-synth`` synthesized the new RTL.
Then::

    signoff run signoff/chip.toml --only gatesim -D results=build/orfs/chip/results/ihp-sg13g2/chip/base -j 3 --out build/signoff/gatesim-chip
    OPEN  gatesim      11 of 12 items passed, 142 s
            error final/build: files.odb: there is no file build/orfs/chip/results/ihp-sg13g2/chip/base/6_final.odb

    signoff run signoff/match.toml --only gatesim -j 3 --out build/signoff/gatesim-match
    OPEN  gatesim      11 of 12 items passed, 99 s
            error final/build: files.odb: there is no file build/orfs/match/results/ihp-sg13g2/match/base/6_final.odb

Every test passes on both synthesized netlists from seed1, seed2, seed3 and
ones. The final netlists were not checked, since gatesim writes them from the
routed databases, which this pass did not build. The chip's gatesim reads the
matcher's Liberty files for its pins, and those were taken from M12, whose
ports are unchanged.

============================== ================== ================
figure                         before             after
============================== ================== ================
matcher cells, synthesized     35,823             36,103
matcher flops / clock gates    3,143 / 10         3,143 / 10
chip top flops, synthesized    5,617              5,619
chip top cells, synthesized    41,028             41,011
============================== ================== ================

The RTL bench (18 of 18, ``bench_slot_cycles=32``,
``bench_latency_cycles=62``), the unit benches, ``xprop``, ``card-short``
(159 of 159, latency 61.6) and ``figures`` pass on the new RTL. The mutant
draw (``--only mutants``) gives U2's result again, 22 of 30 over all modules
and 19 of 20 in control logic, with the same survivors.

Open
----

The matcher's M12 layout and the chip's C11 layout predate the change, so
neither was checked at its final netlist, and timing of the new reset paths
(``rst_n`` to the matcher's gate enables, the hold flops to the transmitters'
resets) is only seen once both levels are routed again. The SPI shifter has
the same exposure in a simulation of the top's RTL, as noted in the design
review, and was not changed.
