Hand-off view check
===================

``make views`` writes the hand-off views of ``foe`` from the final database: a timing model and
a SPEF for each of SS, TT and FF, the LEF abstract, the netlists, and one SDC for each mode.
``make view-check`` reads them back as the chip team will, each in a fresh OpenROAD session, and
holds them against the block itself. It fails when a view does not read, when the model and the
block differ by more than 5 ps at a port, or when a port budget is exceeded. The figures below
come from run 89, the release run of release 1.2 (``runs/89_release.rst``).

Constraints
-----------

Each mode's SDC (``foe_func.sdc``, ``foe_shift.sdc``) is written by ``write_sdc`` in a session
that holds the final database, its SPEF, the cell views of all three corners and the mode's own
SDC from ``constraints/``. The file holds plain commands only. The port budgets carry the
reference pin that the mode SDC measured, which is the register nearest the mean clock arrival
at every corner, and the units are stated with ``set_units -time ps -capacitance fF``.

The check reads each file alone onto ``foe.v`` with the SS cell views. It counts every finder
(``get_ports``, ``get_pins`` and the like) that matches nothing, and compares the constrained
endpoints with the count of the session that wrote the file.

=====  ===============  ============  ==============  ===========  =========  ======
Mode   Setup, written   Setup, read   Hold, written   Hold, read   Unmatched  Result
=====  ===============  ============  ==============  ===========  =========  ======
func   18,530           18,530        18,524          18,524       0          pass
shift  10,965           10,965        10,959          10,959       0          pass
=====  ===============  ============  ==============  ===========  =========  ======

Timing model
------------

Each corner takes two sessions. The first is the flat block: the final database with the
corner's cell views and its SPEF, and the functional SDC without its boundary drivers, as the
model was made. The second reads the reduced technology LEF, the cell LEFs, ``foe.lef`` and
``foe_<corner>.lib``, and places the model under a small top with the same constraints. In both,
port delays count from the clock edge at the clock port and the clocks are propagated.

At an input, setup is the period less the setup uncertainty and the required time at the port,
and hold is the required time less the hold uncertainty. For the model these are its check arcs
against the clock port. At an output, clock to output is the arrival at the port with the 5 fF
load of the SDC. Each row gives the worst port of its group.

``write_timing_model`` sets the SDC's derates aside while it works, so the model carries no
OCV. The block is therefore timed twice. *Block* is timed without derates and is compared with
the model (*Difference*, within 5 ps). *With OCV* has the sign-off derates. *Budget* is the
external delay of the SDC (the maximum input or output delay, and the minimum input delay of 0
for hold), and *Margin* is what is left against it, counted from the mean clock arrival as the
SDC counts, with the larger of the model and *With OCV*. The scan group holds ``scan_in`` only,
because ``scan_en`` is held at 0 in the functional mode and has no arc.

The setup and hold arcs are single values and agree exactly. The clock-to-output arcs are load
tables built from the last driver, which leave out the wire from the driver to the pin. They
differ from the block by 2.8 ps at most (run 89), so the 5 ps limit still catches a changed arc.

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

