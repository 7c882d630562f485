Integration notes
=================

``foe`` is delivered as a hard block for the leaf DSP, closed on ASAP7 with
M8, M9 and their vias removed. It sits between the equalizer on its west side
and the output stages on its east side, and the transmit symbol bus from the
framer to the transmit filters passes through it from north to south. These
notes give what the chip team needs to place, connect, time and bring it up.
Figures come from run 89, the release run of release 1.2
(``runs/89_release.rst``), unless a row names another source. Every figure
that involves the SRAMs rests on their typical-only views and is an estimate.

Outline
-------

The outline is a rectangle 1.25 times taller than wide, fixed at RTL freeze
from the synthesized cell area and the 9,597 um2 of macros at a starting
utilization of 0.52 (``doc/plan.rst``). The block is placed with its north
side up, as the pin sides below assume.

=====  ==========  ===========  ==========
       Width (um)  Height (um)  Area (um2)
=====  ==========  ===========  ==========
Die    172.584     214.920      37,091.8
Core   171.504     213.840      36,674.4
=====  ==========  ===========  ==========

The core sits 0.54 um inside the die on every side. Signals use M2 to M7,
and nothing of the block lies on M8, M9 or their vias.

Pins
----

============  =============================================================
Edge          Pins
============  =============================================================
west          ``clk_dsp``, ``rst_dsp_n``, ``din_data[127:0]``,
              ``din_valid``
east          ``dout_data[127:0]``, ``dout_valid``, ``dout_freq[23:0]``,
              ``dout_phase[23:0]``, ``dout_lock``
north         ``clk_cfg``, ``rst_cfg_n``, ``cfg_in_data[31:0]``,
              ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_out_data[31:0]``,
              ``cfg_out_valid``, ``cfg_out_ready``, ``txb_in_data[255:0]``,
              ``txb_in_valid``
south         ``txb_out_data[255:0]``, ``txb_out_valid``, ``scan_en``,
              ``scan_in[9:0]``, ``scan_out[9:0]``
============  =============================================================

=====  ====  =====  ==========  ==================
Edge   Pins  Layer  Pitch (um)  Span (um)
=====  ====  =====  ==========  ==================
north  327   M5     0.096       x = 33.3 to 159.5
south  278   M5     0.096       x = 85.3 to 159.5
west   131   M4     0.096       y = 93.8 to 106.2
east   178   M4     0.096       y = 91.5 to 108.5
=====  ====  =====  ==========  ==================

Each pin is 0.024 um wide and 0.192 um deep, on the die edge, and the pitch
is the closest spacing on the edge. The west and east data pins are centred
on the block's data band, which runs straight across it. The transmit pins on the north and south edges are at the
same x positions, bit for bit, so the bus can continue straight through the
chip. The configuration pins are at the west end of the north edge. The exact
pin positions are in the LEF abstract.

``txb_out`` carries ``txb_in`` two ``clk_dsp`` cycles later, and only the
valid bit is reset. The bus has no other connection to the block.

Supplies
--------

The block's supply pins are its M7 vertical straps, named as in the LEF
abstract. They continue the chip's M7 grid. Since the stack has no layer
above M7, the chip can only connect to these straps where they cross the
block's north and south edges, and it must feed every one of them there. For
the same reason no chip wiring can pass over the block.

===========  ========  ============================  ===========  ======
Net          Straps    x of strap centres (um)       Width (um)   Layer
===========  ========  ============================  ===========  ======
``VDD``      35        4.472 + 4.864 k, k = 0 to 34  0.544        M7
``VSS``      35        2.040 + 4.864 k, k = 0 to 34  0.544        M7
===========  ========  ============================  ===========  ======

Every strap runs the full height of the die, so the chip's M7 grid must meet
each one at the same x on both the north and the south edge. Inside the block
the straps are joined to M5 straps at a 2.208 um pitch by M6 ties, the first
of them within 1.6 um of each edge.

At the workload the block draws about 86 mA from each rail at SS with the
SRAMs' Liberty power (the sign-off count), about 32 mA through the north edge
and 54 mA through the south edge, where the delay line's register files
stand. With the specification's SRAM powers it is 90 mA, 41 mA north and
48 mA south. The split is an estimate that shares each cell's current between
the edges in proportion to its distance from them (``scripts/power_split.py``).

The block's static IR drop is held within 3% of each rail (18.9 mV at
0.63 V, SS), measured from those edge points with ideal supplies there:
2.41% on VDD and 2.31% on VSS in the sign-off count, and 2.53% and 2.40% with
the specification's SRAM powers (``make ir-drop``). In a hierarchy the limit is
shared between the levels, since their drops add, so the drop of the chip
grid up to the edges must fit in the chip's own share.

Clocks
------

===============  ==============  ==========================  ==============
Clock            Functional      Uncertainty (setup, hold)   Scan shift
===============  ==============  ==========================  ==============
``clk_dsp``      941 ps          28 ps, 8 ps                 10 ns
``clk_cfg``      2,500 ps        75 ps, 8 ps                 10 ns
===============  ==============  ==========================  ==============

