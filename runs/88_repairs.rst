Run 88: the RESET and re-seed repairs, laid out again from synthesis
====================================================================

Release 1.1 had two faults in the RTL and one in the flow. The parser left a
header alone when it sat in the input holding register while the
synchronized ``rst_dsp_n`` was high, so a request taken in the window after
the fall, or one waiting behind a reply under back-pressure, was started
after the reset and took the next word as its payload. The re-seed after an
acquisition carried ``F`` whenever ``dout_lock`` had been high, but the loop
measures the phase once per 64 samples and cannot tell frequencies 32 bins
apart, so after a pilot step of 17 to 23 bins it locked on an alias and
every re-acquisition kept it there. ``make signoff`` shifted the scan chains
of the placed database, not of the final netlist.

Fixes
-----

============================  ==============================================================
File                          Change
============================  ==============================================================
``rtl/cfg_top.v``             a word held while the synchronized ``rst_dsp_n`` is high is
                              marked stale; after the reset a stale header gets one RESET
                              reply and a stale payload word is discarded
``rtl/pil_filter.v``          the carried ``C = wrap24(F - (bin_new - bin_old) * 2^13)`` is
                              kept only for ``-2^13 <= C < 2^13``, else ``F' = 0``; one more
                              register among the terms held between estimates
``model/foe_model.py``        the same re-seed rule
``Makefile``                  ``make signoff`` runs the scan shift on ``build/foe/final.v``
============================  ==============================================================

Tests
-----

``reset_dsp`` now lets ``rst_dsp_n`` meet requests at the parser's input and
checks the exact reply words, and ``reacq`` adds the cases ``alias_step``
(-52.09 to -30.09 bins) and ``alias_absent`` (absent for 30,000 sets, back
19 bins lower) after ``clk_dsp`` resets (``tb/README.rst``). With the bench
and cases of ``56f7d20``, ``signoff run --only lock,design,bench`` on the RTL
of ``c64ec42`` gave bench FAIL, 14 of 16::

    MISMATCH at 30665.613 ns: rst_dsp_n meets a read of DELAY at clk_cfg edge 2 after its fall: reply a0000005, expected a3000005
    MISMATCH at 40883.113 ns: write held behind the reply is answered 90000005, expected 93000005
    MISMATCH at 40905.613 ns: read of address 00000005 gives 00000014, expected 00000032
    BENCH FAIL: 13 mismatches in run reset_dsp, first: reply a0000005: status 0 not expected for opcode 2 address 00000005
    MISMATCH at 126083.874 ns: set 63048: frequency error 262135 (dout_freq f83d28, tone fc3d1f), limit 1024
    BENCH FAIL: 11250 mismatches in run reacq, first: set 63048: phase error 917107 ...

and on the repaired RTL bench PASS, 16 of 16::

    rst_dsp_n meets a read of DELAY at clk_cfg edge 2 after its fall: replies a3000005
    rst_dsp_n meets a write held behind a waiting reply: replies 92001234 93000005
    phase checked on 3649 sets, mean error -1558, worst 5074 (limit 12288), worst frequency error 20
    phase checked on 3706 sets, mean error 1466, worst 5536 (limit 12288), worst frequency error 17
    BENCH PASS

