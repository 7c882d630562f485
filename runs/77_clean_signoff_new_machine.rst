Run 77: ``make signoff`` from a clean checkout at the release commit, on a new machine
=======================================================================================

The machine that ran runs 15 to 75 was replaced, with its build cache. To
show that the committed files still rebuild the release, release commit
``c64ec42`` was cloned into a fresh folder whose ``build`` link pointed at an
empty folder, and ``make signoff THREADS=8`` ran once, from synthesis to the
own checks, with no other command in that folder before it. The machine runs
Debian 13 with OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d. It took 116 min
(20:09 to 22:05 on the 15-core machine; a CI run in another clone shared the
first 18 minutes).

Result::

    SIGNOFF OPEN foe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_throughput_pct=100 bench_latency_cycles=57 synth_cells=74786 die_area_um2=37092 core_area_um2=36674 cell_area_um2=11500 wire_length_um=5.2708e+05 power_mw=53.801 period_ns=0.9412 setup_slack_ns=0.018748 hold_slack_ns=0.00572 timed_endpoints=36980 exceptions=16 excepted_endpoints=436 max_delays_ns=13.441
    scan_shift: 10 chains, 8414 flops, 1205 shift cycles: PASS
    reset_x: PASS
    metrics: all PASS
    pilot_latency: 53 cycles, limit 64: PASS
    ir_drop: VDD PASS, 70 sources, worst drop 15.53 mV (2.46%, at most 3.0%) at fanout8923 at (89.8830, 102.3300)
    ir_drop: VSS PASS, 70 sources, worst drop 14.70 mV (2.33%, at most 3.0%) at clkbuf_0_clk_dsp_regs at (86.3460, 105.8400)
    gate_test_pin: PASS

``make signoff`` exited with 0. The ``record`` check passed against
``runs/signoff.csv`` of run 15, and every figure above equals those of runs
15 and 16. The databases could not be compared byte for byte with run 15's,
which were not kept on this machine. The mutant check drew the same 30
mutants as run 76 (the SHA-256 of ``mutants/mutants.csv`` without its ``run``
column is the one given in ``76_mutants_retry.rst``), with the same five
survivors; survivor 5's set-aside analysis stopped undecided at frame 179
after 14.2 s of CPU under ``prlimit --cpu=15``.

``signoff run signoff/foe.toml --release --out build/signoff/rel`` then ran
on this database in 17 min::

    FAIL  mutants      1 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL foe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

As in run 16, the release bars allow no open row, so the ``tool:`` row of the
mutant check fails it. The release commit stays **SIGNOFF OPEN**.
