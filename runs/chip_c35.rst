Chip C35 and matcher M32: C34 built again from an empty folder
==============================================================

C35 is the chip on the present RTL (commit 0391043's RTL, unchanged since),
built from an empty build folder with eight threads in every stage. No
stage that it ran has changed since C34's build (commit b0e5d1a), and its
stages up to the ECO repeat C34's (runs/chip_c34.rst). M32 is the matcher built by the same
stages, and its whole sign-off run.

M32, ``make signoff-match FLOW_THREADS=8`` (17:06 to 17:30 UTC): SIGNOFF
PASS, 28 checks, setup +0.039347 ns, hold +0.034207 ns, 21.883 mW, the
figures of M31.

Build
-----

``make chip-eco-pins FLOW_THREADS=8`` from 17:06 UTC, after ``make
match-abstract FLOW_THREADS=8`` (15:49 to 17:06 UTC).

================= ============================================================
stage             result
================= ============================================================
floorplan         42,740 top and 27,603 matcher logic cells at 52.0%: die
                  2788 x 2515 um (7.0118 mm2), core 2087.04 x 1814.40 um
placement to      17:06 to 17:40 UTC; global route: no overflow, the setup
global route      repair's estimate +0.11 ns with the forwarded outputs set
                  aside
detailed route    0 violations, 17:40 to 19:11 UTC (1 h 25 min; C34's took
                  1 h 03 min, and the local CI run shared this machine for
                  its first 45 minutes), 4,073,085 um, 458,740 vias, 43 nets
                  with antenna violations left to the ECO
ECO (E19)         from 19:14 UTC. Round 1 started at setup -0.55 ns (TNS
                  -14.87) at slow and hold -0.05 ns at fast, and added 464
                  detour repeaters on 132 nets and 307 buffers; round 2
                  started at -0.33 ns (-1.90) and -0.01 ns. These are C34's
                  figures. Its first round's route, with two antenna
                  rounds, took 52 minutes. The build was stopped in round
                  2, before the pin stage.
================= ============================================================

The detailed route's wire length and via count, the global route's figures
and the ECO's round figures equal C34's: the stages run so far repeat C34's
exactly on eight threads, as C34's did C33's.

The paths from banks_ready
--------------------------

An OpenROAD session on C35's database after the ECO's first round (C35a),
with sdc/chip_func.sdc and the sign-off extraction that the second round
read, at slow in func, read the paths from ``u_core/banks_ready`` (the flop
that the slot sequencer also reads as ``running``; synthesis merges the
two):

* The ECO has already made the flop an sg13g2_sdfrbpq_2, the strongest of
  the kit's scan flops. Its Q drives a buf_8 59 um away and one scan input.
* The flop lies south of the matcher at (1501, 805) um. The path goes round
  the matcher's east side on repeaters to the slot sequencer north of it
  (1613 to 1936, 1663 to 2000 um), west along the north side on a chain of
  four buf_8 to the matcher's west side (550, 1493 um), down to (523,
  1213 um) and back up and east to bank 3's ``inc_request`` at (1174,
  1663 um): 6.06 ns of cells and wire from Q to D.
* Slack in that session: -0.227 ns at ``inc_request[3]``, -0.176 ns at
  ``counting_bank`` q[4], -0.151 ns at ``inc_request[1]`` and
  ``read_entry[0]``, -0.131 and -0.047 ns at ``inc_request[5]`` and [7].

The flop's size leaves nothing to gain, and the rest is logic depth and
distance: the mark's legality, ``slot_mark``, ``rx_hold`` and the pop run
in one cycle from a register on the other side of the matcher. Meeting
these paths needs a copy of the register beside the slot sequencer, kept
apart from ``banks_ready`` in synthesis, or a shorter path from the mark to
the pop: an RTL change, which moves the whole layout and needs a new pin
list. The miss of C34p (-0.170 ns on six endpoints) stands in
signoff/pending with that cause.

The record
----------

C35r is ``signoff run signoff/chip.toml --only placement --record -D
results=...`` on a copy of C35's database after the ECO's first round, with
its synthesized netlist. The placement check passes, and the run wrote its
three figures to runs/signoff.csv: die area 7.0118e+06 um2, core area
3.7867e+06 um2 and cell area 1.0192e+06 um2, in place of C31's 6.6974e+06,
3.5603e+06 and 8.7409e+05. Die and core are the floorplan's and do not
change after it. The cell area after the ECO's later rounds and the pin
stage is larger by what they add: on C34p's database it was 1.0257e+06 um2,
0.6% more, inside the record's 2%. The file's other chip figures (slack,
power, wire length, cell and endpoint counts) stay C31's: C34p's checks
were not run with ``--record``, and no other run on a finished layout of
the present RTL gives them.

What is open
------------

C35's build stopped in the ECO, before the pin stage, so sign-off's checks
were not run on its finished layout, and C34p stays the present layout's
latest check: setup -0.170 ns (pending row), hold +0.0447 ns, the other
checks of that run passing. DRC, LVS, power, IR, the function and logic
checks and the project's own checks were run on neither C34 nor C35.
