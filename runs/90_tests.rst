Run 90: ``make signoff`` from a clean checkout, with the added tests
====================================================================

Commit ``5b673f2`` adds a reset segment to the bench's ``offsets`` run and
``make bench FFT_MULTS=2`` to ``make ci`` (``tb/README.rst``); it changes no
RTL, constraint or flow file against release 1.2 (``aa286d9``). It was cloned
into a fresh folder with an empty ``build/`` (the folder that ``build``
links to was new), and ``make signoff THREADS=8`` ran once, pinned to eight
of the 15 cores, from 05:21 to 07:50 (2 h 29 min). For its first 27 minutes
``.ci/run`` ran beside it on the other seven cores, and ``signoff run`` took
31 min, against 13 min in run 89.

Result::

    SIGNOFF OPEN foe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_throughput_pct=100 bench_latency_cycles=57 synth_cells=74485 die_area_um2=37092 core_area_um2=36674 cell_area_um2=11476 wire_length_um=5.2804e+05 power_mw=53.964 period_ns=0.9412 setup_slack_ns=0.01741 hold_slack_ns=0.005306 timed_endpoints=37060 exceptions=16 excepted_endpoints=436 max_delays_ns=13.441
    PASS  gatesim      24 of 24 items passed
    PASS  record       17 of 17 items passed
    scan_shift: 10 chains, 8434 flops, 1207 shift cycles: PASS
    reset_x: PASS
    metrics: all PASS
    pilot_latency: 53 cycles, limit 64: PASS
    ir_drop: VDD PASS, 70 sources, worst drop 15.93 mV (2.53%, at most 3.0%) at hold18371 at (87.0750, 95.3100)
    ir_drop: VSS PASS, 70 sources, worst drop 15.13 mV (2.40%, at most 3.0%) at clkbuf_4_3__f_u_acq.avg_bank_0.clk at (87.1560, 95.5800)
    gate_test_pin: PASS

``make signoff`` exited with 0. The ``record`` check passed against
``runs/signoff.csv`` of run 88, and the figures line equals run 89's. The
clock-pin slew at TT is 58.766 ps and the port skew 27.4 ps, as in run 89.
``flow/picture.py`` on this run's ``final.def`` gave files byte for byte
equal to ``runs/89_floorplan.png`` and ``runs/89_final.png``. Run 89's build
folder was not kept, so the databases were not compared byte for byte.

The new segment of ``offsets`` ran in the ``gatesim`` check on the
synthesized and the final netlist, from three random starts and from all
ones, and each of the eight runs printed ``4000 sets of track compared with
the model after the reset`` and passed. The mutant check left the same five
survivors as runs 88 and 89 (1, 5, 7, 22 and 28), 25 of 30 against 26, and
survivor 5's set-aside analysis (``mutants/proofs/spread5.log``) stopped
undecided, its last line at frame 217 and 16.37 s. The only open item is that
``tool:`` row, so the commit is **SIGNOFF OPEN**, not SIGNOFF PASS.
``signoff run --release``, ``make views`` and ``make view-check`` were not
run on this database; run 89 ran them on the same layout.

CI
--

``.ci/run`` ran in another fresh clone of ``5b673f2`` with an empty ``HOME``,
pinned to seven cores beside this run: 5 passed, 0 failed, 1,616 s. Its
``bench_fft2`` step built the bench against ``foe.v`` with two multipliers
and passed all twelve runs, and its function step gave the same mutant
result as above.
