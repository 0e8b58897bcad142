Timing model check: the slice's Liberty against the routed slice
================================================================

The top is timed through the slice's timing models, ``mds_slice_ss.lib``,
``mds_slice_tt.lib`` and ``mds_slice_ff.lib``, so an arc that the model gets
wrong moves every top path through a slice pin. ``make check-model`` times the
routed slice itself at each corner, one corner a session, and compares every
boundary arc of the model with the same paths. The inputs were the slice of run
``slice_3`` (slice-6 in ``runs.csv``): its final database, the extraction after
the routed repair (``5_2_eco.spef``) and the three models written from them,
taken as frozen copies and named through ``MODEL_DB``, ``MODEL_SPEF`` and
``MODEL_LIB``.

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

A difference counts when it is over 5 ps and over 2% of the flat figure.
Table interpolation alone stays within 0.1 ps on the checks at the ideal edge.

Results
-------

Figures from ``make check-model`` on the views of release 1.0 (run
``slice_6``, the layout of flow run ``slice-7``), in ps, the largest
difference (model less flat) of each class at either edge and either slew,
with the ports over the limit. The first run of the check, on the views of
``slice_3``, gave -13.71 and -14.27 ps on the clock-to-output classes at SS
and 16 ports over the limit.

========================= ============ ============ ============
Class                     SS           TT           FF
========================= ============ ============ ============
Input setup               -2.30        -2.31        -2.32
Input hold                +0.01        +0.01        -0.01
Clock-to-output, late     -14.02       -9.18        -6.69
Clock-to-output, early    -14.23       -9.57        -6.94
Insertion delay           0.00         0.00         0.00
Arcs over limit           41 of 13,008 31           24
Output ports over limit   12 of 662    8 of 662     5 of 662
Verdict                   FAIL         FAIL         FAIL
========================= ============ ============ ============

::

    class        slew   arcs   over    largest    liberty       flat  port
    setup          40   1926      0      -2.30     -68.05     -65.75  wpull_valid rise
    late            0   1324      9     -14.01     472.04     486.05  rsp_data[194] rise
    early           0   1324     14     -14.23     455.55     469.78  rsp_data[194] rise
    tree_late       0      2      0      +0.00     305.72     305.72  clk_core rise
    MODEL CHECK FAILED at ss: 41 of 13008 arcs over the limit, 0 missing

The findings below were first drawn from the views of ``slice_3``, and the
release's views repeat them. Every input check agrees within 1.9 ps, and the insertion delay within 0.01 ps
(284.7 ps late and 234.7 ps early at SS with an ideal clock edge). The
clock-to-output delays do not. The model is short at every corner, by 1.8 ps on
the median output at SS, and by up to 13.7 ps on the outputs over the limit:
nine bits of ``rsp_data``, six of ``wdata_data`` and ``wpull_ready``.

The shortfall follows the wire inside the slice between the output's port
buffer and its pin. Over the 662 outputs at SS the difference falls by about
2.6 ps for each fF of that wire (correlation -0.97). ``rsp_data[194]`` has
5.0 fF, because its buffer ``output5662`` stands 16 um west and 9 um south of
the pin, and ``wpull_ready`` has 5.5 fF. The model's load axis stands for the
whole load on the port buffer, but the top hands it only the load outside the
slice, so the capacitance and the delay of the slice's own wire to the pin drop
out. At the top, setup from these pins is therefore up to 13.7 ps optimistic
at SS, 9.5 ps at TT and 7.3 ps at FF, and hold from them is up to 14.3 ps
pessimistic. Port buffers placed at their pins would remove most of it; that
has not been tried.

A bad model
-----------

The check was run once on a copy of the SS model whose ``cmd_ready`` setup
table, rising edge, had 30 ps added to every value:

::

    model check: setup           0   1926      1     +30.00      56.13      26.13  cmd_ready rise
    model check: over: setup cmd_ready rise at 0 ps, liberty 56.13, flat 26.13, +30.00 ps
    MODEL CHECK FAILED at ss: 77 of 13008 arcs over the limit, 0 missing

===================================== ============ ============
Input at SS                           Setup over   Arcs over
===================================== ============ ============
Model of ``slice_3``                  0            75
Copy with ``cmd_ready`` changed       2            77
===================================== ============ ============

The comparison script was also run by hand on a missing Liberty file, a table
with a semicolon in its values, a copy without the ``ecc_enable`` pin, the FF
model given as SS, and a flat file cut off in mid-line. Each failed with its
cause.

Not checked
-----------

The minimum period, the minimum pulse width and the pin capacitances of the
model are not compared, nor the shift mode's constraints. The check is part
of ``make checks`` and its failure is a row of ``signoff/pending``. Output
port buffers stood at their pins brought every arc within the limit (flow run
``slice-8``, the record "Closure pass"), but the change was taken back.
