Timing model check: the slice's Liberty against the routed slice
================================================================

The top is timed through the slice's timing models, ``mds_slice_ss.lib``,
``mds_slice_tt.lib`` and ``mds_slice_ff.lib``, so an arc that the model gets
wrong moves every top path through a slice pin. ``make check-model`` times the
routed slice itself at each corner, one corner a session, and compares every
boundary arc of the model with the same paths. Its inputs are the slice's final
database, the extraction after the routed repair (``5_2_eco.spef``) and the
three models written from them; ``MODEL_DB``, ``MODEL_SPEF`` and ``MODEL_LIB``
can name frozen copies instead.

How the flat side is timed
--------------------------

The flat side reads the functional constraints as the views were written,
without ``set_driving_cell``, so neither side counts a driver on the clock port.
It drops the port delays and times every input from the clock edge at its port,
releases ``scan_en`` so that the scan paths are timed as the model keeps them,
propagates the clock, sets no clock uncertainty and loads every output with the
constraints' 10 fF. Every input and the clock port are driven with an ideal
edge and then with 40 ps, and the Liberty tables are read at the same points.
Each input gives a setup and a hold constraint for each edge, each output a
late and an early clock-to-output delay, and the clock port the latest and
earliest insertion delay over the 8,314 register and SRAM clock pins.

The model's check arcs match the derated flat timing, and its delay and
clock-tree arcs match the nominal one. At SS, the late clock-to-output of
``cmd_valid`` is 500.01 ps in the model at 10 fF, 500.04 ps flat without
derates and 525.04 ps with them. The setup of ``wr_valid`` is 6.90 ps on both
sides, with derates and without the 30 ps of uncertainty. The model therefore
leaves the delay arcs to the top's own 5% derates and the uncertainty to the
top's clock, and the flat side takes its checks with derates and its delays
without.

A timing tool that reads the model looks an output's clock-to-output and
slew tables up at the load outside the slice plus the output pin's own
capacitance, which the model gives as the slice's wire from the port buffer
to the pin. The check does the same. For ``rsp_data[194]`` at SS the model
gives the pin 5.045 fF, so a timing tool with 10 fF outside looks the late
rising table up at 15.045 fF (``report_dcalc`` in OpenSTA) and reads
486.24 ps, against 486.05 ps in the flat slice.

A difference counts when it is over 5 ps and over 2% of the flat figure.
Table interpolation alone stays within 0.1 ps on the checks at the ideal edge.

Results
-------

Figures from ``make check-model`` on the views of the layout of flow run
``slice-7`` (the slice of release 1.0), in ps, the largest difference (model
less flat) of each class at either edge and either slew:

========================= ============ ============ ============
Class                     SS           TT           FF
========================= ============ ============ ============
Input setup               -2.30        -2.31        -2.32
Input hold                +0.01        +0.01        +0.01
Clock-to-output, late     +1.03        +0.51        +0.57
Clock-to-output, early    -0.51        -0.36        -0.27
Insertion delay           0.00         0.00         0.00
Arcs over limit           0 of 13,008  0            0
Verdict                   PASS         PASS         PASS
========================= ============ ============ ============

::

    class        slew   arcs   over    largest    liberty       flat  port
    setup          40   1926      0      -2.30     -68.05     -65.75  wpull_valid rise
    late            0   1324      0      +1.03     558.79     557.77  wdata_data[229] rise
    early           0   1324      0      -0.51     499.13     499.65  wdata_data[127] fall
    tree_late       0      2      0      +0.00     305.72     305.72  clk_core rise
    MODEL CHECK PASSED at ss: 13008 arcs within the limit

Every input check agrees within 2.4 ps, every clock-to-output within 1.1 ps
and the insertion delay within 0.01 ps (305.7 ps late and 283.2 ps early at
SS with an ideal clock edge, 221.1 and 186.2 at TT, 172.6 and 148.1 at FF).

An earlier reading
------------------

The first version of the check looked the output tables up at the outside
load alone, without the output pin's own capacitance. On the same views it
then found the model's clock-to-output up to 14.23 ps short at SS on 41 of
13,008 arcs (31 at TT, 24 at FF), on the outputs whose port buffer stands
furthest from its pin (bits of ``rsp_data`` and ``wdata_data``, and
``wpull_ready``), and the shortfall fell by about 2.6 ps for each fF of that
wire, which is the slope of the tables. The cause lay in the check, not in the
model: the model carries that wire as the pin's capacitance, and a timing tool
adds it to the load. A copy of the SS model with ``rsp_data[194]``'s
capacitance set to 0 gives the earlier figure again (below). Output port
buffers placed at their pins (flow run ``slice-8``, the record "Closure pass")
had been tried on the earlier reading; they are not needed.

A bad model
-----------

The check was run once on a copy of the SS model whose ``cmd_ready`` setup
table, rising edge, had 30 ps added to every value, and once on a copy whose
``rsp_data[194]`` had its capacitance set to 0:

::

    model check: setup           0   1926      1     +30.00      56.13      26.13  cmd_ready rise
    MODEL CHECK FAILED at ss: 77 of 13008 arcs over the limit, 0 missing

    model check: over: late rsp_data[194] rise at 0 ps, liberty 472.04, flat 486.05, -14.01 ps
    model check: over: early rsp_data[194] rise at 0 ps, liberty 455.55, flat 469.78, -14.23 ps
    MODEL CHECK FAILED at ss: 8 of 13008 arcs over the limit, 0 missing

(The first of these ran with the earlier version of the check, hence the
77 arcs over.)

The comparison script was also run by hand on a missing Liberty file, a table
with a semicolon in its values, a copy without the ``ecc_enable`` pin, the FF
model given as SS, and a flat file cut off in mid-line. Each failed with its
cause.

Not checked
-----------

The minimum period, the minimum pulse width and the model's input pin
capacitances are not compared, nor the shift mode's constraints. The output
pins' capacitances are used as a timing tool uses them, and not compared with
the extracted wires on their own. The check is part of ``make checks``.
