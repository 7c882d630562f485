Nakuru-FOE plan
===============

``foe`` estimates the carrier frequency offset and the carrier phase of the
leaf receiver from the pilot tone on polarization X, and takes both out of the
equalized samples of X and Y. It is a single flat block of 74,000
synthesized standard cells (84,993 instances once placed and routed) and 20
SRAM macros on ASAP7 without M8, M9 and their vias, running at 1.0625 GHz.
This plan describes how the block is built: its units and data flow, the
memories, the floorplan, the clocks, the metal stack and the power grid, and
the budgets that follow from them. The arithmetic and
the visible behaviour are fixed in the specification and the interface
document.

Most figures below were worked out before synthesis. The size, the outline
and the IR budget have since been taken from the frozen RTL (commit
``436d05f``) and its third full pass, run 10, and every measured figure names
the run or command that gave it. Figures that rest on the typical-only SRAM
views, or on an assumption stated next to them, are estimates.

Units
-----

=============  ============  ===========================================  =====================================
Unit           Modules       Work                                         Memories
=============  ============  ===========================================  =====================================
Acquisition    ``acq_*``     capture, in-place radix-2 FFT with           8 x 256x64 capture, 2 x 256x32
                             ``FFT_MULTS`` complex multipliers, power     twiddle, 8 x 256x32 average
                             average, peak search, clock gate control
Pilot tracker  ``pil_*``     mixer, lane sum, CIC, CORDIC, phase          none
                             difference, loop filter
NCO            ``nco_*``     24-bit accumulator with load mux, lane       none
                             phases, sine and cosine
Data path      ``dp_*``      input register copies, 64-deep delay line,   2 x 64x64 1R1W
                             8 rotators, output register
Configuration  ``cfg_*``     packet parser and reply former on            none
                             ``clk_cfg``, crossings, registers on
                             ``clk_dsp``
Transmit pipe  ``txb_pipe``  two register stages of the transmit bus      none
=============  ============  ===========================================  =====================================

The top module is ``foe``. Every SRAM, clock gate and synchronizer is
instantiated through a wrapper (``sram_*``, ``clock_gate``, ``sync_*``). The
FFT engine is the hardest unit, so it is written first.

Data flow
---------

Each cycle brings one sample set from the west: four samples of X and four of
Y, with 8-bit I and Q, 128 bits and a valid. The west input register drives
three register copies, one for acquisition capture, one for the pilot mixer
(X lanes only) and one for the delay line write port. Each input bit then has
a single nearby load, which matters because the three consumers sit far apart.

In normal operation the pilot tracker runs all the time. It mixes the four X
lanes down by the coarse offset, adds them and decimates by 16 in a
third-order CIC. Every 16 cycles a CORDIC turns the filtered value into a
phase, and the loop filter updates the tone phase and the residual frequency.
The NCO loads a new lane 0 phase on each estimate and steps by four times the
per-sample frequency in between. Its four sine and cosine generators (10 bits)
serve X and Y alike, since the laser phase noise is common to both. The delay
line holds each sample set until its estimate is ready, and eight rotators
(four lanes of X and of Y) apply the phase. The corrected samples leave east
together with the applied frequency and phase and the lock flag.

Acquisition runs only on request, on a gated copy of ``clk_dsp``. It captures
a frame of 2,048 samples of X and Y (512 cycles), transforms both in place,
adds the power of each bin into the average banks, and repeats for the
configured number of frames (1 to 256). The peak search then gives the coarse
offset as a signed bin, and the tracker's mixer moves to it. One bin is
4.25 GSa/s / 2,048 = 2.08 MHz, so the coarse range of 2,048 bins covers the
whole sample rate.

The 257-bit transmit bus (256 data bits and a valid) only passes through. It
enters north, goes through two registers on ``clk_dsp`` and leaves south.

Memories
--------

===========  =====  =======================  ================  =============================================
Use          Count  Macro                    Size (um)         Contents
===========  =====  =======================  ================  =============================================
Capture/FFT  8      ``fakeram_256x64``       16.72 x 42.0      one sample of X and Y per word,
                                                               ``{X_I, X_Q, Y_I, Y_Q}``, 16 bits each
