Chip C34 and matcher M31: the present RTL from an empty folder, eight threads
=============================================================================

C34 is the chip on the RTL of commit 0391043, built from an empty build
folder with eight threads in every stage. That RTL differs from C33's
(commit 21351ae) in the order of the counter bank's declarations and in one
comment, so synthesis gives the same netlist. It carries the mend of the
two-copy faults F4 and F5 and the open bank faults F1 and F2 of the design
review. M31 is the matcher built again by the same stages, and its whole
sign-off run.

M31, ``make signoff-match FLOW_THREADS=8`` (16:46 to 17:05 UTC): SIGNOFF
PASS, 28 checks, setup +0.039347 ns, hold +0.034207 ns, 21.883 mW, the same
figures as M30 and M28. Its mutants check lists three survivors in the
matcher (``loc_first``'s ``last_accept``, bit 6 of the vote's ``move`` and
one bit of ``u_pointers.input_class``), within its limit.

Tests of the open bank fault
----------------------------

K17 runs the card tests T4, T5 and T6 (tests/card/README.rst) on the RTL of
commit 0391043. They fail as the fault predicts, and the peers and the
configuration buses carry every request, so the fault shows in the victim
copy's own schedule and frame timing.

=========================== ========================= =========================================================
group                       short form (long form)    failing check
=========================== ========================= =========================================================
T4, ``QCMD`` near the pop   12 passed, 4 failed       a command taken the cycle before the pop leaves the
                            (36 passed, 16 failed)    request taken with the mark out of that copy's grant
                                                      frame; commands taken 3 or 2 cycles before the pop, or
                                                      held by ``q_hold`` to the pop + 6, pass
T5, a vote's repairs        22 passed, 3 failed       copy 1's snapshot misses requests in 118 of 120 slots of
                            (64 passed, 9 failed)     T5.7 (223 queues) and in 14 and 18 of 120 under T2's
                                                      traffic (banks 1 and 6); copies 0 and 2 never
T6, six operations          7 passed, 3 failed        copy 1's grant frame at the pop + 18, its first beat
                            (12 passed, 8 failed)     22.06 to 22.21 cycles after the mark at the pins
=========================== ========================= =========================================================

The short forms take 16.5, 10.3 and 3.7 s. ``card-open`` passes on this RTL
(``card-open: still failing: t4 t5 t6``) and ``card-open-bad`` refuses its
three stand-in simulations (one whose groups pass, one with a failure of
another check, one without its result line). T1 and T2 still pass in their
short forms (8 and 17 checks).

T5 compares the snapshot that each copy loads with a shadow count of every
queue kept from the bank ports, not each frame with a model schedule. A
floor decrement that meets waiting increments of its queue may be dropped or
applied depending on their order, so such queues are left out of the
comparison and counted; none came in these runs. T6 forces copies 0 and 2
to one vector that names each input of the bank at two outputs, and repeats
the slot until the vote falls 9 cycles before the pop and copy 1's grant
clock rises at the pop + 16, since at 10 cycles or with the clock at the pop
+ 17 the late ``loc_start`` does not show (1 to 3 tries a bank).

Build
-----

``make chip-eco FLOW_THREADS=8`` from 16:46 UTC, after ``make match-abstract
FLOW_THREADS=8`` (15:58 to 16:45 UTC), every stage from an empty folder.
The chip's stages give the same results as C33's on six threads: the same
cell counts, the same global route figures and the same detailed route
(4,073,085 um, 458,740 vias), and the same extraction figures at the ECO's
first two rounds.

================= ============================================================
stage             result
================= ============================================================
floorplan         42,740 top and 27,603 matcher logic cells at 52.0%: die
                  2788 x 2515 um (7.0118 mm2), core 2087.04 x 1814.40 um
placement to      16:46 to 17:11 UTC; global route: no overflow, 7 min, the
global route      setup repair's estimate +0.11 ns with the forwarded outputs
                  set aside
detailed route    0 violations, 1 h 03 min on eight threads (C33: 1 h 57 min
                  on six), 4,073,085 um, 458,740 vias, 43 nets with antenna
                  violations left to the ECO
