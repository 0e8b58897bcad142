Release 1.2: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout of commit
0bedd24, with nothing in ``build/`` at the start, on 15 cores::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_top.toml --out build/signoff_release/mds_top
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice

``make signoff`` synthesised and laid out both levels to GDS, built the
hand-off views and the bump map, ran the sign-off at both levels with its
figures written to ``runs/signoff.csv``, and then ran the own checks. It took
2 hours 13 minutes. The flow of both levels ran from 01:34 to 02:10, 21
minutes of it in the detailed routing of the top's ECO stage. The slice's
sign-off ran beside the top's flow and ended at 02:50, the top's ran from
02:50 to 03:44, and the own checks ended at 03:47. The layouts are those of
flow runs ``slice-9`` and ``top-44``, and the sign-off runs are ``slice_9``
and ``top_12``.

The slice's layout is that of releases 1.0 and 1.1. The top's is that of
release 1.1 with the 64x28 straps of the ECO stage (two M5 straps of each net
between the core's over each 64x28, with a VSS M8 strap above, record "Top
static drop"), and equals flow run ``top-43``: the ECO stage's timing report
and the final DEF are byte for byte the same, and the top holds the same
cells, 12,495 hold buffers among them.

Sign-off
--------

============== =================== ============================================
Level          Verdict             Open items
============== =================== ============================================
``mds_slice``  SIGNOFF PASS        none (27 checks passed)
``mds_top``    SIGNOFF PASS        none (29 checks passed)
============== =================== ============================================

The top's lines for the static drop::

    PASS  ir           3 of 3 items passed, 1345 s
    SIGNOFF PASS mds_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

    drop/VDD   1.8459 % (at most 2), 12.9 mV at u_response_merge/g_bank[3].u_bank/u_meta.u_macro (628.487, 279)
    drop/VDDS  1.8523 % (at most 2), 13 mV at u_slice0 (78.057, 114.981)
    drop/VSS   1.8687 % (at most 2), 13.1 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)

In these two runs the lock check was not applicable, because the checkout had
no locked copy of the limits beside it. It was run alone on the same
checkout straight after (``signoff run --only lock``, both levels PASS, 2 of
2 items), and the release runs below include it.

================================ ================== ================== ==================
Figure                           ``slice_9``        ``top_12``         ``top_8`` (1.1)
================================ ================== ================== ==================
Setup slack, worst mode, SS      +44.5 ps           +15.6 ps           +15.9 ps
Hold slack, worst mode, FF       +11.2 ps           +4.0 ps            +2.8 ps
Port-register skew at SS         19.2 ps            22.6 ps            20.7 ps
Clock slew at TT                 52.1 ps            54.2 ps            54.2 ps
Power at TT, workload            55.2 mW            319.0 mW           319.0 mW
Static drop at peak, VDD         --                 1.846%             2.591%
Static drop at peak, VSS         0.327%             1.869%             3.163%
Static drop at peak, VDDS        0.356%             1.852%             1.852%
Router violations, DRC           0, 0               0, 0               0, 0
Wire length                      609,369 um         1,307,289 um       1,316,706 um
================================ ================== ================== ==================

Before the release build, the same top layout in the development build was
run through the sign-off limited to DRC, LVS, the grid and routing
(``top_11``, 01:38 to 02:41), since ``top_10`` had not run them on the 64x28
straps: all four passed, the DRC with 0 violations on its sample of windows.

Own checks
----------

``make checks`` ran on the same layouts, and ``make signoff`` ended with
``slice 0, top 0, own checks 0``.

================================= ========= ==========================================
Check                             Result    Figure
================================= ========= ==========================================
Flat timing at SS                 pass      setup +10.8 ps on ``mem0_wdata_data[167]``,
                                            hold +18.4 ps
Flat timing at FF                 pass      setup +195.4 ps, hold +4.7 ps
Timing model against the slice    pass      13,008 arcs within the limit at SS, TT
                                            and FF
Floorplan and scan, final slice   pass      SLVT 3.8%
Floorplan and scan, final top     pass      SLVT 10.2%, channels 11.934 um
Scan shift, slice and top         pass      8 and 41 chains
Reset, slice and top              pass      11 and 21 control outputs known
Isolation                         pass      all four slices, and slice 0 alone
Power intent with the netlist     pass      PD_SLICE holds the four slices
================================= ========= ==========================================

Release bars
------------

The top's release run (03:45 to 04:40) started when the top's sign-off
ended, while the own checks ran, and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           3 of 3 items passed, 1713 s
    PASS  drc          3 of 3 items passed, 3277 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mds_top: 31 passed; not applicable: frozen, antenna, faults

The slice's release run (04:40 to 05:04) passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Drop before and after
---------------------

============ ================= ================= =================
Rail         Release 1.0       Release 1.1       Release 1.2
             (``top_6``)       (``top_8``)       (``top_12``)
============ ================= ================= =================
Top VDD      3.161%            2.591%            1.846%
Top VSS      3.569%            3.163%            1.869%
Top VDDS     1.848%            1.852%            1.852%
Slice VDDS   0.356%            0.356%            0.356%
Slice VSS    0.327%            0.327%            0.327%
============ ================= ================= =================

Not run
-------

The lock check inside ``make signoff``'s two runs (above). No dynamic drop,
electromigration or crosstalk analysis, as in the earlier releases.
