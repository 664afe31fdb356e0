Mutants B18
===========

B18 is ``signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/mut`` on the present RTL at commit dcf6052, after the
peers run gained a case for B17's survivor 4. The RTL and the draw are those
of B17::

    PASS  coverage     3 of 3 items passed, 212 s
    PASS  bench        19 of 19 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 587 s
    figures: bench_slot_cycles=32 bench_latency_cycles=63

=================== ========== ==========
draw                B17        B18
=================== ========== ==========
all modules         26 of 30   27 of 30
control logic       17 of 20   17 of 20
=================== ========== ==========

Survivor 4
----------

Mutant 4 holds the second ``!own_pa`` of the mismatch at output 14 at 1
(voter.sv:330), so a vote where the peers differ and the chip agrees with
peer A counts a mismatch. The peers run only had such votes on other outputs.
We now force peer B off at every output of slot 34, a full slot in which all
three copies agreed before: the even outputs idle, the odd ones on another
free input. The chip sides with peer A wherever it connects, and the final
``MISMATCHES`` read must not move. With the mutant written into a copy of the
RTL by hand, the run fails there and passes on the present RTL::

    BENCH ERROR at 50353.000 ns: register 15 reads 0080 (mask ffff), expected 007d to 007d
    BENCH FAIL: 1 errors

B18 catches it in ``test=peers``.

Survivors left
--------------

Mutants 104 and 106 leave ``q_reading`` set where it should clear, after a
queue read cut by a core reset (104) or after a queue write (106). Its only
effect is a later ``q_done`` while the banks are out of their zero fill, and
that pulse is used only while ``QCMD`` is busy. The banks leave ready only by
a core reset, and the SPI registers end a busy command as soon as ``CTRL[0]``
or ``CTRL[1]`` is set, so no sequence of inputs shows either mutant at a pin.
Mutant 99 loads the matcher's ``loc_first`` one cycle early, from the
first-iteration accepts that stay unchanged from iteration 0 to the next
start, so it shows nowhere either. The three lost resets (1, 3, 11) are those
of B17 and earlier runs. None of the six was given a test.
