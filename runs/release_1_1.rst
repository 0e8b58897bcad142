Release 1.1: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout of commit
7cc5e9d, with nothing in ``build/`` at the start, on 15 cores::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_top.toml --out build/signoff_release/mds_top
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice

``make signoff`` synthesised and laid out both levels to GDS, built the
hand-off views and the bump map, ran the sign-off at both levels with its
figures written to ``runs/signoff.csv``, and then ran the own checks. The
layouts are those of flow runs ``slice-8`` and ``top-41``, and the sign-off
runs are ``slice_8`` and ``top_8``. The flow took 14 minutes (21:33 to 21:47),
the slice's sign-off 47 (to 22:34), the top's 60 (to 23:34) and the own checks
1. The top's release run started when the top's sign-off ended, while the own
checks ran, and the slice's after it. The slice's layout is the same as in
release 1.0, and the top's placement and clock tree too.

Sign-off
--------

============== =================== ============================================
Level          Verdict             Open items
============== =================== ============================================
``mds_slice``  SIGNOFF PASS        none (28 checks passed)
``mds_top``    SIGNOFF OPEN        ``ir``: drop on VDD 2.591% and on VSS 3.163%
                                   against 2%, at the banks' 64x28 SRAMs; 29
                                   checks passed
============== =================== ============================================

The top's lines for the open check::

    OPEN  ir           1 of 3 items passed, 1557 s
            fail drop/VDD: 2.5907 % (at most 2), 18.1 mV at u_response_merge/g_bank[3].u_bank/u_meta.u_macro (628.487, 279)
            fail drop/VSS: 3.1627 % (at most 2), 22.1 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)
    SIGNOFF OPEN mds_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

================================ ================== ================== ==================
Figure                           ``slice_8``        ``top_8``          ``top_6`` (1.0)
================================ ================== ================== ==================
Setup slack, worst mode, SS      +44.5 ps           +15.9 ps           +4.2 ps
Hold slack, worst mode, FF       +11.2 ps           +2.8 ps            +2.7 ps
Port-register skew at SS         19.2 ps            20.7 ps            20.6 ps
Clock slew at TT                 52.1 ps            54.2 ps            51.5 ps
Power at TT, workload            55.2 mW            319.0 mW           319.0 mW
Static drop at peak, VDD         --                 2.591%             3.161%
Static drop at peak, VSS         0.327%             3.163%             3.569%
Static drop at peak, VDDS        0.356%             1.852%             1.848%
Router violations, DRC           0, 0               0, 0               0, 0
Wire length                      609,369 um         1,316,706 um       1,317,281 um
================================ ================== ================== ==================

Own checks
----------

``make checks`` ran on the same layouts, and ``make signoff`` ended with
``slice 0, top 0, own checks 0``.

================================= ========= ==========================================
Check                             Result    Figure
================================= ========= ==========================================
Flat timing at SS                 pass      setup +8.7 ps on ``mem0_wdata_data[167]``,
                                            hold +18.1 ps
Flat timing at FF                 pass      setup +195.2 ps, hold +4.2 ps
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

The top's release run (23:34 to 00:47) failed on the static drop alone, with
the same figures as ``top_8``::

    FAIL  ir           1 of 3 items passed, 1731 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL mds_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The slice's release run (00:47 to 01:17) passed::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release
-----------------

Commit c433988 adds the 64x28 straps in the ECO stage with one strap between
the core's (flow run ``top-42``, record "Top static drop"), and 9f225c9 makes
it two (``top-43``). Both layouts were run through the sign-off limited to
``ir``, ``slack`` and ``electrical``:

========================= ================ ================
Figure                    ``top_9``        ``top_10``
                          (``top-42``)     (``top-43``)
========================= ================ ================
Drop at peak, VDD         2.093% (fail)    1.846% (pass)
Drop at peak, VSS         2.077% (fail)    1.869% (pass)
Drop at peak, VDDS        1.852%           1.852%
Setup at SS, hold at FF   +14.3, +3.0 ps   +15.6, +4.0 ps
Electrical                pass             pass
========================= ================ ================

In ``top_10`` the ir check also failed the two pending rows of that
checkout, because nothing under them failed any more; the rows are gone from
``signoff/pending`` since. The other checks and the own checks were not run
on these layouts.
