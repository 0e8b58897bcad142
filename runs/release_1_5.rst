Release 1.5: sign-off from a clean checkout
===========================================

Release 1.5 lays the top out again from its RTL, which now holds the
counter-clear register and the isolation mend (Ortolan-MDS interfaces, section
Requests that meet). It was built from a clean checkout, with nothing in
``build/`` at the start, beside a copy of the locked files, on 15 cores.

Build and sign-off
------------------

The first clean build, of commit 0ef49e9, ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 21:20 to 22:09. The slice passed (``slice_14``,
28 passed) and every own check passed, but the top failed one check
(``top_19``)::

    FAIL  crossings    6 of 8 items passed, 114 s
            fail unlisted/func: 200 crossings with no [[crossing]] entry: u_csr.clear_sent[0] (clk_csr)
            to u_csr.counter[9] (clk_core), u_csr.holding_ack (clk_core) to u_csr.clear_sent[3] (clk_csr).
    SIGNOFF FAIL mds_top (not signed off): 29 passed; failed: crossings

The counter-clear ECO's configuration listed both crossings as qualified
(held data of the counters' toggle handshake), and the top's configuration
did not, now that the register is in the RTL. Commit 97c880e copies the two
entries over unchanged, with the figures that the run recorded in
``runs/signoff.csv``. The same checkout was brought to 97c880e, where every
flow stage was up to date (no input changed), and ran::

    make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release

from 22:20 to 22:59 (39 minutes). That is the release run. It ended with
``make signoff: slice 0, top 0, own checks 0``.

========================= ============== ======================================
Configuration             Verdict        Checks
========================= ============== ======================================
``mds_slice``             SIGNOFF PASS   29 passed under the release bars
                                         (``slice_15``; lock 2 of 2, record 18
                                         of 18)
``mds_top``               SIGNOFF PASS   31 passed under the release bars
                                         (``top_20``; lock 2 of 2, record 19
                                         of 19, goals 2 of 2)
========================= ============== ======================================

::

    SIGNOFF PASS mds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mds_top: 31 passed; not applicable: frozen, antenna, faults
    make signoff: slice 0, top 0, own checks 0

The slice's layout is release 1.3's (flow run ``slice-12``), with the same
recorded figures. The top's layout is flow run ``top-60``.

Before and after, release 1.4's top (``eco_2``) against release 1.5's
(``top_20``):

============================== ============== ==============
Figure                         ``eco_2``      ``top_20``
============================== ============== ==============
Setup, worst mode, SS          +63.9 ps       +37.6 ps
Hold, worst mode, FF           +2.9 ps        +7.0 ps
Port-register skew, SS         40.8 ps        32.9 ps
Mean clock arrival, FF         291.6 ps       309.8 ps
Power at TT, workload          317.21 mW      315.68 mW
Drop at peak, VDD / VDDS / VSS 1.859 / 1.843  1.853 / 1.843
                               / 1.838%       / 1.876%
Std-cell area                  6,951.9 um2    7,383.0 um2
Synthesized top cells          30,676         32,141
Hold buffers in the top        5,417          9,909
Global-route overflow          2,086 tracks   209 tracks
Mutants, all / control         93.3 / 100%    93.3 / 100%
============================== ============== ==============

The hold buffers of ``eco_2`` are those of release 1.3's ``top-48``, which the
ECO kept. Of release 1.5's 9,909 (``make clock-reports``), 5,265 pad the data
inputs of the banks' registers in ``u_response_merge`` (1,810 in ``top-48``),
969 the SRAM inputs (1,457) and 2,237 lie on logic on the way (1,414). The
banks now stand 12 um higher, further from their slices' drains; this count
was not analysed further. The clock groups of ``top-60`` sit about 20 ps
later at FF than those of ``top-48``.

Second clean build
------------------

A fresh clone of 97c880e beside the locked files, with nothing in ``build/``,
ran ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 23:05 to
23:52::

    SIGNOFF PASS mds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mds_top: 30 passed; not applicable: frozen, antenna, faults, record
    make signoff: slice 0, top 0, own checks 0

Its runs are ``slice_16`` and ``top_21``. The final DEFs of both levels and
the top's GDS are byte for byte those of the first build, and the record it
wrote left ``runs/signoff.csv`` unchanged.

Own checks
----------

``make checks`` in the first build, on the same layouts:

* Flat timing of the top with four slices: +37.1 ps setup and +22.0 ps hold
  at SS, +212.8 ps setup and +7.0 ps hold at FF.
* Scan shift: 8 slice chains and 41 top chains, 41,443 flops, lengths and
  order as stitched (top chains 0 to 7 of 990 to 995 flops, chain 8 of 281 on
  ``clk_csr``, the slices' 1,038 or 1,039).
* Isolation four-state simulation: 8,215 top flops, 4 clock gates, 12 SRAMs
  and 2,074 output bits watched, none unknown, with all four slices and with
  slice 0 alone isolated.
* Reset: 21 top and 11 slice control outputs known.
* Power intent read with the final netlist, and the timing model checked
  against the routed slice at SS, TT and FF.

The release run repeated them at 97c880e on the same layouts (own checks 0).

Isolation mend
--------------

The testbench's run ``isolate_hold`` and its valid/ready check on every
``memN_cmd`` and ``memN_wdata`` channel fail on the RTL of f250f1a (release
1.4's top behaviour with the counter clear in the RTL)::

    BENCH FAIL: t=345500 cycle 345: mem1_cmd_valid withdrawn before its transfer: write 1 addr 00000000 slot 1 offered, now valid 0 addr 00000000 slot 0

and run ``resets`` fails there too (``mem2_wdata_valid withdrawn before its
transfer`` at cycle 3249, at the register-port reset). On the mended RTL all
eleven runs pass (``tb/run.sh``: 5.8 s of runs, ``isolate_hold`` 0.52 s), and
the sign-off's bench, gate simulations and mutants include the new run. A
copy with the command channel's clamps closing at once again fails
``isolate_hold`` alone, and one with ``wpull_ready`` and ``rdata_ready`` left
open fails its ready check.

Not run or open
---------------

* The top's global-route overflow is 209 tracks against the usual limit of
  200 (run record "Top routing gate"). Its limit stands at 220 and it is
  listed as a miss.
* No bench run holds an offer when SLICE_RESET is written, so the bench's
  exemption for a slice in reset is not exercised, and isolation is not swept
  cycle by cycle against the moment an offer appears.
* No bench run switches the slices' rail, so the corrected power-up sequence
  (design review DR-27) is checked by no simulation.
* The figure of about 1,060 cycles for 1,000 writes to random slices was not
  measured and is not quoted in the specification.
* ``signoff/pending`` holds the overflow miss (``route_overflow_top``) and the
  two targets of release 1.3, ``hold_buffers_top`` and
  ``clock_latency_top``, with release 1.5's figures beside their best.
* The drop maps in ``runs/`` are release 1.3's and were not drawn again.
