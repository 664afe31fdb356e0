Card K1 and K2: three copies at full rate and at 33-cycle marks
================================================================

K1 is ``make -f tests/card/card.mk card-short -j4`` on the RTL at 4 classes
(2 min 57 s with the build)::

    r1: 52 passed, 0 failed
    r2,r3: 26 passed, 0 failed
    r4,r5,r6: 38 passed, 0 failed (seed 1)
    r7,r8: 42 passed, 0 failed
    latency: at most 61.6 core cycles from the mark to the first configuration beat
    card-short: 159 passed, 0 failed

Before K1 the card test failed 58 of 159 checks: its clock generator skipped
every other ``clk`` edge, so the copies ran at half rate and half the marks
overran. The generator now computes the next rising edge from the fall.

K2 holds every mark spacing at 33 request cycles (``+spacing=33``), the case in
which slot n's vote lands in slot n+1's iterations::

    r1 (+spacing=33): 52 passed, 0 failed
    r2,r3 (+spacing=33): 25 passed, 1 failed
    FAIL R3 rejoin: victim's local schedule agrees again 6 slots after slot n (bound 4)

R1 shows that healthy copies keep identical schedules at that spacing, with
no mismatch, no missing peer and equal configuration buses. In R3 the counts
of the three copies agree after vote n+1 and the mismatch counter stops, but
the copy that lost needed 6 slots to match the others again, against the
test's bound of 4. A repair moves pointers as for a first-iteration accept, so
where the majority's match came from a later iteration the loser's pointers
differ until that output and class see a first-iteration accept. The failing
check stays in as a listed miss.

Other seeds of card-short's R4 (pointer flip) were run by hand: seed 3 changes
no decision, and seed 4 fails (31 slots to agreement, bound 16, and the copy
holds more cells than its peers after the drain). Not diagnosed.