Twiddles     2      ``fakeram7_256x32``      8.36 x 42.0       512 quarter-wave ``{cos, sin}`` pairs
Average      8      ``fakeram7_256x32``      8.36 x 42.0       2,048 bins of 32 bits
Delay line   2      ``fakeregfile_64x64``    8.36 x 28.0       one polarization each, 4 samples per word
===========  =====  =======================  ================  =============================================

The macro area is 8 x 702.24 + 10 x 351.12 + 2 x 234.08 = 9,597 um2.

Sample ``n`` of a frame goes to bank ``n[1:0] + 4 * parity(n[10:2])`` at
address ``n[10:3]``. The low two bits spread the four samples of one capture
cycle over four banks. The parity term puts the two words of every butterfly
in different banks, because the indices of a pair differ in exactly one bit,
and that bit is either one of ``n[1:0]`` or flips the parity. For example, the
stage 0 pair 0 and 1,024 falls in banks 0 and 4, and the stage 10 pair 6 and 7
in banks 6 and 7.

The macros' clock-to-output is 218 ps on a typical-only view derated by 10%,
so every macro output goes straight into a register. These read registers
alone add 8 x 64 + 10 x 32 + 2 x 64 = 960 flops. The kit's behavioural models
of these macros cannot be used (two of them OR a write into the old word, and
the register file model has the wrong ports), so the project has its own
model of each macro, in which a write replaces the word. Every simulation
uses them.

Size
----

The flow's synthesis (``make synth``) of the frozen RTL with ``FFT_MULTS = 1``
gives 74,000 standard cells with 9,486.4 um2 and 8,414 flops, all LVT, beside
the 20 macros (run 10). Scan, the clock trees and the hold and repair buffers
bring the routed design to 84,993 instances. These figures are the block's
size. The estimate of about 50,000 cells made before synthesis was too low,
mainly because of the multipliers, the prefix adders and the pipelined CORDIC
described below. No function was cut or padded to move the count.

The flat netlist does not say which unit a gate belongs to, so we also
synthesize the frozen RTL with the hierarchy kept. That run is
``flow/synth.tcl`` with ``read_slang --keep-hierarchy`` and without
``-flatten``, with the same slow-corner Liberty files, dont-use list,
Kogge-Stone adder map and ABC script. It counts 81,963 cells, 11% more than
the flow, because ABC then maps each unit on its own and cannot restructure
logic across unit boundaries (the same run flattened just before ABC gives
74,227). The tables below give its counts, and the shares apply to the
flow's 74,000. Areas are standard cells only.

============  ============================  =======  ========  =====  =====
Instance      Unit                          Cells    Area um2  Flops  Share
============  ============================  =======  ========  =====  =====
``u_pil``     pilot tracker                 32,376   3,906.6   2,101  39.5%
``u_dp``      data path                     21,530   2,698.2   1,427  26.3%
``u_acq``     acquisition                   19,236   2,560.4   3,077  23.5%
``u_nco``     NCO                           4,457    528.9     412    5.4%
``u_cfg``     configuration on ``clk_cfg``  1,435    184.8     269    1.8%
``u_txb``     transmit pipe                 1,030    172.8     514    1.3%
``u_regs``    registers on ``clk_dsp``      972      122.8     205    1.2%
``u_input``   input register copies         904      164.6     451    1.1%
``u_rst_*``   four reset synchronizers      12       2.8       8      0.0%
``foe``       port buffers and a tie cell   11       0.8       0      0.0%
total                                       81,963   10,342.7  8,464  100%
============  ============================  =======  ========  =====  =====

Within the three large units the cells go to the following modules:

=====================================================  ======  ========  =====
Module                                                 Cells   Area um2  Flops
=====================================================  ======  ========  =====
``u_pil.u_mixer``, 16 multipliers, 4 sine and cosine   13,247  1,626.5   760
``u_pil.u_cordic``, eight pipelined steps              11,054  1,272.8   481
``u_pil.u_cic``                                        4,613   575.5     483
``u_pil.u_filter``                                     3,256   406.9     343
``u_dp``, 8 rotators with 32 multipliers               20,088  2,476.3   880
``u_dp``, delay-line control and registers             1,442   221.9     547
``u_acq``, FFT engine in five modules                  11,842  1,592.5   1,540
``u_acq.u_cap_port``, capture                          4,487   544.0     720
``u_acq.u_average`` and ``u_result`` (peak search)     2,798   409.3     795
``u_nco``, 4 sine and cosine generators                2,820   315.7     160
=====================================================  ======  ========  =====

