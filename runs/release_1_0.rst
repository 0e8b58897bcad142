Release 1.0: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout of commit
f055f77, with nothing in ``build/`` at the start, on 15 cores::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice
    signoff run --release signoff/mds_top.toml --out build/signoff_release/mds_top

``make signoff`` synthesised and laid out both levels to GDS, built the
hand-off views and the bump map, ran the sign-off at both levels with its
figures written to ``runs/signoff.csv``, and then ran the own checks. The
layouts are those of flow runs ``slice-7`` and ``top-26``, built again with
the same figures, and the sign-off runs are ``slice_7`` and ``top_6``. The
flow took 13 minutes (14:05 to 14:18), the slice's sign-off 30 (to 14:48),
the top's 60 (to 15:48) and the own checks 2.

The first release candidate, a clean checkout from before the port registers
were balanced on the global routes, gave the sign-off runs ``slice_6`` and
``top_3`` (the record "Closure pass"). A clean checkout of the present flow
with the earlier version of the model check, which looked the output tables
up without the pins' own capacitance, was stopped after its flow stage once
that check was corrected, and the release was built again from the start.

Sign-off
--------

============== =================== ============================================
Level          Verdict             Open items
============== =================== ============================================
``mds_slice``  SIGNOFF PASS        none (28 checks passed)
``mds_top``    SIGNOFF OPEN        ``ir``: drop on VDD 3.161% and on VSS 3.569%
                                   against 2%, both at the banks' 64x28 SRAMs;
                                   29 checks passed
============== =================== ============================================

The top's other checks passed, DRC, LVS, clocks and the levels among them.
Its lines for the open check::

    OPEN  ir           1 of 3 items passed, 1627 s
            fail drop/VDD: 3.1614 % (at most 2), 22.1 mV at u_response_merge/g_bank[0].u_bank/u_meta.u_macro (145.079, 279)
            fail drop/VSS: 3.5689 % (at most 2), 25 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)
    SIGNOFF OPEN mds_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Figures of the sign-off runs:

=============================== ================== ==================
Figure                          ``slice_7``        ``top_6``
=============================== ================== ==================
Setup slack, worst mode, SS     +44.5 ps           +4.2 ps
Hold slack, worst mode, FF      +11.2 ps           +2.7 ps
Port-register skew at SS        19.2 ps            20.6 ps
Clock slew at TT                52.1 ps            51.5 ps
Power at TT, workload           55.2 mW            319.0 mW
Worst static drop at peak       0.356% (VDDS)      3.569% (VSS)
Router violations, DRC          0, 0               0, 0
Cells (synthesis)               58,859             29,971 (own)
Wire length                     609,369 um         1,317,281 um
=============================== ================== ==================

Own checks
----------

``make checks`` ran on the same layouts. ``make signoff`` exited with the
own checks failing on flat timing at SS alone.

================================= ========= ==========================================
Check                             Result    Figure
================================= ========= ==========================================
Flat timing at SS                 FAIL      setup -27.1 ps on ``mem1_wdata_data[281]``
                                            and other write-data outputs, hold
                                            +17.5 ps
Flat timing at FF                 pass      setup +196.1 ps, hold +1.4 ps
Timing model against the slice    pass      every arc within the limit at SS, TT
                                            and FF; clock-to-output within 1.1 ps
Floorplan and scan, final slice   pass      SLVT 3.8%
Floorplan and scan, final top     pass      SLVT 10.1%, channels 11.934 um
Scan shift, slice and top         pass      every chain
Reset, slice and top              pass      no control output unknown
Isolation, all and one slice      pass      no top output or always-on flop unknown
Power intent with the netlist     pass      four slices in ``PD_SLICE``, both
                                            isolation strategies
================================= ========= ==========================================

The record "Closure pass" traces the flat check's miss: the sign-off's timer
takes the late clock arrival at the output budgets' reference register,
where the router's timer takes the early one, and the paths carry hold
buffers that the routed design no longer needs.

Release bars
------------

``signoff run --release`` ran on the same build, the slice from 15:50 to
16:20 and the top from 16:20 to 17:24. The release bars turn every open item
into a failure and compare the figures with the record that ``make signoff``
wrote.

============== =================== ==============================================
Level          Verdict             Items
============== =================== ==============================================
``mds_slice``  SIGNOFF PASS        29 passed, the record's figures among them
``mds_top``    SIGNOFF FAIL        30 passed, the record's 19 figures, DRC, LVS,
                                   clocks and the levels among them; failed:
                                   ``ir`` (VDD and VSS), as in ``top_6``
============== =================== ==============================================

::

    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  ir           1 of 3 items passed, 1899 s
            fail drop/VDD: 3.1614 % (at most 2), 22.1 mV at u_response_merge/g_bank[0].u_bank/u_meta.u_macro (145.079, 279)
            fail drop/VSS: 3.5689 % (at most 2), 25 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro (306.215, 279.384)
    SIGNOFF FAIL mds_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

Release 1.0 is therefore not signed off. The slice is, and the top's open
items stand in ``signoff/pending`` and in the release notes.
