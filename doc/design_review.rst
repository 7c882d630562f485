Design review
=============

Before design work, the plan was reviewed against the requirements by
reviewers who had no part in it, working concrete cases through it. Rows 1.1
to 1.12 are the findings of that review, and rows 2.1 to 2.4 the four cases
found by a second review. Rows 3.1 and 3.2 were found by the reference model
while the specification was written, and were reviewed the same way. Rows 4.1
to 4.5 were found while the layout was closed, by the sign-off runs, the IR
analysis and the mutant check, rows 5.1 to 5.12 during release 1.1, by
the power split, the sign-off runs and the flow's stage reports, and rows
6.1 to 6.3 after release 1.1, by directed cases against the interface and
the specification. Every fix
is now part of the plan, the specification and the interface document. Bench
runs are named by their plusargs. All twelve bench runs pass on the RTL at
the commit that the README names (``signoff run --only bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1.1
     - Pilot at bin +8 with no residual. The mixer turns sample ``n`` by
       8n/2048 turn, the CORDIC measures 0 and the NCO loads 0. Loads are 64
       samples apart, so the output phase jumps by 64 x 8/2048 = 1/4 turn
       every 16 cycles. Only multiples of 32 bins come out clean.
     - serious
     - The NCO loads the tone phase with the half-sample term plus the mixer
       accumulator ``m(rj)`` at the reference set, modulo 2^24.
     - ``+test=offsets`` (+3 and -501 bins), ``+test=workload`` (bin +8,
       phase error after lock)
   * - 1.2
     - After ``rst_dsp_n`` no capture has run and the acquisition clock is
       gated. A twiddle write sees no edge, the bank keeps an unknown word,
       and the first transform uses it.
     - serious
     - The clock gate is open while a twiddle write is pending.
     - ``+test=workload`` and ``+test=offsets``, which load the twiddles
       after reset with the gate closed and then acquire
   * - 1.3
     - The kit's 256x64 and 256x32 models OR a write into the old word, so
       0x05 written over 0x0A reads 0x0F, and from an unknown start every
       written 0 stays unknown. The register file model has the wrong ports.
     - serious
     - The project's own model of each of the three macros, in which a write
       replaces the word, named in ``signoff/foe.toml`` and used in every
       simulation.
     - every bench run, with ``+test=fullscale`` rewriting every capture
       and average bank for 8 frames, and signoff gatesim
   * - 1.4
     - The third-order CIC with R = 16 has a 46-set impulse response and a
       group delay of 22.5 cycles, where the budget had 15. The pilot
       latency is then 52.5 cycles, not 37.5, and the delay line would
       rotate each sample with a phase measured 60 samples away.
     - serious
     - The budget counts the 22.5-cycle group delay. The reference set is
       ``rj = Tj - 22`` with the half-sample term in the load value, and
       ``D0 = 50`` gives a data path of ``D0 + 7 = 57`` cycles.
     - ``+test=track`` (bit for bit from set 0), ``+test=workload``
       (``FIGURE latency_cycles``), ``+test=delay``, the pilot-latency
       script
   * - 1.5
     - With 16-bit components a bin's power reaches 2^32, so at depth 4 a
       strong pilot bin wraps to a small sum and a neighbour wins the peak
       search.
     - minor
     - Each frame's power is shifted right by 9 bits (1 + log2 256) before
       it is added, and the 32-bit sum saturates.
     - ``+test=fullscale`` (amplitude 127 on both polarizations, depth 8).
       The model shows that the peak moves without the shift. With the
       shift the sum stays below 2^29 at depth 256, so the saturation can
       never act. It is kept as the plan states it.
   * - 1.6
     - After an odd number of transfers the request toggle is 1 on both
       sides. ``rst_cfg_n`` alone clears it, and the ``clk_dsp`` side sees a
       change and runs the cleared command, a write of 0 to address 0.
       ``rst_dsp_n`` alone repeats the last command.
     - serious
     - Each reset is synchronized into the other domain, and both ends of
       every handshake are held in reset while either domain is in reset.
       The 40 ns minimum covers both synchronizers and one round trip.
     - ``+test=reset_dsp`` and ``+test=reset_cfg`` (every cycle of a
       transfer, after odd and even transfer counts), ``+test=reset_both``
   * - 1.7
     - At power-up or after a scan load the gate's enable flop can be 0. The
       gated flops then see no edge during ``rst_dsp_n`` and keep their
       state, for example averaging with a frame count of depth - 1.
     - serious
     - The gate is open while the synchronized ``rst_dsp_n`` is asserted,
       and the 40 ns minimum includes the gate's one-cycle delay.
     - ``+test=reset_dsp`` (gate-closed reset in mid-acquisition, then a
       clean acquisition), signoff gatesim from random starts, the
       four-state reset check
   * - 1.8
     - The header of an estimate reply has been taken and its payload waits
       with ``cfg_out_ready`` low. A ``rst_dsp_n`` pulse drops
       ``cfg_out_valid``, and the ring takes the next reply's header as the
       missing payload.
     - serious
     - Replies are assembled whole on ``clk_cfg`` before the first word is
       presented and are then sent to the end. Only ``rst_cfg_n`` can cut
       one.
     - ``+test=reset_dsp`` (reset while a reply waits under back-pressure),
       ``+test=framing`` (back-pressure on replies)
   * - 1.9
     - A twiddle load is cut after word 100 by ``rst_cfg_n`` or by the
       sender. The next twiddle value is read as a header, and every later
       word is parsed as a command.
     - serious
     - Headers have bit 31 set and payload words have it clear. The parser
       discards words until a header, and a packet cut short by a new header
       gets an ERROR reply.
     - ``+test=framing`` (truncated packet, one word short, stray payload
       word, each followed by a valid read)
   * - 1.10
     - With supplies fed only at the north and south edges, M7 straps on
       30% of the tracks give 0.017 ohm per um of height. Row N2 alone drops
       about 9 mV and all macros 13 mV of the 18.9 mV allowed, leaving about
       8 mW for the logic.
     - serious
     - M5 vertical straps on about 30% of its tracks, in parallel with M7,
       leave about 33 mW for the logic. The IR analysis is fed only at the
       M7 strap ends on the north and south edges.
     - ``make ir-drop`` on the routed database with the workload's power
       and the specification's SRAM powers. Runs 08 to 10 missed 3% on
       one rail, and row 4.1 found why. Run 11 gives 2.56% on VDD and
       2.45% on VSS. The sign-off ``ir`` check counts each SRAM's Liberty
       power instead (row 4.2).
   * - 1.11
     - With the averager at the east end of row S, the 512 data and 10
       control nets of A0 to A7 all cross A7 on M6, the only horizontal
       layer over a macro, which has about 394 usable tracks.
     - serious
     - The averager and peak search sit in a wide channel between A3 and
       A4, so no cut carries more than about 266 nets.
     - global-route congestion by region in ``flow/route.tcl``: no overflow
       in row S or its channels in runs 05, 09 and 10, and M6 over row S at
       30% of its capacity in run 10
   * - 1.12
     - The transmit input pins lie above rows N1 and N2, where no cell can
       be placed, so stage 1 cannot sit next to them.
     - minor
     - The pins sit above the C6 to C7 channel, and stage 1 sits in the FFT
       band under it, 84 um away, with 443 ps left for that path.
     - the ``txb_in`` port paths in the placed timing report, and the
       transmit pipe check of every bench run
   * - 2.1
     - A tone acquired at bin 10 drifts to bin 13 and the tracker follows
       with F = 3 x 2^13. A re-acquisition finds bin 13, the NCO runs at 13
       bins plus F, and the output phase slips by 3 x 64/2048 = 0.094 turn
       per estimate until the loop pulls F back.
     - serious
     - The mixer changes at a set ``tc`` with ``tc mod 16 = 0``. The two
       estimates whose windows hold ``tc`` are dropped, and the next is a
       re-seed that subtracts the coarse change from F, so the total
       frequency is unchanged.
     - ``+test=reacq``
   * - 2.2
     - A register write has crossed to ``clk_dsp``, or a twiddle load is
       half written, when ``rst_dsp_n`` alone is asserted. The request is
       never completed and no reply is sent, so the ring waits for a reply
       that never comes.
     - serious
     - Every request without an assembled reply when the reset reaches the
       parser gets one RESET reply (status 3), and the parser discards words
       until the next header. A reply that is already assembled is still
       sent.
     - ``+test=reset_dsp`` (every cycle of a transfer, and during a twiddle
       load)
   * - 2.3
     - Loads were refused only while a transform ran. A full load of 513
       words takes at least 1.28 us, about 1,360 ``clk_dsp`` cycles, so a
       load accepted during the 512-cycle capture is still writing when the
       transform starts, and one accepted during averaging changes the table
       between two frames of one average.
     - serious
     - A twiddle load gets BUSY from the cycle that a start is taken until
       the peak search has ended, and the table is left unchanged.
     - ``+test=framing`` (busy reply during an acquisition), ``+test=acquire``
       (a second start while busy is ignored)
   * - 2.4
     - If capture and the CIC skipped a cycle with ``din_valid`` low while
       the delay line and the NCO advanced, each gap in a CIC window would
       shift the estimate by one set, four samples, against the data that it
       is applied to.
     - serious
     - A cycle with ``din_valid`` low stands for four lost samples. Every
       unit advances through it with zero data, ``dout_valid`` is low for
       that set, and no estimate is delayed.
     - ``+test=gaps`` (every output bit for bit against the model)
   * - 3.1
     - The first load value added half a sample of the total frequency
       ``f``. The CORDIC measures the mixed tone, which turns only by the
       residual ``F``, so every load carried a constant error of bin/4096
       turn, 0.12 turn at -501 bins.
     - serious
     - ``L(j) = P' + (F' >>> 1) + m(rj)``.
     - ``+test=workload``, ``+test=offsets`` and ``+test=fullscale`` (phase
       against the true tone), which failed on the first RTL
   * - 3.2
     - Before the first acquisition the tracker runs at a coarse frequency
       of 0 and follows an alias of the tone whenever it lies more than 16
       bins out. Keeping that ``F`` at the re-seed left ``dout_freq`` 512
       bins off at -501 bins, with lanes 1 to 3 rotated by a further 1/4,
       1/2 and 3/4 turn.
     - serious
     - A re-seed keeps ``F`` only if ``dout_lock`` was high and the new bin
       lies within one bin of the tracked frequency, and starts from
       ``F = 0`` otherwise.
     - ``+test=offsets`` (frequency check at -501 bins)
   * - 4.1
     - VDD dropped 4.6 mV more than VSS everywhere, 22.9 mV against 18.3 mV
       on run 10. Each M7 strap end feeds 1.25 mA, and M7 carried it alone
       down to the first M6 tie, which for VDD was 8 um inside the south
       edge and 11 um inside the north edge, against 2 and 6 um for VSS.
     - serious
     - One M6 tie per net just inside the core at both edges
       (``flow/pdn_grid.tcl``).
     - ``runs/11_ir_diagnosis.rst`` (split by layer group, 16.1 and 15.2 mV
       on the run 10 placement), run 11 (``make ir-drop``, 2.56% and 2.45%)
   * - 4.2
     - The sign-off ``ir`` check takes each SRAM's power from its Liberty
       view (55.9 mW at the workload) and can only add the locked
       ``macro_mw`` to it, so it cannot count the specification's 22.2 mW.
     - moderate
     - The lock no longer sets ``macro_mw``. The check stays open as a
       ``tool:`` row in ``signoff/pending``, and ``make ir-drop`` with the
       specification's SRAM powers stands in.
     - run 11 (``ir`` gives 3.70% and 3.66% at 88.7 mW, ``make ir-drop``
       2.56% and 2.45% at 55.0 mW)
   * - 4.3
     - After a ``rst_dsp_n`` in mid-traffic, ``dout_data`` before set 0 was
       left undefined, so a reset fault in the NCO's lane 3 state
       (mutant 14, ``step_freq_3`` not cleared) reached no judged output.
     - moderate
     - The specification defines the delay line across a reset, the model
       gives the window, and the bench checks ``dout_data`` in every cycle
       from edge ``A + 11`` to set -1, valid or not.
     - ``+test=offsets``, ``+test=reset_dsp``, ``+test=reset_both`` and
       ``+test=acquire`` fail with mutant 14; the mutant check catches 26
       of 30 (run 11)
   * - 4.4
     - The plan sized the block at about 50,000 cells. The frozen RTL
       synthesizes to 74,000, mainly in the 48 multipliers of the mixer and
       rotators, the prefix adders and the pipelined CORDIC.
     - moderate
     - The plan takes the measured size, by unit, and derives the outline
       and the IR budget from it.
     - ``doc/plan.rst`` (hierarchical synthesis of the frozen RTL), run 10
   * - 4.5
     - The timing models of the hand-off were written without wire
       parasitics, since ``extract_parasitics`` fills only the database
       (``dout_lock`` clock to output 309 ps in the model, 550 ps in the
       block at SS). The final stage's own timing report had the same fault.
     - serious
     - ``flow/views.tcl`` and ``flow/final.tcl`` read the extracted SPEF
       back before timing.
     - ``make view-check`` (model against block within 5 ps at SS, TT and
       FF), run 11 (final report equals the sign-off slacks)
   * - 5.1
     - The sign-off power report charges each SRAM 1.345 pJ on every clock
       edge, idle or not. The 18 acquisition macros sat on the acquisition
       gate, open for 81% of the workload, and drew 44.1 mW of 88.7 mW while
       being accessed in 1% to 18% of the cycles.
     - serious
     - A clock gate in each acquisition SRAM wrapper, enabled by the
       macro's own chip enable, with its test enable on ``scan_en``.
     - ``runs/13_power_diagnosis.rst`` (power by kind and SRAM group), the
       bench on the RTL and both netlists, run 13 (sign-off power)
   * - 5.2
     - With its Liberty power the delay line's register files (5.9 mW each,
       read and written every cycle) were the worst point of the sign-off
       IR check, 43 um above the fed south edge among the sample band's
       logic. Gating the other SRAMs alone left 3.1%.
     - serious
     - D0 and D1 move into row S against the south edge, and A2 and A3
       stand on them (``flow/floorplan.tcl``).
     - ``runs/13_power_diagnosis.rst`` (trial on the run 12 database, 2.44%
       and 2.33%), run 13 (sign-off ``ir``)
   * - 5.3
     - The new gate's test pin held high only clocks an idle macro, so no
       bench can catch that mutant, and the mutant check's own analysis of
       it does not finish on this design. The check then counts 25 of 30.
     - moderate
     - Argued in ``tb/README.rst``. ``scripts/gate_test_pin.sh`` proves, for
       both wrappers, that the pin held high changes no output, and stands
       in for the check in a ``tool:`` row.
     - ``make gate-test-pin`` (two proofs, two covers, and a wrong macro
       model that must fail)
   * - 5.4
     - The synthesized ICGx2 drives the 25 fF SRAM clock pin at 117 ps of
       slew at SS. Hung on the tree's upper nets, the gates' clock pins saw
       up to 267 ps.
     - serious
     - The tree step swaps each SRAM gate to ICGx8DC and feeds it from a
       buffer of the leaf's size beside the macro, as the register files'
       clock pins are fed.
     - ``flow/cts.tcl`` slew report (gates and macros included), run 13
   * - 5.5
     - A leaf of 20 averager registers spanned a row S macro and reached
       59.5 ps of clock-pin slew at TT against 60 ps. Smaller cluster
       diameters left single registers on the tree's upper nets.
     - moderate
     - Leaves are held to 14 sinks at a diameter of 40 um.
     - ``flow/cts.tcl`` trials on the run 13 placement (longest leaf 52 um
       against 68 um), run 13 (sign-off ``clocks``)
   * - 5.6
     - A netlist with more cells would have moved the outline, which is
       fixed at RTL freeze: the gated RTL synthesized to 9,598.5 um2 and
       gave a die of 37,138 um2 against the goal of 37,090 to 37,093 um2.
     - moderate
     - ``flow/floorplan.tcl`` sizes the core from the cell area at freeze
       (9,486.4 um2).
     - ``make check_floorplan``, sign-off ``goals``
   * - 5.7
     - The route stage repaired hold against the port budgets' reference
       register picked on the tree's placement estimate. Sign-off picks it
       again on the extracted wires, and two input ports missed hold by
       up to 7.6 ps (run 13).
     - serious
     - The route stage sources the constraints again on the global-route
       wires and gives input ports 20 ps more for its hold repair.
     - run 14 (hold met at every port, worst +8.7 ps at FF)
   * - 5.8
     - Behind its clock gate an SRAM's clock arrives later on the extracted
       wires than on the route stage's estimate, and a capture bank's
       ``ce_in`` missed hold by 2.2 ps at FF on run 14's first route.
     - serious
     - The route stage's hold repair takes 15 ps more at the SRAM inputs.
     - run 14 (hold met at every SRAM pin)
   * - 5.9
     - One placement buffer drives 68 loads, and on the extracted wires 12 of
       them see 327.4 ps of slew at FF against 320 ps. The route stage's
       slew repair works on estimated wires with a 15% margin.
     - moderate
     - Nets are held to 40 loads in the placement, tree and route repairs.
       A swap of the two drivers to SLVT with no new routing had left
       324.5 ps and was not kept.
     - sign-off ``electrical`` (run 14: 327.4 ps; run 15: worst 227.1 ps at
       FF, every corner and mode met)
   * - 5.10
     - The fanout repair does not check the slew of the nets that it makes
       in the same pass: 141 pins on four such nets came out at 330 to
       400 ps on placement wires.
     - moderate
     - ``repair_design`` runs twice in each stage that sets the bound.
     - placement stage report, run 15 (0 slew violations)
   * - 5.11
     - The tree step moves the acquisition unit's clock gate 60 um from the
       scan-enable buffer that placement gave its test pin, and that net
       reached 400 ps of slew. The tree stage had no electrical repair.
     - moderate
     - The tree stage repairs the nets again with ``scan_en`` freed, and
       the route stage frees it for its repair too.
     - tree stage report, run 15 (0 slew violations); sign-off
       ``electrical`` in the ``shift`` mode
   * - 5.12
     - The setup repair after the tree removed 14 fanout buffers on
       critical paths, and the bound then put them back as the smallest
       buffer, 96 ps worse at SS.
     - serious
     - Setup repair keeps buffers in the tree and route stages and sizes
       them instead.
     - tree stage report, run 15 (+10.6 ps at SS); sign-off ``slack``
       (+18.7 ps)
   * - 6.1
     - ``rst_dsp_n`` falls while a read of ``DELAY`` is taken at the second
       ``clk_cfg`` edge after the fall, or while a write header waits
       behind a reply under back-pressure. The header is still in the
       parser's holding register, so after the reset it starts as a new
       request, gets OK and takes the next word as its payload.
     - minor
     - A word held while the synchronized reset is high is marked, and such
       a header gets one RESET reply after the reset. Such a payload word is
       discarded.
     - ``+test=reset_dsp`` (a read, a start and a twiddle load at edges 1
       to 3 after the fall, a read behind a request in flight, and a write
       held behind a reply)
   * - 6.2
     - A locked pilot steps by 22 bins, or returns 19 bins lower after an
       absence. The loop, which measures the phase once per 64 samples,
       locks on the alias 32 bins away, and the re-seed after a new
       acquisition carries that alias, so ``dout_freq`` stays 32 bins off.
     - serious
     - A re-seed keeps ``F`` only if the carried value lies within one bin.
     - ``+test=reacq`` (cases ``alias_step`` and ``alias_absent``)
   * - 6.3
     - The scan shift check of ``make signoff`` simulated the placed
       database, and the tree and route stages then add hold buffers and
       rewire the shift paths.
     - moderate
     - ``make signoff`` shifts every chain in the final netlist and checks
       the chain report against its scan flops.
     - ``make signoff`` (run 89)