Of the FFT engine, the complex multiplier ``u_cmul_x`` takes 7,554 cells, the
bank read mux ``u_read_mux`` 1,595, the butterfly 1,376, the sequencer 893
and the twiddle unit 424.

A third run splits the arithmetic out. It is the hierarchical run with every
multiplier, and then every adder, subtractor and comparator, moved into a
module of its own before the fine mapping, which costs some more cells
(87,884 in all):

==================================================  ======  ========  =====
Arithmetic                                          Cells   Area um2  Share
==================================================  ======  ========  =====
32 rotator multipliers, 8 x 10 bits                 15,919  1,860.6   18.1%
16 mixer multipliers, 8 x 10 bits                   7,810   910.3     8.9%
8 FFT partial products, 17 x 8 and 17 x 9 bits      6,112   716.9     7.0%
adders and comparators, Kogge-Stone carry trees     23,386  2,653.6   26.6%
all other logic and the flops                       34,657  5,089.1   39.4%
total                                               87,884  11,230.5  100%
==================================================  ======  ========  =====

Of the adders, 9,461 cells are in the CORDIC and 2,844 in the CIC.

The 48 multipliers of the mixer and the rotators thus take about a quarter of
the block, close to 500 cells each with their final adders. With the default
Brent-Kung carry network in place of the Kogge-Stone map the same run gives
78,913 cells, so the prefix trees cost about 9,000 cells (10%). The flow
keeps them because ABC turned the Brent-Kung network into a ripple of
majority gates, about 45 ps a bit at SS, which no placement closed at 941 ps
(runs 02 and 03).

Floorplan
---------

Outline
~~~~~~~

The core area follows from the starting utilization of 52%, with the macros
counted as used area, and the height is 1.25 times the width::

    core area = (standard-cell area + 9,597 um2) / 0.52
    width     = sqrt(core area / 1.25),  height = 1.25 * width

With the 9,486.4 um2 of the frozen RTL the core area is 19,083.7 / 0.52 =
36,699 um2, the width sqrt(29,359) = 171.35 um and the height 214.18 um.
``flow/floorplan.tcl`` snaps the width to the site and M5 pitches (0.432 um)
and the height to the row and M4 pitches (2.16 um), so that a macro edge on
the core boundary keeps its pins on M4 tracks. A margin of 0.54 um on each
side gives the die. The outline was fixed with these figures at RTL freeze:

======  ===========  ============  ==========
        Width (um)   Height (um)   Area (um2)
======  ===========  ============  ==========
Core    171.504      213.840       36,674.4
Die     172.584      214.920       37,091.8
======  ===========  ============  ==========

The snapped core has an aspect of 1.247 and a starting utilization of 52.0%.
The cells fill 9,486.4 / (36,674.4 - 9,597.3) = 35% of the area beside the
macros, which leaves room for the channels and keep-outs below. After scan,
the clock trees and repair, the routed design of run 10 is at 57.1%.

Rows and bands
~~~~~~~~~~~~~~

The macros sit in three rows of 42 um. From north to south the block is cut
into row N1, row N2, the FFT band, the data band and row S::

     north pins:  cfg_*  clk_cfg  rst_cfg_n               txb_in_* (over C6|C7)
     +-------------------+------------------------------------------------+
     | configuration     |  C0 | C1      C2 | C3           row N1, 42 um  |
     +---------+---------+------------------------------------------------+
     | T0 | T1 | logic   |  C4 | C5      C6 | C7           row N2, 42 um  |
     +---------+---------+------------------------------------------------+
     | FFT engine, capture write, transmit stage 1 (under C6|C7)          |
   W +--------------------------------------------------------------------+ E
     | input registers > mixer, CIC, CORDIC > NCO > sine, cosine          |
     |            delay line > rotators > output registers                |
     |          A2 | A3                                                   |
     +--------------------------------------------------------------------+
     | A0 | A1   D0 | D1   averager, peak search   A4 | A5   A6 | A7      |
     |                                                   transmit stage 2 |
     +--------------------------------------------------------------------+
     south pins:  txb_out_* (aligned with txb_in_*)  scan_*