The step of ``alias_step`` is 22 bins, because at 20 bins the old RTL locks
on the alias only for some places of the step against the estimate grid (46
of the model's 160 runs pass). ``alias_absent`` fails the old RTL only for
some return places, 29 of 80 model runs and 7 of 8 bench seeds; its
``step_after`` was chosen so that the default seed fails, and a change to the
bench's timing earlier in the run can move it. The alias cases have no
noise, because the generator's noise of -4 to 3 LSB keeps the alias lock from
holding. Coverage stays at 100% of lines and 99.67% of branches, with the same
uncovered branch.

Layout
------

The flow files are unchanged, and ``make gds THREADS=8`` ran from synthesis
in the working checkout on the repaired RTL (the content of ``a3c2367``),
in 111 min. Stage by stage, against run 15:

==========================================  ============  ============
Stage figure                                Run 15        Run 88
==========================================  ============  ============
Synthesized cells                           74,786        74,485
Tree: setup WNS at SS after repair          +10.6 ps      +11.4 ps
Tree: hold buffers                          6,017         5,868
Route: slew repairs at global route         144 nets      147 nets
Route: hold buffers                         4,283         3,250
Route: setup WNS at SS, own report          -1.3 ps       -11.1 ps
Detailed route violations at the end        0             0
Final stage: setup and hold, SS and FF      met           met
==========================================  ============  ============

The route stage's own report, on global-route wires after its hold repair,
gives -11.1 ps at SS, where the final stage and sign-off give +17.4 ps, as
in run 15 (-1.3 and +18.7 ps).

``signoff run signoff/foe.toml --record -v`` on this database (25 min)::

    SIGNOFF OPEN foe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    pass setup/func/SS: 0.01741 ns (at least 0), u_acq.u_butterfly.x_weight[6]$_DFFE_PP_/QN to u_acq.u_cmul_x.rs_low[22]$_DFF_P_/D
    pass hold/func/FF: 0.005306 ns (at least 0), u_acq.cap_bank_5.wdata[11]$_DFFE_PP_/QN to u_acq.cap_bank_4.wdata[16]$_SDFFE_PP0P_/SI
    pass slew/func/TT: 58.766 ps (at most 60), dly_data[30]$_DFF_P_/CLK; 0 of 8434 pins over
    pass drop/VDD: 2.4065 % (at most 3), 15.2 mV at clkbuf_leaf_324_clk_dsp_regs (81.054, 90.99)
    pass drop/VSS: 2.3144 % (at most 3), 14.6 mV at clkbuf_5_22_0_clk_dsp_regs (56.106, 96.66)

It wrote ``runs/signoff.csv``, committed in ``dff3abd``. The mutant check
left the same five survivors as at release 1.1, at the same places (1, 5, 7,
22 and 28); the rest of the draw was not compared with release 1.1's. Survivor 5's
set-aside analysis stopped undecided at frame 183 after 13.4 s of CPU. The
SHA-256 of ``mutants/mutants.csv`` without its ``run`` column is
``4b952bc2...4d9928``.

============================================  ===========  ===========
Figure                                        Run 15       Run 88
============================================  ===========  ===========
Setup at SS                                   +18.7 ps     +17.4 ps
Hold, worst corner (FF)                       +5.7 ps      +5.3 ps
Clock-pin slew at TT (limit 60 ps)            42.2 ps      58.8 ps
Port skew at SS (limit 47.1 ps)               23.8 ps      27.4 ps
Worst data slew at SS / FF (limit 320 ps)     281.9/227.1  283.6/238.7 ps
Worst output capacitance (limit 23.04 fF)     15.2 fF      12.9 fF
Sign-off power (Liberty SRAMs)                53.80 mW     53.96 mW
Sign-off ``ir``, VDD / VSS                    2.40/2.31%   2.41/2.31%
Placed instances                              88,598       88,249
Cell area                                     11,500.5     11,476.3 um2
Wire length                                   527,085 um   528,044 um
============================================  ===========  ===========

The clock-pin slew at TT rose from 42.2 to 58.8 ps, 1.2 ps under the limit,
at the clock pin of ``dly_data[30]``, a delay-line input register. It passes,
and the flow and its tree settings did not change, so the new placement of
that leaf is the cause; it was not investigated further.

Scan shift on the final netlist
-------------------------------

``make scan-shift SCAN_DB=build/foe/final.v``, as ``make signoff`` now runs
it::

    chain 9 clk_cfg length 274 of 274 non-inverting PASS
    scan_shift: 10 chains, 8434 flops, 1207 shift cycles: PASS

The same netlist with flops 100 and 400 of chain 3 swapped by
``tests/unit/scan/swap_flops.py`` failed, as it must::

    chain 3 clk_dsp length 906 of 906 non-inverting FAIL (2 flops hold another position's bit, first at 100, 400)
    scan_shift: 10 chains, 8434 flops, 1207 shift cycles: FAIL

``make views`` and ``make view-check`` passed on this database at SS, TT and
FF (``doc/view_check.rst``).
