Chip C19: the sign-off build on the final RTL, to global route
==============================================================

C19 is ``make signoff`` on commit 1baa26b, started in an empty build folder,
which builds matcher M20 and chip C19 as content-keyed stages (the record in
build/signoff_record.tsv). The matcher's stages ran on commit 72c475d and
were skipped on 65c10e8 and 1baa26b with the same keys, since no input of
them changed. On 65c10e8 the chip's placement stage stopped in global
placement::

    [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
    [ERROR EST-0104] inconsistent parasitics state

The pad drivers had been inserted with the resizer's ``insert_buffer`` after
the placement estimates; commit 1baa26b places them by odb, and the build
carried on from that stage.

============== ===================== =====================
stage          start (UTC)           end (UTC)
============== ===================== =====================
match-synth    14:18                 14:19
match-route    14:27                 14:58
match-eco      15:02                 15:35
chip-place     15:48                 15:56
chip-cts       15:56                 16:14
chip-hold      16:14                 16:18
============== ===================== =====================

Floorplan
---------

The final RTL has 36,812 top and 27,603 matcher logic cells (1,077,404 um2
with scan flops, against 1,031,867 um2 on C15). At the generator's 52.0%
the die is 2659 x 2515 um (6.687 mm2, aspect 1.057), core 1958.88 x
1814.40 um, and ``check-outline`` reads 52.4% on the floorplan's database.
That is over the outline goal of 6.62 mm2 (pending row
``chip:goals:die_area_um2``).

Tree and hold
-------------

The clock balance (fitted RC, placement estimates) set its target at
3.156 ns from the ``clk`` pin, with the east logic in three regions of 531
and 532 sinks fed from the express line. The hold sessions needed no delay
cell ahead of the forwarded-bus pads, which the pin latches now hold:

=============== ================ ============ ============
session         before           after        hold cells
=============== ================ ============ ============
func, slow      -0.59 ns         +0.05 ns     330
func, fast      -0.11 ns         +0.05 ns     173
shift, slow     +0.21 ns         +0.21 ns     0
shift, fast     +0.11 ns         +0.11 ns     0
=============== ================ ============ ============

Setup after the tree
--------------------

The flow's repair after the tree ended at -2.992 ns on ``gnt_data[5]``, but
that figure mixes the corners on a forwarded clock: a session with the slow
corner alone reads +0.817 ns on that pin. In that session the worst is
-2.42 ns (TNS -450.8 ns, placement estimates) on paths from
``u_req_rx/rx_valid`` through a ``nor4_2`` on 0.19 pF (2.5 ns of slew) and
about 1.5 mm of buffered wire into every bank's ``queue_count`` and
``read_addr``. The request broadcast to the eight banks needs a register in
each bank's channel, like the queue command, before the chip is routed.
Recovery is met (+0.10 ns at ``q_reading``).

Global route
------------

No overflow after the 30 passes (Metal2 29.9%, Metal3 27.3%, Metal4 17.9%,
Metal5 11.6%). The flow's repair ended at -4.395 ns on ``gnt_data[5]`` by its
own multi-corner count. A session with the slow corner alone (fitted RC,
global-route estimates) reads:

================================ ==========================================
check                            worst
================================ ==========================================
setup, ``clk``                   -2.13 ns, TNS -477.5 ns, the request
                                 broadcast into ``queue_count`` of banks 2
                                 and 5
recovery                         -0.32 ns at ``q_rdata`` and bank 7's BIST
                                 port registers
setup, ``gnt_data[5]``           -0.41 ns (the other grant pins +0.15 ns or
                                 more)
hold                             -0.03 ns
================================ ==========================================

Detailed routing started by itself as the next stage and was stopped
(``stage chip-route: stopped by signal 15``), since routing is not worth its
2.5 hours with setup 2 ns short. The chip stages from synthesis on must run
again once the request broadcast is registered in the RTL.

Not run
-------

Routing, the ECO stage, the finish, and both sign-off runs.