``|`` between two macros marks a pin channel. C0 to C7 are the capture banks,
T0 and T1 the twiddle banks, A0 to A7 the average banks and D0 and D1 the
delay line. D0 and D1 (28 um tall) sit in row S, against the south edge, and
A2 and A3 stand on them and share their channel. The three macro rows take
3 x 42 = 126 um of the 213.8 um core height, and A2 and A3 reach 28 um into
the data band, which leaves about 87 um for the FFT band and the data band
together.

Up to release 1.0, D0 and D1 stood on A2 and A3. The register files are read
and written in every cycle, and with their Liberty power (5.9 mW each) they
were the worst point of the sign-off IR check, at 3.70%. Beside the fed south
edge their current crosses the least grid, and A2 and A3 draw 0.2 mW each
once their clocks are gated (``runs/13_power_diagnosis.rst``).

Macro pairs and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its pins on one vertical edge, on M4. The macros are
therefore placed in mirrored pairs, one R0 and one MY, with the pin edges
facing a shared vertical channel of at least 14 um. The channels of N1 and N2
are aligned, so the wires of N1 run down through the N2 channel into the FFT
band. A macro either touches the core edge or has at least 14 um of rows
beside it. The widths of the rows in the 171.5 um core are:

==========  ==================================================  =========  ==========
Row         Contents                                            Width      Left over
==========  ==================================================  =========  ==========
N1          2 pairs of 256x64: 4 x 16.72 + 2 x 14               94.9 um    76.6 um
N2          2 pairs of 256x64 and T0, T1: 94.9 + 2 x 8.36 + 14  125.6 um   45.9 um
S           4 pairs of 256x32: 8 x 8.36 + 4 x 14                122.9 um   48.6 um
==========  ==================================================  =========  ==========

In row S the 48.6 um left over widens the channels. The averager and peak
search sit in the channel between A3 and A4, which is 39.8 um wide in run 10,
and transmit stage 2 goes near the south pins.

Horizontal wiring over the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a macro M6 is the only horizontal signal layer. A 42 um row holds
42 / 0.064 = 656 M6 tracks. Straps may take up to 20% of them, which leaves
525, and the global router's layer adjustment of 0.25 leaves about 394 for
signals. Each average bank has 64 data nets (32 in, 32 out) and shares about
10 address and control nets. With the averager at the east end of row S, the
cut beside A7 would carry 8 x 64 + 10 = 522 nets against 394 tracks. With the
averager between A3 and A4 no cut carries more than 4 x 64 + 10 = 266 nets,
which is 68% of the tracks. No bank's wires cross more than three other banks.

Pins
~~~~

============  ===========================================================
Edge          Pins
============  ===========================================================
west          ``clk_dsp``, ``rst_dsp_n``, ``din_data``, ``din_valid``
east          ``dout_data``, ``dout_valid``, ``dout_freq``, ``dout_phase``,
              ``dout_lock``
north         ``clk_cfg``, ``rst_cfg_n``, ``cfg_*`` above the configuration
              logic, ``txb_in_*`` above the C6 to C7 channel
south         ``txb_out_*`` at the same x as ``txb_in_*``, ``scan_*``
============  ===========================================================

The sample, estimate and lock pins are centred on the data band, which runs
straight from the west pins to the east pins. Its only macros are A2 and A3
at its west end, so the sample bus crosses no macro row. At
one pin every second 48 nm track, the 129 input pins need 12.4 um of edge and
the 178 output pins 17.1 um, both well inside the data band.

The 257 transmit pins need 24.7 um at the same spacing, so the group is
centred on the C6 to C7 channel and reaches over the pin edges of C6 and C7.
The bus runs down on M5 and M7, which the macros leave free. Over those
24.7 um, M5 has 514 tracks, and 360 of them remain after 30% straps, enough
for 257 wires without M7.

Transmit stage 1
~~~~~~~~~~~~~~~~

