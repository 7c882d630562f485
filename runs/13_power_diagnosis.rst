Run 13a: where the sign-off power goes
======================================

Release 1.0 (run 12) is open on one check. The sign-off ``ir`` check takes
each SRAM's power from its Liberty view, counts 88.7 mW and gives 3.70% on
VDD and 3.66% on VSS, both at ``u_dp.dly_bank_1.u_mem`` (62.2, 56.5 um),
against a limit of 3%. This record splits that power and judges the fixes on
the run 12 database before any of them is built. Every figure rests on the
typical-only SRAM views and is an estimate.

Power
-----

``scripts/power_split.py`` reads the sign-off run's ``power/instances.tsv``
and ``activity/activity.tcl``. An SRAM's clock-pin power is its clock pins'
transition rate times the Liberty energy of 1.345 pJ per edge. A register's
internal power counts as clock-pin power, since its data toggles rarely.

==========================  ======
Kind (sign-off count)       mW
==========================  ======
SRAM clock pins             53.11
logic                       15.57
register clock pins         10.14
clock tree and gates        4.81
leakage                     3.42
register data               1.43
other SRAM pins             0.23
total                       88.70
==========================  ======

============  ======  =========  ===========  =============  =========  ==========
SRAM group    Macros  Liberty    Clock pins   Specification  Clocked    Accessed
============  ======  =========  ===========  =============  =========  ==========
capture       8       19.62 mW   18.53 mW     12.00 mW       81.0%      17.9%
twiddle       2       4.90 mW    4.63 mW      1.80 mW        81.0%      16.8%
average       8       19.56 mW   18.53 mW     7.20 mW        81.0%      1.1%
delay line    2       11.83 mW   11.42 mW     1.20 mW        99.9%      100.0%
============  ======  =========  ===========  =============  =========  ==========

Clocked is the share of ``clk_dsp`` cycles with a rising edge at the macro,
accessed the share with its enable high (mean over the group). The 18
acquisition macros sit on the acquisition gate, which is open for 81% of the
workload, and are touched in 1% to 18% of the cycles. The averager reads and
writes each bin once per frame, so its banks idle 99% of the time.

The 1,008 registers that update once in 16 cycles (CIC combs and output,
CORDIC steps, the loop filter's estimate registers) draw 1.06 mW at their
clock pins, 10.4% of the register clock-pin power and 1.2% of the workload.

Drop
----

``scripts/ir_drop.tcl`` with ``IR_SRAM_POWER=table`` keeps the table's SRAM
powers and gives the sign-off check's figures on the run 12 database (3.70%
and 3.66% at the same instance), so trials below compare like with like.
``power_split.py --gated-estimate`` writes the table that per-SRAM gates would
give, with each acquisition macro's internal power scaled from its clocked to
its accessed cycles (44.08 mW become 7.67 mW, total 52.29 mW).

================================================  =========  =========  ===================
Trial on the run 12 database, gated estimate      VDD        VSS        Worst point
================================================  =========  =========  ===================
run 12 as built, Liberty power                    3.70%      3.66%      ``dly_bank_1``
per-SRAM gates                                    3.12%      3.16%      ``dly_bank_1``
gates, M5 at 1.536 um pitch (74% of M5 tracks)    2.68%      2.64%      ``dly_bank_1``
gates, M6 at 5.44 um pitch (18.3% of M6 tracks)   2.81%      2.89%      ``dly_bank_1``
gates, D0 and D1 swapped with A2 and A3           2.44%      2.33%      clock root buffers
gates, swap and M6 at 5.44 um                     2.26%      2.20%      clock root buffers
gates, swap and M5 at 1.536 um                    2.10%      1.96%      clock root buffers
================================================  =========  =========  ===================

Gating alone leaves 3.1% because the worst point is local. The two register
files draw 5.9 mW each in the Liberty count, read and written every cycle,
and stand at y = 43 to 71 um in the west half, where most of the sample-band
logic also sits. In 10 um tiles the drop there reaches 20 mV while the band
mean at that height is 11 mV. Moving D0 and D1 down into row S, against the
fed south edge, and A2 and A3 (0.2 mW each once gated) up into their place
takes the worst point back to the middle of the die.

Fix
---

For 2.7% or less on both rails, with room for later changes, the fix must
remove about 5 mV at the register files. We build the per-SRAM gates and the
swap, and keep the grid: the swap alone leaves 2.4% and 2.3%, and a denser M5
would take signal tracks in the busiest band. The decimated-rate registers
are not gated. At about 2% of the gated workload they would move the drop by
a few tenths of a millivolt, against new gates in the tracker's tree.

Commands, from the repository root with the run 12 sign-off folder in
``S`` and its database in ``build/foe``::

    python3 scripts/power_split.py --power $S/power/instances.tsv \
        --activity $S/activity/activity.tcl --gated-estimate gated.tsv
    IR_SRAM_POWER=table IR_DB=build/foe/final.odb IR_POWER=gated.tsv IR_NET=VDD IR_OUT=out \
        [IR_GRID="0.408 2.208 0.288 10.88 0.544 4.864"] \
        [IR_PLACE="u_dp.dly_bank_0.u_mem 33.46 0.576 MY; u_dp.dly_bank_1.u_mem 58.02 0.576 R0; \
                   u_acq.avg_bank_2.u_mem 33.46 28.608 MY; u_acq.avg_bank_3.u_mem 58.02 28.608 R0"] \
        openroad -no_init -exit -threads 2 scripts/ir_drop.tcl

``IR_PLACE`` needs ``IR_GRID``, since the grid is built again around the
moved macros. The trials keep run 12's placement and routing, so the logic's
power and position are those of run 12.
