L1: the forwarded buses launched on the falling edge, timed on C15
===================================================================

C15 missed output hold on the grant bus by 0.801 ns at the fast corner and
0.329 ns at the typical one. The data and frame registers launched on the
same rising edge of the divided clock that drives the clock pin, so the data
pins changed only 0.3 ns after ``gnt_clk`` at the fast corner, against the
1.2 ns that the peers need. The configuration bus has the same launch. It met
its 0 ns hold by 0.066 ns, and only because the flow's fast hold session had
put two delay cells ahead of each of its pads::

    fail output_hold/func/fast_1p32V_m40C: -0.80075 ns (at least 0),
      u_core/u_xchg_tx/u_frame_tx/data[0]$_DFF_PN0_/Q to gnt_data[0]; 7 of 15 endpoints miss

The RTL now holds each data and frame pin of both buses in a latch that is
open while its divided clock is low, so a beat reaches the pins half a
``clk`` period after its edge. No chip was built with it. L1 times the change
on C15's routed database instead (``openroad`` on build/signoff/chip's
final.odb, chip_func.sdc, wires estimated from placement on both sides): a
``sg13g2_dllrq_1`` goes in after each of the 14 registers with its enable on
the register's clock net, the 16 pad delay cells of C15's hold sessions are
taken out, each latch is placed at its load, the grant test muxes are sized
to ``mux2_2`` and a ``buf_8`` drives each configuration pad.

======================== =================== =================== ===================
worst pin, slack (ns)    C15 (sign-off)      C15 (estimate)      L1 (estimate)
======================== =================== =================== ===================
grant, setup, slow       +3.495              +3.744              -0.420 (+1.010)
grant, hold, typical     -0.329              -0.628              +3.208
grant, hold, fast        -0.801              -0.952              +2.809
configuration, setup     +4.170              +4.250              +1.092
configuration, hold fast +0.066              +0.055              +3.637
======================== =================== =================== ===================

The estimate tracks sign-off within 0.15 ns on these pins before the change.
The one grant pin below zero, ``gnt_data[5]``, has its latch at the far end
of a long buffered wire that L1 left in place (``wire8212``), where the flow
would put it beside its pad; the figure in brackets is the next worst pin.
Setup at the slow corner keeps less margin than hold at the fast one, since
the data pads are driven by small cells (a ``mux2_1`` with a 0.92 ns slew
into ``gnt_data[5]``'s pad, which then takes 4.81 ns against 3.69 ns for the
clock pad behind a ``buf_16``).

Measured from the clock pin's edge, the grant pins now change 4.0 ns (fast)
to 7.9 ns (slow) after it, inside the 1.2 to 8.7 ns that the constraints
allow. The peers' own input budget, however, counts on at most 5.8 ns, which
C15's launch met at the slow corner and L1 exceeds by up to 2.1 ns. Stronger
drivers ahead of the data pads would narrow the spread between the corners.
That is open, as is a whole build with the latches.