No cell can be placed under rows N1 and N2, so transmit stage 1 sits in the
FFT band right under the C6 to C7 channel, 2 x 42 = 84 um from its pins. The
input budget leaves 941 - 470 - 28 = 443 ps from the pin to the register, or
about 440 ps once the flop's setup time is taken off. With the kit's wire
figures for M5 (19.3 ohm and 0.172 fF per um), 84 um is 1.62 kohm and 14.4 fF,
an Elmore delay of 0.5 x 1.62 kohm x 14.4 fF = 12 ps (estimate). Even with
the driver's delay and the 5% derate the wire uses only a small part of the
budget. Stage 2 sits in row S next to the south pins, so the 443 ps on the
output side covers little more than the flop's clock-to-output. Every other
data port has its boundary register next to its pins.

Clocks and modes
----------------

==============  =============  ===============  =================================================
Clock           Period         Uncertainty      Logic
==============  =============  ===============  =================================================
``clk_dsp``     941 ps         28 ps setup,     data path, tracker, NCO, transmit pipe,
                (1.0625 GHz)   8 ps hold        acquisition through its clock gate
``clk_cfg``     2,500 ps       75 ps setup,     packet parser and reply former
                (400 MHz)      8 ps hold
==============  =============  ===============  =================================================

====================  ======================  ===============================  ==============
Mode                  Constraints             Clocks                           ``scan_en``
====================  ======================  ===============================  ==============
``func``              constraints/func.sdc    941 ps and 2,500 ps              0
``shift``             constraints/shift.sdc   both at 10 ns (100 MHz)          1
====================  ======================  ===============================  ==============

The acquisition unit has its own clock gate, a kit ICG behind ``clock_gate``
with its test enable on ``scan_en``. The gate is open while a frame is
captured, transformed or averaged and while the peak search runs. It is also
open while a twiddle write is pending, because the twiddle banks are on the
gated clock and would otherwise miss the write, and while the synchronized
``rst_dsp_n`` is asserted, because the gated flops have synchronous resets.
The enable is registered, so the gate follows its conditions one cycle late,
and the reset length allows for that. No generated clock is defined on the
gate output.

Each acquisition SRAM has a second gate of the same kind in its wrapper, fed
from the acquisition clock, with the macro's chip enable as its enable. The
chip enable is a pin register on the same clock, so the gate opens for
exactly the edge at which the macro reads or writes. The kit's views charge
1.345 pJ on each clock edge, idle or not, so this takes the 18 macros from
44.1 mW to about 8 mW in the sign-off count. The tree step takes every
macro clock pin off the tree and afterwards feeds it from a buffer of the
size of the leaf buffer that clocks the nearest register on its clock, on
that leaf buffer's input, with the gate between the buffer and the macro.
The gate is swapped to ICGx8DC there, since the synthesized ICGx2 drives the
25 fF macro clock pin at 117 ps of slew at SS. The macro is then clocked one
gate delay, 50 to 85 ps at SS, after its registers, which costs hold buffers
at its inputs and leaves its read paths a full cycle. The delay-line
register files are read and written in every cycle and keep the free clock.

The two clocks are asynchronous. Configuration crosses each way through a
toggle handshake whose data is held until the far side has taken it, with
two-flop synchronizers on the toggles. The constraints bound each crossing
with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``,
and never with clock groups, so the bound is still checked. The held data
must settle before the synchronized toggle is used, which takes two cycles of
the receiving clock, 1,882 ps into ``clk_dsp`` and 5,000 ps into ``clk_cfg``.
A bound of one ``clk_dsp`` period (941 ps) is planned for every crossing path,
half of the shorter of the two.

Both resets are synchronized in their own domain and also into the other
domain, and both ends of every handshake are held in reset while either
domain is in reset. The reset rules and minimum lengths are in the interface
document.

Metal stack and power grid
--------------------------

A script in ``flow/`` derives the reduced technology at build time from the
kit's files. It removes M8, M9, V7 and V8 from the technology LEF, the RC
settings, the track set and the router and grid layer lists, and changes
nothing else, so the kit's DRC and LVS decks apply as they are. Signals and
clocks route on M2 to M7.

The grid (``flow/pdn.tcl`` and ``flow/pdn_grid.tcl``) is built from M1 and M2
followpin rails, vertical straps on M5 and M7 over the rows and the macros,
and horizontal M6 straps that tie the layers together. Each pitch holds one
VDD and one VSS strap. The M5 and M7 straps are the widest that pdngen takes
below the deck's maximum widths.

