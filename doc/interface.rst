Nakuru-FOE interface
====================

This page gives what is seen at the ports of ``foe`` and through its
registers, fully enough to verify the block from. The arithmetic behind the
data ports is given in the specification.

Ports
-----

===================  ===  =====  =====  =========  ==============================
Port                 Dir  Bits   Edge   Clock      Budget (ps, from mean arrival)
===================  ===  =====  =====  =========  ==============================
``clk_dsp``          in   1      west              1.0625 GHz, 941 ps in the SDC
``rst_dsp_n``        in   1      west   async      active low
``din_data``         in   128    west   clk_dsp    input 425
``din_valid``        in   1      west   clk_dsp    input 425
``dout_data``        out  128    east   clk_dsp    output 375
``dout_valid``       out  1      east   clk_dsp    output 375
``dout_freq``        out  24     east   clk_dsp    output 375
``dout_phase``       out  24     east   clk_dsp    output 375
``dout_lock``        out  1      east   clk_dsp    output 375
``txb_in_data``      in   256    north  clk_dsp    input 470
``txb_in_valid``     in   1      north  clk_dsp    input 470
``txb_out_data``     out  256    south  clk_dsp    output 470
``txb_out_valid``    out  1      south  clk_dsp    output 470
``clk_cfg``          in   1      north             400 MHz
``rst_cfg_n``        in   1      north  async      active low
``cfg_in_data``      in   32     north  clk_cfg    input 1000
``cfg_in_valid``     in   1      north  clk_cfg    input 1000
``cfg_in_ready``     out  1      north  clk_cfg    output 1000
``cfg_out_data``     out  32     north  clk_cfg    output 1000
``cfg_out_valid``    out  1      north  clk_cfg    output 1000
``cfg_out_ready``    in   1      north  clk_cfg    input 1000
``scan_en``          in   1      south  both       half the shift period
``scan_in``          in   10     south  both       half the shift period
``scan_out``         out  10     south  both       half the shift period
===================  ===  =====  =====  =========  ==============================

Scan chains 0 to 8 are on ``clk_dsp`` and chain 9 on ``clk_cfg``. The RTL
holds ``scan_out`` low, and the flow stitches the chains. ``scan_en`` is 0 in
functional mode.

Both configuration streams are valid/ready: a word moves on a rising edge of
``clk_cfg`` at which valid and ready are both high. ``cfg_in_ready`` is low
while either domain is in reset, as the synchronized resets see it. It falls
within two ``clk_cfg`` cycles after ``rst_cfg_n`` falls, and within two
``clk_dsp`` and three ``clk_cfg`` cycles after ``rst_dsp_n`` falls. A request
taken in that window is ended by the reset, as given under `Resets`_. Every
other output with a reset value takes it within three cycles of its own clock
after its own reset falls (``cfg_out_valid`` after ``rst_cfg_n``, and
``dout_valid``, ``dout_lock`` and ``txb_out_valid`` after ``rst_dsp_n``), and
after power-up no output is defined before then. Both clocks must run while
either reset is low.

Packets
-------

A header word has bit 31 set, and every payload word has it clear. The parser
discards words until it sees a header.

Request header:

=========  ===============================================================
Bits       Field
=========  ===============================================================
31         1
30:28      opcode
27:16      word count (twiddle load only, 1 to 512; ignored otherwise)
15:0       register address, or first twiddle index (ignored and echoed for an estimate)
=========  ===============================================================

===========  ======  ========================  ===========================
Request      Opcode  Payload                   Reply payload (status OK)
===========  ======  ========================  ===========================
write        1       one word, value in 30:0   none
read         2       none                      one word, value in 30:0
twiddle      3       count words               none
estimate     4       none                      two words: frequency, phase
===========  ======  ========================  ===========================

A twiddle payload word holds ``C[i]`` in bits 31:16 and ``S[i]`` in bits
15:0, for ``i`` from the first index on. Both are at most 32,767, so bit 31 is
clear. The estimate reply gives ``f`` and ``L`` of the same estimate, each as
a 24-bit value in bits 23:0. Before the first estimate after ``rst_dsp_n`` both
words are 0.

Every complete request gets exactly one reply, in request order. A reply
header has bit 31 set, the opcode in 30:28, the status in 27:24, zeros in
23:16 and the request's address in 15:0. Payload words follow only with
status OK.

======  ========  ==================================================================
Status  Name      When
======  ========  ==================================================================
0       OK        done
1       BUSY      twiddle load while an acquisition runs, also when a new header
                  later cuts the load short. No word is written.
2       ERROR     cut short by a new header, unknown opcode, unknown or read-only
                  address, twiddle range past 511 or a count of 0
3       RESET     the request was ended by a ``rst_dsp_n`` reset before its reply
                  was assembled
======  ========  ==================================================================

A packet cut short by a new header gets an error reply, and the new header
starts the next packet. The words of a cut twiddle load that were taken before
the header are written. Payload words of a refused or erroneous request are
taken and discarded. A twiddle load refused at its header (BUSY, or ERROR for
its range) is answered as soon as it is refused, so the reply can come before
the rest of its payload.