Corner SS, mean clock arrival 268.0 ps on ``clk_dsp`` and 94.3 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -24.3  -24.3         0.0      -6.3   425.0   285.1  ``din_data[45]``
``din_*``          hold             112.1  112.1         0.0     127.5     0.0    74.0  ``din_valid``
``txb_in_*``       setup            -28.4  -28.4         0.0     -10.4   470.0   244.1  ``txb_in_data[220]``
``txb_in_*``       hold             154.1  154.1         0.0     168.2     0.0    33.3  ``txb_in_data[242]``
``cfg_in_*``       setup            221.8  221.8         0.0     239.5  1000.0  1111.0  ``cfg_in_valid``
``cfg_in_*``       hold              -0.7   -0.7         0.0       7.3     0.0    59.1  ``cfg_in_data[7]``
``cfg_out_ready``  setup            238.0  238.0         0.0     256.6  1000.0  1094.0  ``cfg_out_ready``
``cfg_out_ready``  hold               9.0    9.0         0.0      16.7     0.0    49.7  ``cfg_out_ready``
``scan_*``         setup             48.8   48.8         0.0      57.9   470.6   270.8  ``scan_in[0]``
``scan_*``         hold             114.7  114.7         0.0     131.6     0.0    69.8  ``scan_in[7]``
``dout_*``         clock-to-output  399.5  399.7        -0.3     419.7   375.0   328.0  ``dout_lock``
``txb_out_*``      clock-to-output  438.2  439.6        -2.5     461.6   470.0   191.1  ``txb_out_data[42]``
``cfg_out_*``      clock-to-output  191.1  191.3        -0.6     200.9  1000.0  1298.5  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  291.7  292.0        -0.3     306.6  1000.0  1192.9  ``cfg_in_ready``
``scan_out``       clock-to-output  381.4  381.7        -0.3     400.7   470.6   251.3  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner TT, mean clock arrival 209.5 ps on ``clk_dsp`` and 74.4 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -39.9  -39.9         0.0     -25.7   425.0   337.4  ``din_data[45]``
``din_*``          hold             106.0  106.0         0.0     118.5     0.0    50.1  ``din_data[120]``
``txb_in_*``       setup            -42.6  -42.6         0.0     -27.5   470.0   294.2  ``txb_in_data[164]``
``txb_in_*``       hold             127.4  127.4         0.0     139.5     0.0    29.1  ``txb_in_data[242]``
``cfg_in_*``       setup            158.9  158.9         0.0     172.5  1000.0  1189.4  ``cfg_in_valid``
``cfg_in_*``       hold              10.3   10.3         0.0      16.6     0.0    38.5  ``cfg_in_data[7]``
``cfg_out_ready``  setup            178.6  178.6         0.0     193.0  1000.0  1168.9  ``cfg_out_ready``
``cfg_out_ready``  hold              16.1   16.1         0.0      22.3     0.0    32.8  ``cfg_out_ready``
``scan_*``         setup             38.8   38.8         0.0      46.5   470.6   318.9  ``scan_in[5]``
``scan_*``         hold             109.9  109.9         0.0     123.5     0.0    45.0  ``scan_in[7]``
``dout_*``         clock-to-output  315.3  315.5        -0.3     331.3   375.0   383.5  ``dout_lock``
``txb_out_*``      clock-to-output  356.2  357.6        -2.2     375.4   470.0   244.3  ``txb_out_data[42]``
``cfg_out_*``      clock-to-output  150.1  150.3        -0.6     157.8  1000.0  1330.3  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  228.0  228.3        -0.3     239.7  1000.0  1248.4  ``cfg_in_ready``
``scan_out``       clock-to-output  307.1  307.3        -0.3     322.7   470.6   296.4  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner FF, mean clock arrival 176.5 ps on ``clk_dsp`` and 63.1 ps on ``clk_cfg``.

Using the model
---------------

Three properties of the model matter at the top:

- The arcs carry no OCV. The top's own derates must be applied to ``foe``, because OCV adds up
  to 30 ps to clock to output at SS (``txb_out_*``, 576 ps against 606 ps in run 89).
- The clock pins carry the clock-tree insertion as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (233 ps and 337 ps for a rising ``clk_dsp`` at SS in run 89's model). Under a propagated clock
  the check arcs apply as written. Under an ideal clock OpenSTA takes the internal registers to
  be clocked at the ideal edge and moves the checks earlier by the insertion.
- Each output has a single clock-to-output arc, which is the latest path. With OCV the earliest
  path was up to 48 ps earlier at FF and 94 ps at SS in run 10's views (``cfg_in_ready``), so a hold check at the
  top against the model is optimistic by that much. The block meets its minimum output delay of
  0 on its own, and the top should hold its side to that budget.

Faults found
------------

The views first built for run 10 were written by a session in which
``extract_parasitics`` had filled the database but not the timer, so the model was made without
any wire parasitics. The comparison showed it at once: at SS the clock to output of
``dout_lock`` was 309 ps in the model and 550 ps in the block, and the mean ``clk_dsp`` arrival
was 175 ps instead of 265 ps. ``flow/views.tcl`` now reads the SPEF back before the model is
written, and the tables above come from views made that way.

The check was also run on a copy of the views with two faults: the SS setup arc of
``din_data[5]`` moved by 10 ps, and one reference pin in ``foe_func.sdc`` misspelled. It
failed on both::

    view_check: foe_func.sdc matches nothing: get_pins {u_acq.u_read_mux.bank_q[296]$_DFF_P_x/CLK}
    view_check: foe_func.sdc 17595 setup endpoints constrained, 18472 when written
    view_check: SS din_data[5] setup: model -93.5 ps, block -102.6 ps
    view_check: foe_SS.lib against the block at SS, 1 problem, FAIL
    view-check: FAIL

A missing view or a session that stops gives no result line, and the target fails on that too.