=====  ==========  ==========  ==========  =======================  ===================
Layer  Direction   Width (um)  Pitch (um)  Straps per net           Tracks taken
=====  ==========  ==========  ==========  =======================  ===================
M5     vertical    0.408       2.208       77                       about half, no cap
M6     horizontal  0.288       10.88       19 or 20, and one tie    8.1%, at most 20%
                                           inside each edge
M7     vertical    0.544       4.864       35                       28.6%, at most 30%
=====  ==========  ==========  ==========  =======================  ===================

The track shares are those of run 10 (``make metrics``), before the edge ties
were added. Counted as ``flow/pdn.tcl`` counts them, the ties take M6 from
9.4% to 10.2% of its tracks (run 11). The M7 straps are the block's supply
pins and continue the chip grid. Since there is no layer above M7, the chip
can only feed these straps where they cross the north and south edges, and
the IR analysis takes exactly those points as sources.

Static IR budget
~~~~~~~~~~~~~~~~

The limit is 3% of 0.63 V, or 18.9 mV on each rail at SS. Every milliampere
enters at a strap end on the north or south edge and runs along the vertical
straps to the cell or macro that draws it, so the drop grows towards the
middle of the die.

The budget takes the power of run 10's routed layout at SS with the
workload's activity, with each SRAM at the specification's figure (1.5 mW per
256x64, 0.9 mW per 256x32 and 0.6 mW per 64x64) in place of its Liberty
power, as ``make ir-drop`` does. Run 11 splits it by kind and by unit, and
counts a gate to the unit of the registers that it feeds. The logic's power
rests on the typical-only SRAM views, so every figure in this section is an
estimate.

==========================  =====
Power by kind               mW
==========================  =====
SRAMs, specification        22.2
logic                       14.3
register clock pins         10.1
clock tree                  4.8
register data pins          1.4
hold buffers                1.4
leakage                     0.8
total                       55.1
==========================  =====

==================================  =====
Power by unit, without the SRAMs    mW
==================================  =====
``u_dp``                            8.7
``u_acq``                           7.0
``u_pil``                           5.3
clock tree                          4.8
output registers at the top level   2.5
``u_nco``                           1.5
``u_txb``                           1.5
port buffers                        1.0
the rest                            0.6
total                               32.9
==================================  =====

The parts are rounded. The sign-off command's own ``ir`` check takes each
SRAM's Liberty power instead, which charges 1.345 pJ on every clock edge.
Up to release 1.0 that gave 55.9 mW for the SRAMs and 3.7% at the delay
line's register files. With a clock gate at each acquisition SRAM and the
register files in row S, run 89 counts 19.5 mW for the SRAMs and 54.0 mW in
all, and the check gives 2.41% on VDD and 2.31% on VSS
(``runs/13_power_diagnosis.rst``, ``runs/89_release.rst``). ``make ir-drop``
keeps the specification's SRAM powers as a second count.

