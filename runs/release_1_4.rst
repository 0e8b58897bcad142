Release 1.4: sign-off from a clean checkout
===========================================

The release was built and signed off from a clean checkout of commit
53cd4d4, with nothing in ``build/`` at the start, beside a copy of the locked
files, on 15 cores::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run --release signoff/mds_top_counter_clear.toml --out build/signoff_release/mds_top_counter_clear
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice

The first call of ``make signoff`` was given ``--record --release`` together,
which the sign-off command refuses ("CI and releases compare figures with the
record; write it in a run of your own"), so all three sign-off runs stopped at
once. ``make signoff`` was then run again with ``--record`` in the same
checkout, where every built stage was up to date. It ran from 23:46 to 01:53:
the slice's sign-off to 00:07, the top of release 1.3 to 00:49, the ECO's top
to 01:41, then the own checks on both tops, and it ended with ``slice 0, top
0, counter-clear ECO 0, own checks 0``.

The release's final DEFs are the same files as those of the development
build: the slice of flow run ``slice-12``, the top of ``top-48`` and the ECO's
top of ``eco-1``, and the patched RTL's synthesis is the same netlist. The
sign-off runs are ``slice_12``, ``top_15`` (release 1.3's top, signed off
again) and ``eco_2`` (the ECO's top).

Sign-off
--------

========================= ============== ================================
Configuration             Verdict        Checks
========================= ============== ================================
``mds_slice``             SIGNOFF PASS   28 passed (``slice_12``)
``mds_top``               SIGNOFF PASS   30 passed (``top_15``)
``mds_top_counter_clear`` SIGNOFF PASS   31 passed (``eco_2``)
========================= ============== ================================

::

    SIGNOFF PASS mds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mds_top: 30 passed; not applicable: frozen, antenna, faults, record
    PASS  frozen       7 of 7 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 3153 s
    SIGNOFF PASS mds_top_counter_clear: 31 passed; not applicable: antenna, faults, record
    make signoff: slice 0, top 0, counter-clear ECO 0, own checks 0

========================== ============== ============== ==============
Figure                     ``slice_12``   ``top_15``     ``eco_2``
========================== ============== ============== ==============
Setup, worst mode, SS      +53.7 ps       +63.9 ps       +63.9 ps
Hold, worst mode, FF       +9.4 ps        +3.0 ps        +2.9 ps
Port-register skew, SS     14.9 ps        40.8 ps        40.8 ps
Power at TT, workload      54.96 mW       317.20 mW      317.21 mW
Drop at peak, worst rail   0.356%         1.859%         1.859%
Std-cell area              9,629.7 um2    6,936.8 um2    6,951.9 um2
Cells added / moved                                      125 / 0
Nets rerouted                                            210 (at most 357)
Mutants, all / control     100 / 100%     93.3 / 100%    93.3 / 100%
========================== ============== ============== ==============

The ECO's mutants draw put one mutant into the register block
(``read_masked`` stuck at 0), which the ``clear`` run caught. Its survivors
are release 1.3's two, for the reasons in the bench record (section "Survivors
8 and 13 after release 1.3").

Own checks
----------

================================= ========= ===========================================
Check                             Result    Figure
================================= ========= ===========================================
Flat timing, release 1.3's top    pass      setup +49.3 ps at SS, hold +3.3 ps at FF
Flat timing, the ECO's top        pass      setup +49.3 ps at SS, hold +3.3 ps at FF
Timing model against the slice    pass      13,008 arcs at each of SS, TT and FF
Scan shift                        pass      8 slice chains; 41 top chains, 41,412
                                            flops in release 1.3's top and 41,427 in
                                            the ECO's
Reset                             pass      11 slice and 21 top control outputs known,
                                            both tops
Isolation                         pass      all four slices and slice 0 alone, both
                                            tops
Power intent with the netlist     pass      both tops
================================= ========= ===========================================

Second build and the release bars
---------------------------------

The release-bar runs started at 02:26 on that build did not end: the machine
stopped, and the build folder was lost with it. On 2026-12-23 a new clean
checkout of 53cd4d4 was built and signed off again with the same command,
``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 02:42 to 03:56:
layouts by 02:53, the slice's sign-off to 03:03, release 1.3's top to 03:28,
the ECO's top to 03:55, then the own checks. It ended with ``make signoff:
slice 0, top 0, counter-clear ECO 0, own checks 0``:

========================= ============== ================================
Configuration             Verdict        Checks
========================= ============== ================================
``mds_slice``             SIGNOFF PASS   28 passed (``slice_13``)
``mds_top``               SIGNOFF PASS   30 passed (``top_16``)
``mds_top_counter_clear`` SIGNOFF PASS   31 passed (``eco_3``)
========================= ============== ================================

Its recorded figures are the first build's (``runs/signoff.csv`` came out
unchanged), and its final DEFs of the slice, release 1.3's top and the ECO's
top, and the ECO's GDS, final netlist, SPEF and synthesis, are byte for byte
those of the development build.

The release runs then ran one after the other on this build::

    signoff run --release signoff/mds_top_counter_clear.toml --out build/signoff_release/mds_top_counter_clear
    signoff run --release signoff/mds_slice.toml --out build/signoff_release/mds_slice

========================= ============== ============== ====================================
Configuration             Time           Verdict        Checks
========================= ============== ============== ====================================
``mds_top_counter_clear`` 03:57 to 04:29 SIGNOFF PASS   32 passed; record 19 of 19, goals 5
                                                        of 5, frozen 7 of 7, lock 1 of 1
``mds_slice``             04:29 to 04:38 SIGNOFF PASS   29 passed; record 18 of 18, lock 2
                                                        of 2
========================= ============== ============== ====================================

::

    PASS  frozen       7 of 7 items passed, 252 s
            note: clock_tree: frozen.except allows 15 changes
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mds_top_counter_clear: 32 passed; not applicable: antenna, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's goals under ``--release``: cells_moved 0 (at most 0), cells_added
125 (at most 200), nets_rerouted 210 (at most 357), with the locked limits'
bench_slice_gbps 32 (at least 32) and die area 2.077e+05 um2 (at most
2.087e+05). The ``[frozen]`` figures: 125 cells added, 0 removed, 0 resized,
0 moved, 210 nets rerouted; ports, pins, pin order, outline and placement
unchanged, and the clock tree changed only in the 15 new registers that
``except`` names.