The clock trees' insertion delay, the mean arrival at the registers from the
clock port, is:

===============  ==========  ==========  ==========
Clock            SS          TT          FF
===============  ==========  ==========  ==========
``clk_dsp``      301.3 ps    227.5 ps    187.7 ps
``clk_cfg``      115.3 ps    85.9 ps     70.1 ps
===============  ==========  ==========  ==========

At SS the ``clk_dsp`` registers and SRAMs are reached between 253 and
403 ps after the port (``make metrics``). The 18 acquisition SRAMs sit behind clock
gates of their own and are clocked one gate delay after their registers. The
clock-pin slew is at most 58.8 ps at TT, against a limit of 60 ps.

The two clocks are asynchronous and need no phase relation. The block crosses
between them only through its own handshake and synchronizers, and its
constraints bound every crossing path with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. The chip constraints
must not put the two clocks in clock groups, because that would remove those
bounds.

Port timing
-----------

The budgets are external delays, counted from the mean clock arrival at the
block's registers. The chip must therefore balance its own registers on these
interfaces to the block's clock insertion delay, which is reported in
``runs/``. The minimum delay is 0 on every port.

========================  ============  =========  =======================
Ports                     Clock         Budget     Left inside the block
========================  ============  =========  =======================
``din_*``                 ``clk_dsp``   425 ps     488 ps
``dout_*``                ``clk_dsp``   375 ps     538 ps
``txb_in_*``              ``clk_dsp``   470 ps     443 ps
``txb_out_*``             ``clk_dsp``   470 ps     443 ps
``cfg_*``, both ways      ``clk_cfg``   1,000 ps   1,425 ps
``scan_*``, shift mode    both          5 ns       4,925 ps
========================  ============  =========  =======================

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF. A weaker driver or a larger load on the chip side
takes time out of the chip's budget.

The timing models were read back into OpenROAD with the reduced technology
and the LEF abstract, and their port arcs compared with the block's own
timing at the same corner (``make view-check``, ``doc/view_check.rst``). The
table gives the worst port of each group at SS. *Model* and *Block* are
without OCV, *With OCV* has the sign-off derates, and *Margin* is what is
left against the budget, counted from the mean clock arrival.

Values in ps, at SS (run 89, ``make view-check``):

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup              7.6    7.6         0.0      32.9   425.0   187.4  ``din_data[45]``
``din_*``          hold             124.9  124.9         0.0     145.6     0.0   114.3  ``din_valid``
``txb_in_*``       setup             -3.6   -3.6         0.0      20.8   470.0   154.5  ``txb_in_data[220]``
``txb_in_*``       hold             208.1  208.1         0.0     225.6     0.0    34.3  ``txb_in_data[242]``
``cfg_in_*``       setup            337.6  337.6         0.0     362.6  1000.0   968.0  ``cfg_in_valid``
``cfg_in_*``       hold             -21.1  -21.1         0.0     -10.6     0.0    97.0  ``cfg_in_data[7]``
``cfg_out_ready``  setup            355.8  355.8         0.0     381.9  1000.0   948.7  ``cfg_out_ready``
``cfg_out_ready``  hold              -2.7   -2.7         0.0       7.7     0.0    78.6  ``cfg_out_ready``
``scan_*``         setup             63.9   63.9         0.0      75.5   470.6   180.7  ``scan_in[0]``
``scan_*``         hold             125.7  125.7         0.0     148.6     0.0    99.6  ``scan_in[9]``
``dout_*``         clock-to-output  547.7  547.9        -0.3     575.3   375.0   230.9  ``dout_lock``
``txb_out_*``      clock-to-output  575.7  577.2        -2.8     606.0   470.0   105.1  ``txb_out_data[42]``
``cfg_out_*``      clock-to-output  262.9  263.1        -0.6     276.3  1000.0  1243.1  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  400.2  400.5        -0.3     420.5  1000.0  1098.8  ``cfg_in_ready``
``scan_out``       clock-to-output  514.2  514.4        -0.3     540.2   470.6   170.4  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

The setup and hold arcs agree exactly, and clock to output agrees within
2.8 ps at SS, 2.5 ps at TT and 2.2 ps at FF. The models carry no OCV, so the
chip applies its own derates to them. Each output has one clock-to-output
arc, the latest, so a hold check at the chip against the model is
optimistic. On the views of run 10 the earliest output of a group came up to
94 ps before the latest at SS and 48 ps at FF (``cfg_in_ready``). The arcs
hold as written only with a propagated clock at the chip.

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are active low and may be asserted and
released at any time. Each is synchronized inside the block, in its own
domain and in the other one, so both clocks must run while either reset is
low.

======================  ===========  ===========================================
Reset                   Minimum low  Result
======================  ===========  ===========================================
``rst_dsp_n`` alone     40 ns        ``clk_dsp`` logic reset. A request not
                                     yet answered, whether in flight or waiting
                                     in the block, gets one RESET reply, after
                                     any reply already assembled.
``rst_cfg_n`` alone     40 ns        parser and reply former reset, a reply in
                                     progress is cut, and the registers and
                                     ``clk_dsp`` outputs are unaffected.
