Matcher M21 and M22: the whole sign-off run of M20
===================================================

M21 and M22 are ``make signoff-match`` on the matcher's layout M20 (the
TopMetal2 build of M19, rebuilt by ``make signoff`` with the same keys), in
the sign-off build folder, with ``signoff run signoff/match.toml -j 8`` on
four cores.

M21, on commit c4e2858, ended SIGNOFF FAIL on one check::

    FAIL  gatesim      18 of 22 items passed, 694 s
            fail synth/test=reset_pin: fails from seed1, seed2, seed3: BENCH FAIL: 1 errors,
            after: BENCH ERROR at 8149.802 ns: register 00 reads 0000 (mask ffff), expected 4b53 to 4b53

``reset_pin`` and ``reset_sweep`` failed from the three random starts on both
the synthesized and the final netlist, and passed from all ones. The same run
of the RTL, built with ``--x-initial unique``, failed the same way, so the
matcher's netlist was not the cause. Each of those tests makes its first SPI
transfer right after a reset pulse, and such a transfer has no leading
``spi_sck`` clocks. The shifter's count is cleared while ``spi_csn`` is high,
but a simulator applies that clear only on an event, and ``spi_csn`` had been
high since time zero, so the transfer began from the random count. The
design review listed this exposure as a weakness with no run that showed it.

The testbench now gives two ``spi_sck`` pulses with ``spi_csn`` high at the
start (commit 3051813). All 12 bench tests then passed on the RTL from seeds
1 to 3 and from all ones, and ``reset_pin`` seed 1 had failed on the RTL
before the change.

M22, on commit 3051813, passed every check::

    PASS  gatesim      22 of 22 items passed, 744 s
    PASS  lvs          9 of 9 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 1915 s
    SIGNOFF PASS match: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

=================== ============== ==============
figure              M21            M22
=================== ============== ==============
verdict             FAIL (gatesim) PASS
setup slack         +0.039 ns      +0.039 ns
hold slack          +0.034 ns      +0.034 ns
power               21.9 mW        21.9 mW
=================== ============== ==============

The lock check was not applicable in the checkout that ran M21 and M22, so
the next whole run compares the limits again.