A reply is assembled whole on ``clk_cfg`` before its first word is presented,
and once presented it is sent to the end whatever ``clk_dsp`` does. Only
``rst_cfg_n`` can cut it. While a reply waits for ``cfg_out_ready``, the block
takes at most one more word and then holds ``cfg_in_ready`` low. The ring must
therefore take replies while it sends, and ``cfg_out_ready`` must not wait for
the end of a packet.

Registers
---------

Registers live on ``clk_dsp`` and are at most 31 bits wide. Unused bits read
0.

=======  ===========  ====  ============  =====================================
Address  Name         Type  Reset         Fields
=======  ===========  ====  ============  =====================================
0x0000   ID           RO    0x00464F45    constant
0x0001   CTRL         WO    0             0: start an acquisition (reads 0)
0x0002   AVG_DEPTH    RW    3             7:0: frames minus one
0x0003   LOOP_GAIN    RW    0x0201        3:0: kp; 11:8: kf
0x0004   LOCK_TOL     RW    0x010000      23:0: lock threshold on ``|e|``
0x0005   DELAY        RW    50            6:0: D, 2 to 64
0x0006   ACQ_STATUS   RO    0             0: busy. 1: done, set at the end of
                                          the first acquisition and cleared only
                                          by ``rst_dsp_n``. 26:16: coarse bin
0x0007   STATUS       RO    0             0: lock (``dout_lock``)
=======  ===========  ====  ============  =====================================

A write of ``DELAY`` whose 31-bit value lies outside 2 to 64 is answered
ERROR and changes nothing. For a twiddle load that is out of range while an
acquisition runs, ERROR takes precedence over BUSY.
``AVG_DEPTH`` is read at each start, so a write during an acquisition takes
effect at the next one. ``LOOP_GAIN`` and ``LOCK_TOL`` take effect at the next
estimate.

Requests that meet on one resource
----------------------------------

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Twiddle load while an acquisition runs          BUSY, from the start until the peak search
                                                ends; the table is unchanged
Start while a twiddle load is being written     Cannot happen: packets are handled in
                                                order, and a start is a later packet
Start while an acquisition runs                 Ignored; the reply is OK
``AVG_DEPTH`` write during an acquisition       OK; used at the next start
Estimate read against an estimate update        Both words come from one estimate, the one
                                                before or the one after the update
Read of ``ACQ_STATUS`` as a search ends         Either the old or the new value, whole
Reply waiting under back-pressure               Held until taken; no new request is started
``DELAY`` write                                 ``dout_data`` undefined and ``dout_valid``
                                                low for 72 cycles
==============================================  ==========================================

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are asynchronous inputs. Each passes a
two-flop synchronizer in its own domain and is then used synchronously. Each
is also synchronized into the other domain. Both ends of the configuration
crossing are held in reset while either domain is in reset.

========================  ======================  ================================
Event                     Minimum low time        Effect
========================  ======================  ================================
``rst_dsp_n`` alone       40 ns                   clk_dsp logic to its reset state.
                                                  Every request without an
                                                  assembled reply when the reset
                                                  reaches the parser gets one
                                                  RESET reply, after the replies
                                                  already assembled. A request
                                                  taken whole before the fall but
                                                  not started also gets one RESET
                                                  reply. The parser then discards
                                                  words until a header.
``rst_cfg_n`` alone       40 ns                   parser and reply former cleared,
                                                  any reply cut; clk_dsp keeps
                                                  running; only a write already
                                                  handed to clk_dsp may land, and
                                                  it gets no reply
both                      40 ns                   everything to its reset state
========================  ======================  ================================

The ``rst_dsp_n`` reset reaches the parser at the end of the window given
under `Ports`_. A request has no assembled reply then if it is in flight or
still waiting for payload words, if it waits behind a reply or behind a
request in flight, or if it was taken in the window. A header that the parser
refuses by itself (an unknown opcode, or a twiddle load with a bad range or
count) can be answered ERROR within the window, and then gets no RESET reply.

The design needs about 11 ns (four ``clk_cfg`` cycles and one ``clk_dsp``
cycle), which the unit bench confirmed by sweeping the length with
synchronizers that take a change one cycle late. 40 ns covers the synchronizer
of the reset's own domain, the two flops of the
other domain (up to three cycles, 7.5 ns, on ``clk_cfg``), one handshake round trip and the
acquisition clock gate's one-cycle delay, with margin. The acquisition clock
gate is open while the synchronized ``rst_dsp_n`` is asserted, so gated
registers see their reset.

After ``rst_dsp_n``, ``dout_valid`` stays low until set 0 reaches the output
(``D + 7`` cycles). Let ``A`` be the first ``clk_dsp`` edge that samples
``rst_dsp_n`` low. From edge ``A + 11`` until set 0, ``dout_freq`` is 0, and
``dout_phase`` is 0 for every set up to set -8 and holds ``L(0)`` from set -7,
the reference set of estimate 0. Before edge ``A + 11`` neither port is
defined, as ``dout_data`` is not. After a reset in mid-traffic ``dout_data``
carries the delay line's last words until set 0, as the specification's
section on the delay line across a reset gives them. After power-up it is not
defined. The twiddle table is not cleared by reset and must be loaded before
the first acquisition. The average banks are rewritten by every acquisition's
first frame.
