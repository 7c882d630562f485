Run 15: fanout bound, release 1.1
=================================

Run 14 left one failing item besides the ``tool:`` row of the mutant check:
the net of placement buffer ``place5671`` (a BUFx10 with 68 AOI21 loads and
83 fF) reached 327.4 ps of slew at FF on the extracted wires, against 320 ps.
Every repair had met the limit on its own wire estimate. Run 14's final
database had 177 placement buffers with 41 to 110 loads, so the fix bounds
the loads of every net instead of widening one margin.

Flow changes
------------

Each was made after a stage of this run showed the fault that it fixes, and
the run was restarted from the stage that changed.

- Placement (``flow/place.tcl``): nets are held to 40 loads
  (``set_max_fanout 40``) in the placement repair, which then inserted 598
  buffers on 181 nets.
- The fanout repair does not check the slew of the nets that it makes in the
  same pass. Its first placement left 141 pins at 330 to 400 ps on four such
  nets, on placement wires. A second ``repair_design`` pass repairs them (10
  buffers on five nets, then 0 slew violations).
- The tree step moves the acquisition unit's clock gate from (47.3, 166.6) to
  (86.3, 107.2) um, 60 um from the scan-enable buffer that placement gave its
  test pin, and that net reached 400 ps. The tree stage now repairs the nets
  again, ``scan_en`` freed and the fanout bound set, in two passes.
- The tree stage's setup repair removed 14 of the placement stage's fanout
  buffers on critical paths, and the new repair then put them back as BUFx2,
  which left -96 ps at SS. Setup repair in the tree and route stages now keeps
  buffers (``-skip_buffer_removal``) and sizes them instead; run 14 had
  removed none at the tree and one at the route stage.
- The route stage sets the bound again, frees ``scan_en`` for its
  ``repair_design`` as the earlier stages do, and runs it twice.

The commits are ``898de14``, ``e2ce40d``, ``49839dc`` and ``e615bf9``.

The run
-------

Commit ``e615bf9`` was cloned into a fresh folder with an empty ``build/``
and built to GDS at ``THREADS=8``: synthesis, floorplan, grid and scan were
done once; placement twice and the tree stage three times, each time after
one of the faults above; the route and final stages once, on the last tree.
``signoff run signoff/foe.toml --record`` then ran on that database and wrote
``runs/signoff.csv``, and ``make own-checks`` ran beside it. The release
commit ``c64ec42`` adds that record and the pending list without the two
``electrical`` rows, and changes no flow file.

Stage by stage, against run 14:

==========================================  ============  ============
Stage figure                                Run 14        Run 15
==========================================  ============  ============
Placement repair, buffers                   3,197         3,805
Tree: setup WNS at SS after repair          +14.8 ps      +10.6 ps
Tree: hold buffers                          5,909         6,017
Tree: slew violations at the end            0             0
Route: slew repairs at global route         3 nets        144 nets
Route: hold buffers                         4,030         4,283
Route: setup WNS at SS, extracted           0             -1.3 ps
Final stage: setup and hold, SS and FF      met           met
==========================================  ============  ============

The route stage's own report gives -1.3 ps at SS on one path, where the
final stage and sign-off, with the filled database, give met and +18.7 ps.
The BUFx2 fanout buffers that placement inserted drive up to 40 loads at
about 200 ps of slew on placement wires, so the route stage's repair, with
its 15% margin, buffered 144 nets where run 14 buffered three.

Results
-------

