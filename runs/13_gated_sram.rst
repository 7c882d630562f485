Run 13: gated SRAM clocks and the delay line in row S
=====================================================

Run 13 builds the fixes that the diagnosis chose (``13_power_diagnosis.rst``)
on the flow of commit ``20147e8``: a clock gate in each acquisition SRAM
wrapper, the delay-line register files moved into row S against the south
edge, and a clock tree with 14-sink leaves. It ran stage by stage in the
working tree at ``THREADS=8`` and ended with ``make signoff``.

The sign-off ``ir`` check now passes in its own count, so the ``tool:`` row
that release 1.0 carried for it has nothing left under it::

    PASS  ir           2 of 2 items passed, 946 s
      drop/VDD: 2.3838 % (at most 3), 15 mV at clkbuf_leaf_68_clk_dsp_regs (56.052, 100.17)
      drop/VSS: 2.2924 % (at most 3), 14.4 mV at place6711 (55.593, 99.9)
    PASS  clocks       16 of 16 items passed, 824 s
      slew/func/TT: 33.682 ps (at most 60), u_acq.u_average.bank_q[162]$_DFF_P_/CLK
    FAIL  slack        30 of 36 items passed, 328 s
      hold/func/SS: -0.007622 ns, scan_in[7] to txb_out_data[87]$_DFF_P_/SI
      hold/func/FF: -0.003602 ns, txb_in_data[252] to u_txb.stage_data[252]$_DFF_P_/D

Power and drop
--------------

``scripts/power_split.py`` on the run's sign-off folder:

===============================  ===========  ===========
Figure                           Run 12       Run 13
===============================  ===========  ===========
Sign-off power (Liberty SRAMs)   88.70 mW     53.05 mW
SRAM clock pins                  53.11 mW     16.73 mW
capture banks (8)                19.62 mW     5.18 mW
twiddle banks (2)                4.90 mW      1.23 mW
average banks (8)                19.56 mW     1.29 mW
delay line (2)                   11.83 mW     11.86 mW
logic                            15.57 mW     15.70 mW
register clock pins              10.14 mW     10.10 mW
clock tree and gates             4.81 mW      5.42 mW
Power, specification's SRAMs     54.99 mW     55.69 mW
Sign-off ``ir``, VDD / VSS       3.70% / 3.66%  2.38% / 2.29%
``make ir-drop``, VDD / VSS      2.56% / 2.45%  2.46% / 2.32%
===============================  ===========  ===========

Each acquisition macro is now clocked in exactly the cycles in which it is
accessed (17.9% for a capture bank, 1.1% for an average bank). The worst
point of both rails has moved from the register file ``dly_bank_1`` to the
clock tree in the middle of the die, and the sign-off count is now below the
specification's count, since the delay line's Liberty power (11.9 mW) stands
beside the fed edge. The diagnosis estimated 2.44% and 2.33% for this
change. The gates add 0.6 mW to the clock tree.

Timing and the tree
-------------------

============================================  ===========  ===========
Figure                                        Run 12       Run 13
============================================  ===========  ===========
Setup at SS                                   +21.3 ps     +24.6 ps
Hold, worst corner                            +2.4 ps      -7.6 ps
Clock-pin slew at TT (limit 60 ps)            59.5 ps      33.7 ps
Port skew at SS (limit 47.1 ps)               27.4 ps      30.6 ps
Hold buffers after the tree                   4,668        5,909
Instances                                     84,255       86,084
============================================  ===========  ===========

The gated macros are clocked one gate delay after their registers, 50 to
85 ps at SS on the tree's estimate, so the hold repair after the tree added
about 1,200 more buffers at the SRAM inputs. The leaves of 14 sinks took the
clock-pin slew from 59.5 to 33.7 ps.

Two input ports missed hold at sign-off, by 7.6 ps at most, while the flow's
own final report, on the same extracted wires, gave every endpoint at least
+7 ps. The port budgets count from the register nearest the mean clock
arrival. The route stage repaired hold against the register picked on the
tree's placement estimate, and sign-off picks it again on the extracted
wires. From commit ``f88066b`` the route stage sources the constraints again
once the global-route wires are estimated, and its hold repair gives input
ports 20 ps more than the SDC. Run 14 is the first with that change.

Other checks
------------

Every other check passed, with the SRAM gates swapped to ICGx8DC in the
final netlist: ``equiv``, ``rtl`` and ``gatesim`` on both netlists, ``drc``,
``lvs`` and ``power``. ``mutants`` gives 25 of 30, and its one new survivor
is the gate test pin (``tb/README.rst``, ``signoff/pending``). ``record``
failed because power and wire length moved away from release 1.0's record,
as they must. Every own check passed, ``make gate-test-pin`` included.
