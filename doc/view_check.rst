Hand-off view check
===================

``make views`` writes the hand-off views of ``foe`` from the final database: a timing model and
a SPEF for each of SS, TT and FF, the LEF abstract, the netlists, and one SDC for each mode.
``make view-check`` reads them back as the chip team will, each in a fresh OpenROAD session, and
holds them against the block itself. It fails when a view does not read, when the model and the
block differ by more than 5 ps at a port, or when a port budget is exceeded. The figures below
come from run 15, the release run of release 1.1 (``runs/15_release.rst``).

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
func   18,490           18,490        18,484          18,484       0          pass
shift  10,901           10,901        10,895          10,895       0          pass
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
differ from the block by 3.1 ps at most (run 15), so the 5 ps limit still catches a changed arc.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -27.6  -27.6         0.0      -4.8   425.0   228.2  ``din_data[108]``
``din_*``          hold             128.0  128.0         0.0     148.7     0.0   108.1  ``din_valid``
``txb_in_*``       setup             34.5   34.5         0.0      62.7   470.0   115.7  ``txb_in_data[9]``
``txb_in_*``       hold             175.7  175.7         0.0     195.2     0.0    61.5  ``txb_in_data[230]``
``cfg_in_*``       setup            277.9  277.9         0.0     299.3  1000.0  1032.9  ``cfg_in_valid``
``cfg_in_*``       hold             -12.9  -12.9         0.0      -2.5     0.0    87.3  ``cfg_in_valid``
``cfg_out_ready``  setup            279.3  279.3         0.0     301.3  1000.0  1030.9  ``cfg_out_ready``
``cfg_out_ready``  hold             -28.7  -28.7         0.0     -17.6     0.0   102.4  ``cfg_out_ready``
``scan_*``         setup             67.3   67.3         0.0      79.2   470.6   186.8  ``scan_in[5]``
``scan_*``         hold             122.2  122.2         0.0     143.6     0.0   100.5  ``scan_in[9]``
``dout_*``         clock-to-output  498.4  498.6        -0.3     523.6   375.0   279.4  ``dout_lock``
``txb_out_*``      clock-to-output  601.6  602.8        -3.1     633.0   470.0    75.0  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  318.1  318.3        -0.6     334.2  1000.0  1183.6  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  392.8  393.1        -0.3     412.8  1000.0  1105.0  ``cfg_in_ready``
``scan_out``       clock-to-output  496.5  496.8        -0.4     521.6   470.6   185.8  ``scan_out[7]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner SS, mean clock arrival 264.8 ps on ``clk_dsp`` and 92.8 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -45.9  -45.9         0.0     -29.6   425.0   311.2  ``din_data[108]``
``din_*``          hold             114.3  114.3         0.0     129.4     0.0    69.1  ``din_valid``
``txb_in_*``       setup             -8.9   -8.9         0.0      11.7   470.0   224.9  ``txb_in_data[9]``
``txb_in_*``       hold             132.1  132.1         0.0     146.6     0.0    51.9  ``txb_in_data[28]``
``cfg_in_*``       setup            184.5  184.5         0.0     199.8  1000.0  1152.6  ``cfg_in_valid``
``cfg_in_*``       hold              -0.2   -0.2         0.0       7.5     0.0    57.0  ``cfg_in_valid``
``cfg_out_ready``  setup            196.5  196.5         0.0     212.7  1000.0  1139.7  ``cfg_out_ready``
``cfg_out_ready``  hold             -12.8  -12.8         0.0      -4.5     0.0    69.1  ``cfg_out_ready``
``scan_*``         setup             52.2   52.2         0.0      61.6   470.6   272.8  ``scan_in[5]``
``scan_*``         hold             115.0  115.0         0.0     131.4     0.0    67.2  ``scan_in[6]``
``dout_*``         clock-to-output  365.4  365.7        -0.3     383.9   375.0   360.8  ``dout_lock``
``txb_out_*``      clock-to-output  439.6  440.7        -2.8     462.8   470.0   187.0  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  229.0  229.2        -0.6     240.7  1000.0  1256.9  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  286.0  286.3        -0.3     300.6  1000.0  1197.0  ``cfg_in_ready``
``scan_out``       clock-to-output  366.8  367.0        -0.4     385.4   470.6   263.8  ``scan_out[7]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner TT, mean clock arrival 206.5 ps on ``clk_dsp`` and 72.6 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -53.7  -53.7         0.0     -40.8   425.0   355.2  ``din_data[108]``
``din_*``          hold             105.7  105.7         0.0     117.7     0.0    48.0  ``din_data[91]``
``txb_in_*``       setup            -34.0  -34.0         0.0     -17.6   470.0   287.1  ``txb_in_data[9]``
``txb_in_*``       hold             118.2  118.2         0.0     130.2     0.0    35.6  ``txb_in_data[28]``
``cfg_in_*``       setup            134.0  134.0         0.0     145.9  1000.0  1218.1  ``cfg_in_valid``
``cfg_in_*``       hold              10.0   10.0         0.0      16.3     0.0    36.8  ``cfg_in_data[10]``
``cfg_out_ready``  setup            154.7  154.7         0.0     167.7  1000.0  1196.2  ``cfg_out_ready``
``cfg_out_ready``  hold              -6.8   -6.8         0.0       0.0     0.0    53.1  ``cfg_out_ready``
``scan_*``         setup             41.9   41.9         0.0      49.7   470.6   320.0  ``scan_in[3]``
``scan_*``         hold             110.0  110.0         0.0     123.1     0.0    42.7  ``scan_in[6]``
``dout_*``         clock-to-output  291.6  291.8        -0.3     306.4   375.0   405.6  ``dout_lock``
``txb_out_*``      clock-to-output  345.3  346.6        -3.1     363.9   470.0   253.1  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  178.8  179.0        -0.6     188.0  1000.0  1298.1  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  224.1  224.4        -0.3     235.7  1000.0  1250.4  ``cfg_in_ready``
``scan_out``       clock-to-output  294.7  294.9        -0.3     309.7   470.6   306.7  ``scan_out[7]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner FF, mean clock arrival 173.8 ps on ``clk_dsp`` and 61.1 ps on ``clk_cfg``.

Using the model
---------------

Three properties of the model matter at the top:

- The arcs carry no OCV. The top's own derates must be applied to ``foe``, because OCV adds up
  to 31 ps to clock to output at SS (``txb_out_*``, 602 ps against 633 ps in run 15).
- The clock pins carry the clock-tree insertion as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (240 ps and 360 ps on ``clk_dsp`` at SS in run 10's model). Under a propagated clock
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
