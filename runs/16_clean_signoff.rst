Run 16: ``make signoff`` from a clean checkout at the release commit
=====================================================================

Release commit ``c64ec42`` was cloned into a fresh folder with an empty
``build/`` (the folder that ``build`` links to was empty), and ``make signoff
THREADS=8`` ran once, from synthesis to the own checks, with no other
command in that folder before it. It took two hours (20:46 to 22:49 on the
15-core machine, beside other runs).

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
``runs/signoff.csv`` of run 15, and every figure equals run 15's. The routed
and final databases, the final DEF and the final netlist are byte for byte
those of run 15 (``7_route.odb``, ``final.odb``, ``final.def``,
``final.v``). The two GDS files have the same length, and all 834 bytes
that differ lie in the date fields of the library and structure header
records; the ``drc`` and ``lvs`` checks passed on this one. The only open
item is the ``tool:`` row of the mutant check, so the release commit is
**SIGNOFF OPEN**, not SIGNOFF PASS.

``signoff run signoff/foe.toml --release`` then ran on this database::

    FAIL  mutants      1 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL foe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open row, so the ``tool:`` row of the mutant check
fails it, as on run 15's database.
