Hand-off view check
===================

``make views`` writes the hand-off views of ``foe`` from the final database: a timing model and
a SPEF for each of SS, TT and FF, the LEF abstract, the netlists, and one SDC for each mode.
``make view-check`` reads them back as the chip team will, each in a fresh OpenROAD session, and
holds them against the block itself. It fails when a view does not read, when the model and the
block differ by more than 5 ps at a port, or when a port budget is exceeded. The figures below
come from run 14, the release run of release 1.1 (``runs/14_release.rst``).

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
differ from the block by 2.9 ps at most (run 14), so the 5 ps limit still catches a changed arc.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup             -5.0   -5.0         0.0      18.4   425.0   207.0  ``din_data[93]``
``din_*``          hold             123.7  123.7         0.0     144.3     0.0   110.5  ``din_valid``
``txb_in_*``       setup             21.9   21.9         0.0      48.7   470.0   131.8  ``txb_in_data[22]``
``txb_in_*``       hold             192.2  192.2         0.0     210.7     0.0    44.1  ``txb_in_data[211]``
``cfg_in_*``       setup            222.5  222.5         0.0     241.4  1000.0  1091.2  ``cfg_in_valid``
``cfg_in_*``       hold              -2.0   -2.0         0.0       8.0     0.0    76.4  ``cfg_in_valid``
``cfg_out_ready``  setup            281.9  281.9         0.0     303.9  1000.0  1028.7  ``cfg_out_ready``
``cfg_out_ready``  hold             -29.4  -29.4         0.0     -18.1     0.0   102.5  ``cfg_out_ready``
``scan_*``         setup             72.2   72.2         0.0      84.2   470.6   165.8  ``scan_in[0]``
``scan_*``         hold             107.8  107.8         0.0     130.8     0.0   103.9  ``scan_in[9]``
``dout_*``         clock-to-output  496.0  496.2        -0.3     521.0   375.0   280.0  ``dout_lock``
``txb_out_*``      clock-to-output  579.3  581.3        -2.9     610.4   470.0    95.6  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  321.9  322.1        -0.7     338.2  1000.0  1179.2  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  394.8  395.4        -0.6     415.2  1000.0  1102.2  ``cfg_in_ready``
``scan_out``       clock-to-output  502.9  503.1        -0.4     528.3   470.6   177.1  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner SS, mean clock arrival 262.8 ps on ``clk_dsp`` and 92.4 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -28.7  -28.7         0.0     -11.8   425.0   295.4  ``din_data[93]``
``din_*``          hold             111.2  111.2         0.0     126.1     0.0    70.6  ``din_data[70]``
``txb_in_*``       setup            -17.0  -17.0         0.0       2.6   470.0   236.0  ``txb_in_data[22]``
``txb_in_*``       hold             139.3  139.3         0.0     154.2     0.0    42.4  ``txb_in_data[211]``
``cfg_in_*``       setup            147.5  147.5         0.0     161.1  1000.0  1191.6  ``cfg_in_valid``
``cfg_in_*``       hold               7.4    7.4         0.0      14.8     0.0    49.5  ``cfg_in_valid``
``cfg_out_ready``  setup            196.9  196.9         0.0     213.1  1000.0  1139.6  ``cfg_out_ready``
``cfg_out_ready``  hold             -12.5  -12.5         0.0      -4.1     0.0    68.4  ``cfg_out_ready``
``scan_*``         setup             57.5   57.5         0.0      67.0   470.6   265.2  ``scan_in[0]``
``scan_*``         hold             101.3  101.3         0.0     118.3     0.0    78.3  ``scan_in[8]``
``dout_*``         clock-to-output  364.1  364.3        -0.3     382.5   375.0   360.4  ``dout_lock``
``txb_out_*``      clock-to-output  424.7  426.3        -2.6     447.7   470.0   200.2  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  231.9  232.1        -0.7     243.7  1000.0  1253.6  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  286.5  287.0        -0.5     301.4  1000.0  1195.9  ``cfg_in_ready``
``scan_out``       clock-to-output  371.7  371.9        -0.4     390.5   470.6   256.7  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner TT, mean clock arrival 204.7 ps on ``clk_dsp`` and 72.3 ps on ``clk_cfg``.

=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
Ports              Check            Model  Block  Difference  With OCV  Budget  Margin  Worst port
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================
``din_*``          setup            -40.7  -40.7         0.0     -27.4   425.0   343.6  ``din_data[93]``
``din_*``          hold             104.2  104.2         0.0     116.1     0.0    47.9  ``din_data[70]``
``txb_in_*``       setup            -35.6  -35.6         0.0     -20.9   470.0   292.1  ``txb_in_data[195]``
``txb_in_*``       hold             116.6  116.6         0.0     128.6     0.0    35.4  ``txb_in_data[17]``
``cfg_in_*``       setup            107.8  107.8         0.0     118.5  1000.0  1245.6  ``cfg_in_valid``
``cfg_in_*``       hold              12.3   12.3         0.0      18.2     0.0    34.6  ``cfg_in_valid``
``cfg_out_ready``  setup            154.4  154.4         0.0     167.3  1000.0  1196.8  ``cfg_out_ready``
``cfg_out_ready``  hold              -5.8   -5.8         0.0       1.0     0.0    51.9  ``cfg_out_ready``
``scan_*``         setup             46.9   46.9         0.0      54.9   470.6   317.3  ``scan_in[0]``
``scan_*``         hold             101.0  101.0         0.0     114.6     0.0    49.4  ``scan_in[8]``
``dout_*``         clock-to-output  291.9  292.1        -0.3     306.7   375.0   403.5  ``dout_lock``
``txb_out_*``      clock-to-output  335.9  337.4        -2.5     354.2   470.0   261.0  ``txb_out_data[34]``
``cfg_out_*``      clock-to-output  180.8  181.1        -0.6     190.1  1000.0  1295.8  ``cfg_out_valid``
``cfg_in_ready``   clock-to-output  223.7  224.3        -0.6     235.5  1000.0  1250.3  ``cfg_in_ready``
``scan_out``       clock-to-output  298.3  298.5        -0.4     313.5   470.6   301.1  ``scan_out[8]``
=================  ===============  =====  =====  ==========  ========  ======  ======  ====================

Corner FF, mean clock arrival 172.0 ps on ``clk_dsp`` and 60.9 ps on ``clk_cfg``.

Using the model
---------------

Three properties of the model matter at the top:

- The arcs carry no OCV. The top's own derates must be applied to ``foe``, because OCV adds up
  to 31 ps to clock to output at SS (``txb_out_*``, 579 ps against 610 ps in run 14).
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
