# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and runs at 137.5 MHz at the slow corner.

![Placed chip](runs/layout_chip_placed.png)

The specification is in doc/plan.rst (units, slot timing, floorplan, clocks,
power) and doc/interface.rst (pins, frames, registers, resets). The design
review and the test that covers each finding are in doc/design_review.rst.

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off; its configurations are in signoff/), OpenROAD-flow-scripts
with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit with its SRAM and
I/O libraries (`$PDK_ROOT`), Verilator, KLayout and Python 3 with pytest.

## Test command

    make ci

`.ci/run` installs the packages it needs and calls this command. It runs the
model tests, the vector check, the unit benches, the sign-off bench
(`signoff run --only lock,design,bench`), the card test in its short form, the
matcher flow through global placement with its gate, `signoff run --early` on
both levels and the floorplan check.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | sign-off testbench and its generated vectors |
| model/ | Python reference model of one copy and of a card |
| tests/ | unit benches, the card test, kit-cell models for own simulations |
| sdc/ | constraints by level, mode, clock and interface |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks |
| scripts/ | floorplan generator, flow gate, floorplan check |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
| doc/ | specification and design review |
