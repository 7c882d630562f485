Run 17: the ``mutants`` check tried again at the release sources
================================================================

The only open item of release 1.1 is the ``tool:`` row of the mutant check
(``signoff/pending``). The check was run once more, unchanged, on the
sources of ``a9b4261``, whose RTL, bench, test cases and configuration are
those of the release commit ``c64ec42``, with signoff 1.6d::

    signoff run signoff/foe.toml --only mutants -v --out build/signoff/mut17

It took 3 minutes of wall time (996 s of CPU). Result::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    SIGNOFF PARTIAL foe (not signed off): 0 passed; open: mutants

The draw and the verdicts are those of runs 15 and 16: survivors 1, 5, 7, 22
and 28. Survivor 5 (``rtl/clock_gate.v:9``, the test enable of capture bank
7's SRAM clock gate stuck at 1) is the one that the check would set aside if
its own analysis finished. That analysis is an ABC ``pdr`` run started by the
check under ``prlimit --cpu=15`` (``mutants/proofs/spread5.log.cmd``); its
log ends at frame 145 after 13.3 s, undecided, where run 15's ended at frame
163. The same happens for survivors 1, 22 and 28, whose analyses also stop
at that limit; survivor 7's analysis ends in frame 3 with a counterexample,
since its change reaches logic beyond any RAM pin, so it is not one to set
aside. Nothing that the project may change reaches this limit: the
bench and the test cases are fixed for the release, the draw and the design
are not changed to remove a mutant, and the configuration's ``patience``
does not scale it (run 15 tried 40).

The row stays open, with ``make gate-test-pin`` standing in for survivor 5
(run 13), and release 1.1 stays **SIGNOFF OPEN**.
