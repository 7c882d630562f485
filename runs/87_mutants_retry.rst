Run 87: the ``mutants`` check tried a seventy-first time at the release sources
===============================================================================

The only open item of release 1.1 is still the ``tool:`` row of the mutant
check (``signoff/pending``). The check was run again, unchanged, on the sources
of ``fb778ce``, whose RTL, bench, test cases and configuration are those of the
release commit ``c64ec42``, with signoff 1.6d (the version of runs 15 and 17 to
86, on the machine of runs 76 to 86)::

    signoff run signoff/foe.toml --only mutants -v --out build/signoff/mut87

It took 112 s (110 s by the check's own count). Result::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    SIGNOFF PARTIAL foe (not signed off): 0 passed; open: mutants

The survivors, their numbers and their places are those of runs 15 to 86:
survivors 1, 5, 7, 22 and 28. The SHA-256 of this run's ``mutants/mutants.csv``
without its ``run`` column (``cut -d, -f1-3,5-``) is
``785aba1b29959f6e38171cad11b97b67d056386862094413606edc7539a48057``, equal to
that of runs 76 to 86, so the draw is the same. The check's set-aside analyses,
each an ABC ``pdr`` run under ``prlimit --cpu=15``
(``mutants/proofs/spreadN.log.cmd``), ended as follows (last line of each log
read):

=========  ======================================  ===============================
Survivor   Place                                   Analysis
=========  ======================================  ===============================
1          ``rtl/acq_average.v:54``                undecided, frame 229, 14.0 s
5          ``rtl/clock_gate.v:9``                  undecided, frame 171, 13.7 s
7          ``rtl/dp_rotator.v:50``                 counterexample in frame 3
22         ``rtl/acq_top.v:240``                   undecided, frame 42, 11.9 s
28         ``rtl/sram_256x32.v:23``                undecided, frame 285, 13.2 s
=========  ======================================  ===============================

Each undecided log stops without a verdict line when the CPU limit ends the
process; the frame and time reached can differ from run 86's (here the times of
survivors 1, 22 and 28 and the frames of survivors 5 and 28 do; survivors 1 and
22 reached the same frames and survivor 5 the same time) because the limit
counts CPU time, whose pace varies from run to run. Survivor 7 changes logic
beyond any RAM pin and is a true survivor, argued in ``tb/README.rst``.
Survivor 5, the test enable of capture bank 7's SRAM clock gate stuck at 1,
would be set aside if its analysis finished.

The row stays open, with ``make gate-test-pin`` standing in for survivor 5 (run
13), and release 1.1 stays **SIGNOFF OPEN**.