both                    40 ns        everything reset
======================  ===========  ===========================================

``cfg_in_ready`` is low while either domain is in reset. After ``rst_dsp_n``,
``dout_valid`` stays low until the first input set has passed the data path,
``D + 7`` cycles (57 at the reset value of ``DELAY``). The twiddle table is
not cleared by any reset.

Scan
----

The block has 10 scan chains. Chains 0 to 8 are clocked by ``clk_dsp`` and
chain 9 by ``clk_cfg``, each chain on ``scan_in[i]`` and ``scan_out[i]``. The
chains can invert, because the kit's scan flop has only an inverted output,
so the test program must expect the data inverted once for each flop along a
chain.

================  ===========  =======  ==============
Chains            Clock        Flops    Data out
================  ===========  =======  ==============
0, 3, 6           ``clk_dsp``  906      as shifted in
1, 2, 4, 5, 7, 8  ``clk_dsp``  907      inverted
9                 ``clk_cfg``  274      as shifted in
================  ===========  =======  ==============

Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_en``
also opens the acquisition clock gate and every SRAM's clock gate. In functional mode ``scan_en`` must be
held at 0. The 8,434 flops shift out in 907 cycles (``make scan-shift``).

Power
-----

At the workload (every unit busy, an acquisition running) the block takes
54.0 mW at SS in the sign-off count, with each SRAM at its Liberty power
(19.5 mW for the 20 SRAMs, 11.8 mW of it in the two delay-line register
files), and 56.6 mW with the specification's SRAM powers (22.2 mW). Both are
estimates, because the SRAM views are typical only. Each acquisition SRAM is
clocked only in the cycles in which it is read or written, so its power
follows the acquisition schedule. Release 1.0 took 88.7 mW in the sign-off
count. The clock trees, clock gates and register clock pins take about
15.6 mW of the logic's 34 mW.

Views
-----

``make views`` builds every view from the final database for the reduced
stack, M1 to M7, into ``build/foe/views/``. Each corner's timing model and
SPEF, and each mode's SDC, come from an OpenROAD session of their own.

=========================  ====================================================
File                       Content
=========================  ====================================================
``foe.gds``                full layout, with no shape on M8, M9, V7 or V8
``foe.lef``                outline, pins, supply straps and obstructions on M1
                           to M7
``foe_SS.lib``,            timing model at each sign-off corner, on the
``foe_TT.lib``,            extracted parasitics, without boundary drivers
``foe_FF.lib``
``foe.v``                  logical netlist with the scan chains, without fill
                           and tap cells
``foe_physical.v``         netlist of every cell, with supplies
``foe_SS.spef`` (and TT,   extracted parasitics of the final layout, the same
FF)                        at every corner
``foe_func.sdc``,          constraints of each mode as written from the final
``foe_shift.sdc``          database, standing alone
=========================  ====================================================

The reduced technology is part of the hand-off. ``flow/derive_tech.tcl``
derives it from the installed kit by removing M8, M9 and the layers above
them, and writes the technology LEF (``tech.lef``), the RC settings
(``setRC.tcl``), the routing tracks (``make_tracks.tcl``) and the signal,
clock and grid layer sets (``layers.tcl``). It only removes layers, so the
kit's DRC and LVS decks apply unchanged. ``make tech`` builds it into
``build/tech/``.

Bring-up
--------

The block is configured only through in-band packets on the ``cfg_*``
streams from the management ring. Each complete request gets exactly one
reply, in order, and the ring must wait for it and check its status. The
packet format and the registers are in the interface document.

After reset the twiddle table must be loaded before the first acquisition,
because no reset clears it. It holds 512 words, word ``i`` carrying ``C[i]``
in bits 31:16 and ``S[i]`` in bits 15:0, with
``C[i] = min(32767, round(32768*cos(2*pi*i/2048)))`` and ``S[i]`` the same
with the sine. The load can be split over several packets of 1 to 512 words.
Each word makes a handshake round trip between the clocks of about seven
``clk_cfg`` cycles, so a full load takes about 3,592 ``clk_cfg`` cycles from
header to reply, 9.0 us at 400 MHz and 941 ps. A load sent
while an acquisition runs is refused with BUSY and must be repeated later.

A typical start-up is:

1. Release both resets and wait until ``cfg_in_ready`` is high.
2. Load the twiddle table.
3. Write ``AVG_DEPTH``, ``LOOP_GAIN``, ``LOCK_TOL`` and ``DELAY`` if the reset
   values do not suit.
4. Write ``CTRL`` bit 0 to start an acquisition, and read ``ACQ_STATUS``
   until ``busy`` is clear. At the reset depth of 4 frames and with one FFT
   multiplier this takes about 0.1 ms.
5. Wait for ``dout_lock``, which is also ``STATUS`` bit 0.

A later acquisition can be started in service at any time. When it ends,
the tracker re-seeds. If it was locked and the tone has not moved by more than
about a bin from the tracked frequency, as with a drift that it followed, it
keeps its total frequency. After a larger step it starts again from the new
bin. ``dout_lock`` stays low until eight good estimates have followed.