Most of the logic sits between y = 40 and 130 um. The SRAMs draw their
current in four bands (specification's powers, release 1.1 floorplan):

==========  ===================  ==========  ===========  ==========
Row         Macros               Power       Current      y (um)
==========  ===================  ==========  ===========  ==========
S           6 x 256x32,          6.6 mW      10.5 mA      0 to 42
            2 x 64x64
data band   2 x 256x32           1.8 mW      2.9 mA       29 to 71
N2          4 x 256x64, 2 x      7.8 mW      12.4 mA      150 to 160
            256x32
N1          4 x 256x64           6.0 mW      9.5 mA       190 to 200
total                            22.2 mW     35.2 mA
==========  ===================  ==========  ===========  ==========

We model each rail as a line of vertical straps fed at both ends. A strap of
width ``w`` on a layer of sheet resistance ``R`` has ``R / w`` ohm per um, so
``n`` straps per net give ``R / (n w)``:

- M7: 0.401 / (35 x 0.544) = 0.0211 ohm per um of height,
- M5: 0.463 / (77 x 0.408) = 0.0147 ohm per um,
- both in parallel: ``r`` = 0.0087 ohm per um.

The block draws ``I`` = 55.1 mW / 0.63 V = 87.5 mA on each rail, and each of
the 70 strap ends of a net feeds about 1.25 mA. Spread evenly over the height
``H`` = 214.9 um and fed from both ends, a current drops ``I r H / 8`` in the
middle, 87.5 mA x 0.0087 x 214.9 / 8 = 20.4 mV, which alone is over the
limit. With run 10's instance powers at their placed heights the same line
model gives 21.3 mV. The SRAMs near the edges send little current through the
middle, but the logic sits around it.

The analysis of the layout is lower. On both nets the mean drop of the cells
rises by 13.5 mV from the edges to the middle (run 11, on the run 10 layout),
about a third below the line model. We have not traced that difference, and
the budget takes the layout's figure. Runs of ``scripts/ir_drop.tcl`` on the
run 10 layout with ``IR_IDEAL``, which sets the resistance of a group of
layers to nearly zero, split the worst drop further (run 11):

=================================================  ============  ============
Part of the worst drop                             VDD (mV)      VSS (mV)
=================================================  ============  ============
rails and stacks, M1 to M4 and V0 to V4            1.68          1.48
M6 ties, V5 and V6                                 3.9           4.3
M5 and M7 straps, edge to middle                   13.5          13.5
M7 alone down to the first VDD tie, run 10 grid    4.6
worst drop, run 10 grid (``make ir-drop``)         22.87         18.30
worst drop, edge ties (run 11)                     16.12         15.24
limit                                              18.9          18.9
=================================================  ============  ============

The parts come from separate analyses and from different points, so they add
up to the worst drop only roughly.

VDD dropped 4.6 mV more than VSS everywhere on the run 10 grid. Down to the
first M6 tie of its net, M7 alone carries a strap end's 1.25 mA, and only
below that tie do the M5 straps take their share. The regular M6 pattern put
the first VDD tie 11 um inside the die at the north edge and 8 um at the south
edge, against 5.7 and 2.5 um for VSS. The grid therefore has one M6 tie per
net just inside each edge. On the run 10 placement that gives 16.12 mV on VDD
and 15.24 mV on VSS (run 11, ``scripts/ir_drop.tcl`` with ``IR_GRID``), which
leaves 2.8 and 3.7 mV of the limit.

Every part of the drop scales with the current. At the same distribution the
2.8 mV left on VDD allows about 17% more power, roughly 9 mW. Logic added
mid-die uses that margin fastest, so a change of that kind is checked with
``make ir-drop`` on its own layout.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the main flavour, for flops and clock buffers too. SLVT goes only where
a path needs it and stays at or below 25% of instances. RVT serves relaxed
logic.

Electrical limits
~~~~~~~~~~~~~~~~~

The kit's Liberty limits slew at 320 ps and neither it nor the SDC limits
fanout. Each repair is made on estimated wires, and a long net with many loads
can meet the slew limit on the estimate and miss it on the extracted wires
(run 14: 327 ps at FF on a 68-load net). Every net is therefore held to 40
loads in the placement, tree and route repairs, each repair runs twice so
that the nets made by the fanout repair are checked for slew too, and
``scan_en`` is freed for them: each mode holds it constant, but it
switches between capture and shift. Setup repair keeps buffers and sizes
them, so that the bound holds on critical paths. The route stage repairs
slew with a 15% margin on the global-route wires (``runs/15_release.rst``).

Timing budgets
--------------

Ports
~~~~~

Port delays count from the mean clock arrival at the block's registers, so
the insertion delay does not eat into them, but the spread of the port
registers around that mean does. The minimum delay is 0, every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. What is left
inside the block, before setup time, clock-to-output and register skew, is
the period less the outside delay and the setup uncertainty:

===============================  =========  ===============  ===========  ==========================
Interface                        Period     Outside delay    Left inside  Path inside
===============================  =========  ===============  ===========  ==========================
west, ``din_*``                  941 ps     425 ps           488 ps       pin to input register
east, ``dout_*``                 941 ps     375 ps           538 ps       output register to pin
north, ``txb_in_*``              941 ps     470 ps           443 ps       84 um wire to stage 1
south, ``txb_out_*``             941 ps     470 ps           443 ps       stage 2 to pin
north, ``cfg_*`` in and out      2,500 ps   1,000 ps         1,425 ps     pin to register or back
south, ``scan_*`` (shift)        10 ns      5 ns             4,925 ps     pin to chain flop
===============================  =========  ===============  ===========  ==========================

Latency
~~~~~~~

The pilot path runs from the input register to the rotator phase register and
may take at most 64 cycles, because the delay line holds 64 sets. It includes
the CIC's group delay. The CIC is third order with a decimation of 16, so its
impulse response covers 46 sets and its centre lies 22.5 sets before the last
set ``Tj`` of estimate ``j``. The starting budget is:

================================================  ======
Pilot path stage                                  Cycles
================================================  ======
input register and pilot copy                     2
mixer phase, sine and cosine                      2
mixer multiply and lane sum                       3
CIC integrators, decimation and combs             6
CORDIC, two iterations a cycle                    9
phase difference and loop filter                  3
NCO load or step, lane phases, sine and cosine    4
rotator phase register                            1
pipeline after set ``Tj``                         30
CIC group delay                                   22.5
total from the centre of the CIC window           52.5
================================================  ======

The RTL works in whole sets, so the specification takes the reference set
``rj = Tj - 22``. The window centre lies at sample ``4*Tj - 88.5``, half a
sample before lane 0 of ``rj``, and the NCO load value carries a half-sample
term for that difference. The specification counts 53 cycles from ``rj``, or
31 after ``Tj``, which is one more than the starting table above. That leaves
64 - 53 = 11 cycles spare. No stage is added to this path beyond that,
because the delay line cannot cover it.

The data path is the input register, the write register, ``D`` cycles of
delay, the read register, three rotator stages and the output register, or
``D + 7`` cycles from west to east. Set ``rj`` reaches the read register
``D + 3`` cycles (input register, write register, ``D``, read register,
counted as for the data path latency), and that is when its phase must be in
the rotator phase register. Hence ``D0 + 3 = 53`` gives the reset value
``D0 = 50``, and the data path takes ``D0 + 7 = 57`` cycles against the limit
of 72. The largest setting, ``D = 64``, gives 71.

Acquisition time
~~~~~~~~~~~~~~~~

A transform of both frames has 11 stages of 1,024 butterflies each. With
``FFT_MULTS = 1`` the engine reads a word pair every second cycle and
multiplies the X and Y halves in turn, so a transform takes 11 x 1,024 x 2 =
22,528 cycles plus a pipeline drain at each of the 11 stage boundaries. With
``FFT_MULTS = 2`` X and Y are multiplied together and a butterfly issues every
cycle, 11 x 1,024 = 11,264 cycles plus the drains. That needs a bank schedule
in which the pair being read and the pair being written never share a bank.
With one multiplier a frame takes at least 512 + 22,528 = 23,040 cycles
(21.7 us at 941 ps) before drains and the averaging pass, so the reset depth
of 4 frames takes at least 92,160 cycles and the maximum of 256 frames at
least 5.6 ms. The first synthesis (run 01) gave 61,458 instances with one
multiplier and 68,080 with two, so ``FFT_MULTS`` is 1.

Scan
----

Scan is full and on the positive edge only, with synchronous resets and every
chain inside one clock domain. The kit's scan flop has only an inverted
output, so the chains invert. No chain may hold more than 1,000 flops, which
also bounds a chain load to 1,000 x 10 ns = 10 us in shift mode. The
``clk_cfg`` domain holds the parser, the reply former and its half of the
crossings, a few hundred flops, so one chain serves it. Nine chains on
``clk_dsp`` take up to 9,000 flops, which covers the expected count: the
transmit pipe alone has 2 x 257 = 514 flops and the macro read registers 960.
That gives 10 chains, ``scan_in[9:0]`` and ``scan_out[9:0]``, with chains 0
to 8 on ``clk_dsp`` and chain 9 on ``clk_cfg``. The RTL of release 1.2 has
8,434 flops, stitched into nine ``clk_dsp`` chains of 906 or 907 flops and
one ``clk_cfg`` chain of 274 (run 89).

Figures measured by the project
-------------------------------

The sign-off command does not measure every target, so the project's own
scripts measure the SLVT share, the utilization, the M6 and M7 strap track
shares, any shape on M8, M9 or their vias in the GDS and DEF, the pilot-path
latency, the clock skew and insertion delay, the scan chain flush and the
four-state reset check. Their results are recorded in ``runs/``.