ECO (E18)         four rounds, 18:17 to 19:44 UTC. Each round's start on
                  sign-off's extraction, setup at slow (TNS) and hold at fast
                  in func: -0.55 (-14.87) and -0.05; -0.33 (-1.90) and -0.01;
                  -0.37 (-0.61) and +0.05; -0.44 (-3.52) and +0.01. The first
                  round added 464 detour repeaters on 132 nets round the
                  matcher, 307 buffers and 157 hold buffers. The fourth
                  round's sizing stopped at -0.43 ns on bank 3's
                  ``inc_request``.
================= ============================================================

After the ECO
-------------

C34e is ``signoff run --only parasitics,corners,slack,electrical,clocks``
on the ECO's result. Setup misses by 0.276 ns at slow in func on 8 of
15,611 endpoints, and 5 pins break the slew limit. Hold is met (+0.037 ns).

* The worst path runs from the voter's operation port of bank 4 through
  the bank's idle flag into the south idle join and on to the matcher's
  ``loc_start``. The join's two gates, kept in their own module, drive 140
  and 106 fF on a nand2_2 and a nor2_2 (0.59 and 0.89 ns).
* The others start at ``banks_ready``, whose Q drives 212 fF (0.85 ns), and
  end at the request FIFO's pop (``read_entry``, ``inc_request``,
  ``q_hold``, ``counting``), up to -0.218 ns.
* The slew misses (2.61 to 3.14 ns against 2.51 ns) are on five nets from
  repeaters south of the matcher to repeaters north of it. Each routes
  round the matcher on one buf_8, about 2.4 mm. The ECO's repair had placed
  the north repeaters as if the nets ran straight across.

``chip-eco-pins`` takes the layout's list flow/chip/eco_pins_c34.tcl, which
puts a buf_8 beside the drivers of the two join gates, of the gate that
makes ``loc_start`` and of a nand2_2 on the way to bank 5's ``q_hold``, and
a repeater at the matcher's west or east edge on each of the five nets. The
pin stage's script gained that third kind of entry, and it now records each
new cell by its database name, since a cell put into a kept module has a
name that the timer writes another way and was left unplaced.

C34p is ``signoff run --only parasitics,corners,slack,electrical,clocks,
antenna,routing,placement`` on that result. Every check passes except
slack. Setup misses by 0.170 ns on 6 endpoints, all from ``banks_ready``
to the FIFO's pop, and hold is +0.0447 ns. The summaries of C34e and C34p are in
runs/chip_c34_checks.txt.

A second run of the stage added a buffer beside ``banks_ready``'s Q. C34q,
the same checks on its result, read setup -0.403 ns on 12 endpoints, all
from ``banks_ready``: the buffer was legalized away from the flop, so both
its input net and its output net stayed long (192 and 193 fF). That run
also put a second buffer in series on the south join's first net, because
the stage did not recognise the first one by its name inside the kept
module. The script now matches such names, the stage starts from the ECO's
own result every time (kept under the ECO stage's key), and the list leaves
the ``banks_ready`` buffer out. The build's ECO stamp was removed, since the
ECO's own result had been overwritten, so the next build runs the ECO and
then the pin stage once with the committed list.

====== ========= ============ ========= ========== ======================
run    setup     endpoints    hold      slew pins  checks
====== ========= ============ ========= ========== ======================
C34e   -0.276    8 of 15,611  +0.0367   5          3 of 5 pass
C34p   -0.170    6 of 15,611  +0.0447   0          7 of 8 pass
C34q   -0.403    12 of 15,611 +0.0447   0          7 of 8 pass
====== ========= ============ ========= ========== ======================

What is open
------------

C34 has no whole sign-off run. After the pin stage (C34p) every check run
passes except setup, which misses by 0.170 ns on six paths from
``banks_ready`` to the request FIFO's pop. The flop sits south of the
matcher and its paths cross the die through detour repeaters, and the die
is 125 um wider than C31's, so these paths want a register closer to the
FIFO or a copy of ``banks_ready`` for it, which is an RTL change. DRC, LVS,
the power and IR checks, the logic checks and the project's own checks were
not run on C34, and the GDS after the pin stage was not read back. The open
bank faults F1 and F2 (T4, T5 and T6) stand in this layout.
