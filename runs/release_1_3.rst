Release 1.3: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout of commit
8dd458e, with nothing in ``build/`` at the start, beside a copy of the locked
files, on 15 cores::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_top.toml --out build/signoff_release/mds_top
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice

``make signoff`` synthesised and laid out both levels to GDS, built the
hand-off views and the bump map, ran the sign-off at both levels with its
figures written to ``runs/signoff.csv``, and then ran the own checks. It took
1 hour 26 minutes (18:03 to 19:29). The flow of both levels ended at 18:15:
the top's ECO stage now routes 17 nets again, where release 1.2's routed
2,591 for 21 minutes. The slice's sign-off ran from 18:15 to 18:39, the top's
from 18:39 to 19:27, and the own checks ended at 19:29. The layouts are those
of flow runs ``slice-12`` and ``top-48`` (the final DEFs of the release build
and of the development build are the same file), and the sign-off runs are
``slice_11`` and ``top_14``. The lock check ran inside both, since the
checkout had the locked files beside it.

What the release changes: the top's clock is a trunk built from the floorplan
(specification, section "Clocks"; run record "Top clock trunk"), the slice's
own tree is shallower and stronger (insertion delay 132.8 ps at FF against
172.6), and the 64x28 straps of release 1.2 are part of the grid stage. The
RTL, the outlines, the bump pitch, the limits and the testbench are those of
release 1.2.

Sign-off
--------

============== =================== ============================================
Level          Verdict             Open items
============== =================== ============================================
``mds_slice``  SIGNOFF PASS        none (28 checks passed)
``mds_top``    SIGNOFF PASS        none (30 checks passed)
============== =================== ============================================

::

    SIGNOFF PASS mds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2867 s
    PASS  ir           3 of 3 items passed, 1742 s
    PASS  clocks       24 of 24 items passed, 2695 s
    SIGNOFF PASS mds_top: 30 passed; not applicable: frozen, antenna, faults, record

    drop/VDD   1.8589 % (at most 2), 13 mV at u_response_merge/g_bank[0].u_bank/u_meta.u_macro (145.079, 279)
    drop/VDDS  1.8434 % (at most 2), 12.9 mV at u_slice0 (78.057, 114.981)
    drop/VSS   1.8384 % (at most 2), 12.9 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)
    port_skew/func/SS/clk_core  0.040802 ns (at most 0.05), u_clamps3/north_copy[0]$_SDFF_PP1_/CLK at 0.4689, mean 0.4281

================================ ================== ================== ==================
Figure                           ``slice_11``       ``top_14``         ``top_12`` (1.2)
================================ ================== ================== ==================
Setup slack, worst mode, SS      +53.7 ps           +63.9 ps           +15.6 ps
Hold slack, worst mode, FF       +9.4 ps            +3.0 ps            +4.0 ps
Mean clock arrival, SS           --                 428.1 ps           689 ps
Mean clock arrival, FF           --                 291.6 ps           373 ps
Port-register skew at SS         14.9 ps            40.8 ps            22.6 ps
Clock slew at TT                 47.6 ps            28.0 ps            54.2 ps
Power at TT, workload            54.96 mW           317.2 mW           319.0 mW
Clock group power at TT          4.89 mW            6.73 mW            5.95 mW
Static drop at peak, VDD         --                 1.859%             1.846%
Static drop at peak, VSS         0.327%             1.838%             1.869%
Static drop at peak, VDDS        0.356%             1.843%             1.852%
Std-cell area (sign-off)         9,629.7 um2        6,936.8 um2        7,622.3 um2
Synthesized cells                58,859             30,520             29,971
Router violations                0                  0                  0
Wire length                      603,000 um         1,314,603 um       1,307,289 um
================================ ================== ================== ==================

The top's synthesis reads the slice's timing model, and the new slice views
give it 549 more cells than in release 1.2. The drop summed over both levels
at 1.25 times peak is 2.32% on VDD, 2.75% on VDDS and 2.71% on VSS, within
3%. The clock group's power rose by 0.78 mW (its 434 instances are the trunk,
the taps, the delay buffers and the leaf trees); the total fell by 1.8 mW,
most of it in the top's combinational group (13.66 mW against 15.14).

Before the release build the same layouts in the development build were run
through the sign-off: ``slice_10`` whole (``SIGNOFF PASS``) and ``top_13``
without DRC and the function checks (all 25 run passed, with the figures
above).

Own checks
----------

``make checks`` ran on the same layouts, and ``make signoff`` ended with
``slice 0, top 0, own checks 0``.

================================= ========= ==========================================
Check                             Result    Figure
================================= ========= ==========================================
Flat timing at SS                 pass      setup +49.3 ps, hold +17.5 ps
Flat timing at FF                 pass      setup +224.9 ps, hold +3.3 ps
Timing model against the slice    pass      13,008 arcs at each of SS, TT and FF, none
                                            over the limit; largest difference -1.5 ps
Floorplan and scan, final top     pass      SLVT 8.7%, channels 11.934 um
Floorplan and scan, final slice   pass      SLVT 4.4%
Scan shift, slice and top         pass      8 and 41 chains
Reset, slice and top              pass      11 and 21 control outputs known
Isolation                         pass      all four slices, and slice 0 alone
Power intent with the netlist     pass      PD_SLICE holds the four slices
================================= ========= ==========================================

Release bars
------------

The top's release run (19:40 to 20:25) started when ``make signoff`` ended,
and passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  ir           3 of 3 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mds_top: 31 passed; not applicable: frozen, antenna, faults

The slice's release run (20:25 to 20:49) passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list holds only the project's own rows ``hold_buffers_top`` and
``clock_latency_top``, which no check of the sign-off reads.

Targets of release 1.3
----------------------

======================================== ============ ============ ======================== ===================
Figure                                   Release 1.2  Target       Release 1.3              Run
======================================== ============ ============ ======================== ===================
Hold buffers in the top                  12,303       3,000 at     5,417                    ``top-48``, pending
                                                      most                                  ``hold_buffers_top``
Top registers' mean clock latency at FF  373 ps       about 210    291.6 ps                 ``top_14``, pending
                                                      ps or less                            ``clock_latency_top``
Slice insertion delay at FF (model)      172.6 ps     lower        132.8 ps                 ``slice-12``
Hold buffers in the slice                5,402        5,402 at     4,680                    ``slice-12``
                                                      most
Top power at TT (sign-off)               319.0 mW     lower        317.2 mW                 ``top_14``
Top std-cell area without macros         7,622.0 um2  lower        6,936.5 um2              ``top-48``
Every sign-off bar and own check         pass         pass         pass                     ``slice_11``,
                                                                                            ``top_14``
======================================== ============ ============ ======================== ===================

The hold buffers count the repairs' buffers with ``flow/hold_classes.tcl``
(12,303 for release 1.2 by the same count; 12,495 as recorded then, record
"Clock tree and hold padding of release 1.2"). The areas count standard cells
without blocks, taps and fill.

Not run
-------

No dynamic drop, electromigration or crosstalk analysis, as in the earlier
releases.
