Release 1.0: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout,
with nothing in ``build/`` at the start::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice
    signoff run --release signoff/mds_top.toml --out build/signoff_release/mds_top

``make signoff`` synthesised and laid out both levels to GDS, built the
hand-off views and the bump map, ran the sign-off at both levels with its
figures written to ``runs/signoff.csv``, and then ran the own checks. The
layouts are those of flow runs ``slice-7`` and ``top-24``, built again with
the same figures, and the sign-off runs are ``slice_6`` and ``top_3``. The
flow took 14 minutes, the slice's sign-off 34 and the top's 71, and the own
checks 3, on 15 cores.

The first call gave ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off refuses (a release compares its figures with the record, which must
be written in a run of its own), so both sign-off runs stopped at once. The
same ``make signoff`` was then started again with ``--record`` alone on the
build that the first call had made.

Sign-off
--------

============== =================== ============================================
Level          Verdict             Open items
============== =================== ============================================
``mds_slice``  SIGNOFF PASS        none (28 checks passed)
``mds_top``    SIGNOFF OPEN        ``ir``: drop on VDD 3.162% and on VSS 3.567%
                                   against 2%, both at the banks' 64x28 SRAMs;
                                   ``clocks``: port-register skew 50.8 ps
                                   against 50 ps at SS, 2 of 1,881 registers
                                   (the south clamps' copies); 28 checks passed
============== =================== ============================================

The top's other checks passed, DRC and LVS among them. Its lines for the two
open checks::

    OPEN  ir           1 of 3 items passed, 2092 s
            fail drop/VDD: 3.162 % (at most 2), 22.1 mV at u_response_merge/g_bank[0].u_bank/u_meta.u_macro (145.079, 279)
            fail drop/VSS: 3.5666 % (at most 2), 25 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)
    OPEN  clocks       23 of 24 items passed, 3590 s
            fail port_skew/func/SS/clk_core: 0.050811 ns (at most 0.05), u_clamps3/south_copy[2]$_SDFF_PP1_/CLK at 0.6345, mean 0.6853; 2 of 1881 port registers over
    SIGNOFF OPEN mds_top (not signed off): 28 passed; open: ir, clocks; not applicable: frozen, antenna, faults, record

Figures of the sign-off runs:

=============================== ================== ==================
Figure                          ``slice_6``        ``top_3``
=============================== ================== ==================
Setup slack, worst mode, SS     +44.5 ps           +7.2 ps
Hold slack, worst mode, FF      +11.2 ps           +1.4 ps
Port-register skew at SS        within 50 ps       50.8 ps
Clock slew at TT                --                 26.3 ps
Power at TT, workload           55.2 mW            319.0 mW
Worst static drop at peak       0.356% (VDDS)      3.567% (VSS)
Router violations, DRC          0, 0               0, 0
Cells (synthesis)               58,859             29,971 (own)
Wire length                     609,369 um         1,315,011 um
=============================== ================== ==================

Own checks
----------

``make checks`` ran on the same layouts. ``make signoff`` exited with the
own checks failing.

================================= ========= ==========================================
Check                             Result    Figure
================================= ========= ==========================================
Flat timing at SS                 FAIL      setup -29.1 ps on ``mem3_wdata_data``
                                            outputs, hold +11.9 ps
Flat timing at FF                 pass      setup +186.3 ps, hold +1.0 ps
Timing model against the slice    FAIL      clock-to-output up to 14.23 ps short at
                                            SS; 41, 31 and 24 of 13,008 arcs over
                                            the limit at SS, TT and FF
Floorplan and scan, final slice   pass      SLVT 3.8%
Floorplan and scan, final top     pass      SLVT 9.2%, channels 11.934 um
Scan shift, slice and top         pass      every chain
Reset, slice and top              pass      no control output unknown
Isolation, all and one slice      pass      no top output or always-on flop unknown
Power intent with the netlist     pass      four slices in ``PD_SLICE``, both
                                            isolation strategies
================================= ========= ==========================================

Release bars
------------

``signoff run --release`` ran on the same build, the slice from 10:13 to
10:47 and the top from 10:47 to 12:05. The release bars turn every open item
into a failure and compare the figures with the record that ``make signoff``
wrote.

============== =================== ==============================================
Level          Verdict             Items
============== =================== ==============================================
``mds_slice``  SIGNOFF PASS        29 passed, the record's 18 figures among them
``mds_top``    SIGNOFF FAIL        29 passed, the record's 19 figures, DRC, LVS
                                   and the levels among them; failed: ``ir``
                                   (VDD and VSS) and ``clocks`` (port skew), as
                                   in ``top_3``
============== =================== ==============================================

::

    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mds_top (not signed off): 29 passed; failed: ir, clocks; not applicable: frozen, antenna, faults

Release 1.0 is therefore not signed off. The slice is, and the top's open
items stand in ``signoff/pending`` and in the release notes.
