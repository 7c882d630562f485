Run 89: ``make signoff`` from a clean checkout, release 1.2
===========================================================

Commit ``aa286d9``, which holds the repaired RTL and bench, the flow change
of ``make signoff`` and the record of run 88 (``runs/signoff.csv``), was
cloned into a fresh folder with an empty ``build/`` (the folder that
``build`` links to was new), and ``make signoff THREADS=8`` ran once, from
synthesis to the own checks, with no other command in that folder before
it. It took 1 h 23 min (20:13 to 21:36 on the 15-core machine):
synthesis 1 min, floorplan to placement 8 min, clock tree
3 min, routing 47 min, final stage and GDS 4 min, ``signoff run`` 13 min and
the own checks 7 min.

Stage by stage, the flow's own figures equal run 88's: 74,485 synthesized
cells, 5,868 hold buffers in the tree stage, 147 nets buffered for slew and
3,250 hold buffers at global route, -11.1 ps at SS in the route stage's own
report, 0 detailed-route violations, and setup and hold met at SS and FF in
the final stage.

Result::

    SIGNOFF OPEN foe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_throughput_pct=100 bench_latency_cycles=57 synth_cells=74485 die_area_um2=37092 core_area_um2=36674 cell_area_um2=11476 wire_length_um=5.2804e+05 power_mw=53.964 period_ns=0.9412 setup_slack_ns=0.01741 hold_slack_ns=0.005306 timed_endpoints=37060 exceptions=16 excepted_endpoints=436 max_delays_ns=13.441
    scan_shift: 10 chains, 8434 flops, 1207 shift cycles: PASS
    reset_x: PASS
    metrics: all PASS
    pilot_latency: 53 cycles, limit 64: PASS
    ir_drop: VDD PASS, 70 sources, worst drop 15.93 mV (2.53%, at most 3.0%) at hold18371 at (87.0750, 95.3100)
    ir_drop: VSS PASS, 70 sources, worst drop 15.13 mV (2.40%, at most 3.0%) at clkbuf_4_3__f_u_acq.avg_bank_0.clk at (87.1560, 95.5800)
    gate_test_pin: PASS

``make signoff`` exited with 0, and its scan shift ran on
``build/foe/final.v``. The ``record`` check passed, 17 of 17, against
``runs/signoff.csv`` of run 88, and every recorded figure equals run 88's.
The other figures of the targets table also equal run 88's: clock-pin slew
58.766 ps at TT, port skew 27.4 ps, 88,249 placed instances, 0 router
violations, ``ir`` 2.41% on VDD. The mutant check left the same five
survivors as run 88 (1, 5, 7, 22 and 28), and survivor 5's set-aside
analysis (``mutants/proofs/spread5.log``) stopped undecided at frame 227
after 13.8 s of CPU. The only open item is that ``tool:`` row, so the
commit is **SIGNOFF OPEN**, not SIGNOFF PASS.

Run 88's build folder was not kept, so the databases were not compared byte
for byte with run 88's. ``flow/picture.py`` on run 89's ``final.def`` gave
files byte for byte equal to ``runs/89_floorplan.png`` and
``runs/89_final.png``, which were drawn from run 88's ``final.def``.

``signoff run signoff/foe.toml --release --out build/signoff/rel`` then ran
on this database (21:37 to 21:50)::

    FAIL  mutants      1 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL foe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open row, so the ``tool:`` row of the mutant check
fails it. Survivor 5's analysis stopped at frame 242 after 14.0 s.

Views
-----

``make views`` was first started at ``THREADS=4``. The thread count is part
of each stage's stamp, so it rebuilt the floorplan stage and was stopped
while the grid stage ran, before that stage wrote its database. ``make views
THREADS=8`` then rebuilt the floorplan and grid stages; the grid database
came out with the content that the scan stage's stamp holds, so no later
stage ran again. ``7_route.odb`` and the final database, DEF, netlist, GDS,
SPEF and SDC were compared by SHA-256 before and after, and are unchanged.
``make view-check`` passed at SS, TT and FF, and its SS table equals the one
in ``doc/integration.rst``; the models differ from the block by 2.8 ps at SS,
2.5 ps at TT and 2.2 ps at FF at most.

``scripts/power_split.py`` on this run's power and activity files gives
53.96 mW in the sign-off count (19.55 mW in the SRAMs) and 56.62 mW with the
specification's SRAM powers, and 85.7 mA a rail through the edges (32.1 mA
north, 53.6 mA south).