``signoff run signoff/foe.toml --record`` on the database::

    SIGNOFF FAIL foe (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/FF: nothing fails under the pending row foe:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row foe:electrical:slew/shift/FF: remove the row
    figures: bench_throughput_pct=100 bench_latency_cycles=57 synth_cells=74786 die_area_um2=37092 core_area_um2=36674 cell_area_um2=11500 wire_length_um=5.2708e+05 power_mw=53.801 period_ns=0.9412 setup_slack_ns=0.018748 hold_slack_ns=0.00572 timed_endpoints=36980 exceptions=16 excepted_endpoints=436 max_delays_ns=13.441

The only failures are the two pending rows that no longer have a failing
item under them, which the release commit removes. Every slew and
capacitance item passes at SS, TT and FF in both modes.

============================================  ===========  ===========
Figure                                        Run 14       Run 15
============================================  ===========  ===========
Worst data slew at FF (limit 320 ps)          327.4 ps     227.1 ps
Worst data slew at SS                         308.2 ps     281.9 ps
Worst output capacitance (limit 23.04 fF)     11.8 fF      15.2 fF
Sign-off power (Liberty SRAMs)                53.68 mW     53.80 mW
Power, specification's SRAM powers            56.32 mW     56.44 mW
Sign-off ``ir``, VDD / VSS                    2.40/2.31%   2.40/2.31%
``make ir-drop``, VDD / VSS                   2.47/2.33%   2.46/2.33%
Setup at SS                                   +25.3 ps     +18.7 ps
Hold, worst corner (FF)                       +8.7 ps      +5.7 ps
Clock-pin slew at TT (limit 60 ps)            33.8 ps      42.2 ps
Port skew at SS (limit 47.1 ps)               29.6 ps      23.8 ps
Mean clk_dsp arrival, SS / TT / FF            298.5/224.3/184.0 ps  300.6/226.2/185.8 ps
clk_dsp insertion at SS                       259 to 401 ps  261 to 406 ps
Instances                                     88,019       88,598
Cell area                                     11,461 um2   11,500 um2
Wire length                                   520,579 um   527,085 um
Router violations, judged DRC                 0, 0         0, 0
Mutants, all modules                          25 of 30     25 of 30
============================================  ===========  ===========

The worst clock-pin slew at TT moved to the transmit output register
``txb_out_data[22]`` (42.2 ps against 60). The supply current per rail at SS
is 85.4 mA in the sign-off count, 32.0 mA through the north edge and 53.4 mA
through the south edge, and 89.6 mA with the specification's SRAM powers
(``scripts/power_split.py``, with ``scripts/positions.tcl`` for the edges).
The SRAM clock pins draw 16.73 mW, as in run 14.

Own checks
----------

``make own-checks`` ran beside the sign-off command. Its ``ir-drop`` step
reads the sign-off run's ``power/instances.tsv`` from
``build/signoff/foe/``, which that run, written to its own folder, had not
made, so the step failed with "gave no result" for both nets, as it must. It
was run again with ``IR_POWER`` pointing at the record run's table::

    ir_drop: VDD PASS, 70 sources, worst drop 15.53 mV (2.46%, at most 3.0%) at fanout8923 at (89.8830, 102.3300)
    ir_drop: VSS PASS, 70 sources, worst drop 14.70 mV (2.33%, at most 3.0%) at clkbuf_0_clk_dsp_regs at (86.3460, 105.8400)

The other own checks passed: scan shift through all ten chains (8,414 flops),
the four-state reset check, metrics (SLVT 0.1%, 90 of 88,598 cells;
utilization 58.0% after routing; M6 and M7 straps 9.0% and 28.6%), the
removed layers, pilot latency (53 cycles) and the SRAM gate test-pin proof.

The mutant check, again
-----------------------

The mutant check was run again (``--only mutants``) from a scratch copy of
the configuration with ``patience = 40`` in place of 10. The set-aside
analysis of survivor 5 ran under the same limit of 15 s of CPU
(``prlimit --cpu=15`` in ``mutants/proofs/spread5.log.cmd``) and stopped
undecided as before, so ``patience`` does not reach it, and the count stayed
25 of 30. The ``tool:`` row stays, with ``make gate-test-pin`` standing in.

Views
-----

``make views`` and ``make view-check`` ran on this database, in the clone
moved to the release commit, which changes no flow file::

    view_check: foe_func.sdc alone on foe.v, 18490 setup and 18484 hold endpoints constrained, 0 unmatched, PASS
    view_check: foe_shift.sdc alone on foe.v, 10901 setup and 10895 hold endpoints constrained, 0 unmatched, PASS
    view_check: foe_SS.lib against the block at SS, 0 problems, PASS
    view_check: foe_TT.lib against the block at TT, 0 problems, PASS
    view_check: foe_FF.lib against the block at FF, 0 problems, PASS
    view-check: PASS

The models' clock-to-output arcs differ from the block by 3.1 ps at most at
SS and FF and 2.8 ps at TT. The tables are in ``doc/view_check.rst`` and, for
SS, in ``doc/integration.rst``.

Release check
-------------

``signoff run signoff/foe.toml --release`` on this database at the release
commit::

    PASS  record       17 of 17 items passed
    SIGNOFF FAIL foe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open row, so the ``tool:`` row of the mutant check
fails it. Every other check passed, ``electrical`` among them.

Pictures
--------

``runs/15_floorplan.png`` (``make floorplan_picture``) and
``runs/15_final.png`` (``make final_picture``) come from the final DEF of
this run.
