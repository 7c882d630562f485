Run 14: release 1.1
===================

Run 14 is the release run of release 1.1. Commit ``20147e8`` was cloned into a
fresh folder with an empty ``build/`` and built with ``THREADS=8`` (the
reduced technology, synthesis, floorplan, grid, scan, placement and tree).
Its route stage was then taken twice, each time after a fault that the run
itself showed, and the flow files reached their final content at
``d77f69b``:

- ``f88066b``: the route stage picks the port budgets' reference register
  again on the global-route wires and gives input ports 20 ps more for its
  hold repair (run 13 missed hold at two input ports at sign-off).
- ``d77f69b``: the same repair takes 15 ps more at the SRAM inputs. The first
  route of this run came out at -2.2 ps at ``u_acq.cap_bank_3.u_mem/ce_in``
  at FF on the extracted wires, 15 ps below the tree's estimate.

Each change touches only ``flow/route.tcl``, so make redid the route stage
and everything after it, from the unchanged tree. The release commit
``8f35920`` adds the sign-off record of this database (``runs/signoff.csv``,
from ``signoff run --record``) and the pending list to ``d77f69b``, and
changes no flow file. The clone was moved to it and ``make signoff
THREADS=8`` ran the sign-off command and the own checks on the database,
with every stage up to date.

One slip is on record. A ``make views THREADS=4`` in the clone took the
thread count for a change of settings and rebuilt the floorplan, grid and
scan stages before it was stopped. The three databases came out byte for
byte as before (and as run 13's), so their stamps were written again at
8 threads, and nothing after them was touched.

Results
-------

``make signoff`` at ``8f35920``::

    SIGNOFF OPEN foe (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=74786 die_area_um2=37092 core_area_um2=36674 cell_area_um2=11461 wire_length_um=5.2058e+05 power_mw=53.679 period_ns=0.9412 setup_slack_ns=0.025281 hold_slack_ns=0.008723
      ir drop/VDD: 2.3983 % (at most 3), 15.1 mV at clkbuf_leaf_68_clk_dsp_regs (56.052, 100.17)
      ir drop/VSS: 2.3062 % (at most 3), 14.5 mV at place6711 (55.593, 99.9)
      clocks slew/func/TT: 33.792 ps (at most 60), u_acq.u_average.bank_q[162]$_DFF_P_/CLK
      electrical slew/func/FF: 12 pins over; worst _114811_/A2 0.3274 ns (at most 0.32)
    scan_shift: 10 chains, 8414 flops, 1205 shift cycles: PASS
    reset_x: PASS
    metrics: all PASS
    pilot_latency: 53 cycles, limit 64: PASS
    ir_drop: VDD PASS, 70 sources, worst drop 15.57 mV (2.47%, at most 3.0%) at FILLER_378_1650 at (89.6940, 102.8700)
    ir_drop: VSS PASS, 70 sources, worst drop 14.66 mV (2.33%, at most 3.0%) at place7412 at (90.8280, 103.1400)
    gate_test_pin: PASS

The record check compared the run with ``runs/signoff.csv`` and passed. The
``ir`` check, release 1.0's open item, passes in its own count.

============================================  ===========  ===========  ===========
Figure                                        Run 12       Run 13       Run 14
============================================  ===========  ===========  ===========
Sign-off power (Liberty SRAMs)                88.70 mW     53.05 mW     53.68 mW
Power, specification's SRAM powers            54.99 mW     55.69 mW     56.32 mW
SRAM clock pins                               53.11 mW     16.73 mW     16.73 mW
Sign-off ``ir``, VDD / VSS                    3.70/3.66%   2.38/2.29%   2.40/2.31%
``make ir-drop``, VDD / VSS                   2.56/2.45%   2.46/2.32%   2.47/2.33%
Setup at SS                                   +21.3 ps     +24.6 ps     +25.3 ps
Hold, worst corner                            +2.4 ps      -7.6 ps      +8.7 ps
Clock-pin slew at TT (limit 60 ps)            59.5 ps      33.7 ps      33.8 ps
Port skew at SS (limit 47.1 ps)               27.4 ps      30.6 ps      29.6 ps
Worst data slew at FF (limit 320 ps)          282.2 ps     below 320    327.4 ps
Instances                                     84,255       86,084       88,019
Cell area                                     11,105 um2   11,320 um2   11,461 um2
Router violations, judged DRC                 0, 0         0, 0         0, 0
Mutants, all modules                          26 of 30     25 of 30     25 of 30
============================================  ===========  ===========  ===========

Supply current per rail at SS is 85.2 mA in the sign-off count, 31.9 mA
through the north edge and 53.3 mA through the south edge
(``scripts/power_split.py``). The route stage's hold repair inserted 4,030
buffers against run 13's 2,349, which is the price of the two margins.

What stays open
---------------

Two rows of ``signoff/pending`` have failing items under them:

- ``mutants``, a ``tool:`` row: 25 of 30 against 26. The new survivor is the
  test enable of an SRAM's clock gate held high, which only clocks an idle
  macro. ``make gate-test-pin`` proves that for both wrappers and stands in.
- ``electrical``, slew at FF: the net of ``place5671``, a BUFx10 with 68
  AOI21 loads, reaches 327.4 ps at 12 pins against 320 ps on the extracted
  wires. The route stage repairs slew on its estimate with a 15% margin,
  which this net exceeded. Swapping its two drivers to SLVT on the routed
  database, which needs no new routing, was tried and left 324.5 ps, so it
  was not kept. The fix is a fanout bound or a larger margin in that repair,
  and it needs a new route.

Views
-----

``make views`` and ``make view-check`` ran on this database::

    view_check: foe_func.sdc alone on foe.v, 18490 setup and 18484 hold endpoints constrained, 0 unmatched, PASS
    view_check: foe_shift.sdc alone on foe.v, 10901 setup and 10895 hold endpoints constrained, 0 unmatched, PASS
    view_check: foe_SS.lib against the block at SS, 0 problems, PASS
    view_check: foe_TT.lib against the block at TT, 0 problems, PASS
    view_check: foe_FF.lib against the block at FF, 0 problems, PASS
    view-check: PASS

The models' port arcs differ from the block by 2.9 ps at most. The tables are
in ``doc/view_check.rst`` and, for SS, in ``doc/integration.rst``.

Release check
-------------

``signoff run signoff/foe.toml --release`` allows no open row, so both open
rows fail it::

    FAIL  mutants      1 of 2 items passed, 318 s
    FAIL  electrical   11 of 13 items passed, 728 s
    SIGNOFF FAIL foe (not signed off): 27 passed; failed: mutants, electrical

Release 1.1 is therefore not signed off. Every other check passed.

Pictures
--------

``runs/14_floorplan.png`` (``make floorplan_picture``) and
``runs/14_final.png`` (``make final_picture``) come from the final DEF of
this run.
