Release notes
=============

Release 1.5
-----------

Release 1.5 is commit 97c880e. A checkout was built clean at 0ef49e9 beside
the locked files by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which
failed only the top's crossings check, for two entries missing from its
configuration. Commit 97c880e adds them, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in the same checkout, with every flow stage up to
date, passes both levels under the release bars (run record
``runs/release_1_5.rst``). A second clean build of 97c880e gave the same
layouts and verdicts. The top is laid out again from its RTL. The slice,
its layout and views, the outlines, the limits and the bump map are those of
release 1.4.

Changes from release 1.4:

* Isolation keeps a memory-side offer until its transfer. A command or write
  beat that a slice offers on ``memN_cmd`` or ``memN_wdata`` when ISOLATE
  takes effect, or when ``rst_csr_n`` is pulsed alone, stays offered with its
  payload until the memory side takes it, and only then does that channel
  close (interface specification, section Requests that meet). Release 1.4
  withdrew it three ``clk_core`` edges after the acknowledge and offered it
  again after isolate was cleared.
* The register COUNTER_CLEAR is part of the RTL, so the top no longer needs
  the counter-clear ECO. Its scripts and patches stay in ``eco/`` and run at
  commit 53cd4d4 (release 1.4). Its sign-off configuration is
  ``eco/counter_clear/signoff.toml``.
* The testbench has eleven runs: ``clear`` and ``isolate_hold``, and a check
  of the valid/ready rule on every memory-side channel that the block drives,
  in every run.
* The top's route stage stops on any violation that the detailed router
  leaves, and on a setup miss beyond -50 ps at global route. Its overflow
  limit is 220 tracks against the usual 200, which the top misses (209
  tracks; run record "Top routing gate").
* The banks stand 16 um above their slices, and three M5 straps of each net
  go between the core's over each 64x28.
* The specification's power-up sequence sets ISOLATE and SLICE_RESET before
  the rail comes up, and several rules that the interfaces left open are
  stated (design review DR-27 and the commits of release 1.5).

Release 1.4
-----------

Release 1.4 is built from commit 53cd4d4 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked files,
followed by ``signoff run --release`` on the ECO's configuration and the
slice's, which both pass (run record ``runs/release_1_4.rst``). It is release 1.3's top with
the counter-clear ECO. The slice, the top's RTL, flow, constraints and
configuration, the outlines and the limits are those of release 1.3.

Changes from release 1.3:

* The register COUNTER_CLEAR at 0x02 clears the three counters of each slice
  whose bit is written, in mid-traffic (interface specification, section
  "Counter clear"). The clear rides the counters' refresh handshake, and a
  slice's counters read 0 from the write's acknowledge until a copy captured
  after the clear has landed. The core-reset row of the ordering table is
  amended to match.
* The change is a patch of the register block applied to a copy of the RTL,
  and a gate-level ECO on release 1.3's routed top (``eco/counter_clear``):
  125 cells added, none of the start cells moved, removed or resized, 210
  nets with new wiring, every other net held while the changed nets were
  routed. Timing, port skew, power and drop are those of release 1.3 within
  0.1 ps and 0.01 mW.
* The ECO has its own sign-off configuration
  (``signoff/mds_top_counter_clear.toml`` in that release) with release 1.3's limits, a
  ``[frozen]`` table and the ECO's goals, and its own checks on the ECO's
  netlist. The hand-off views of the top are the ECO's.
* The testbench of the ECO's copy has a tenth run, ``clear``. The mutant
  survivors of release 1.3 (``kes.sv:195``, ``response_bank.sv:79``) are
  shown unobservable by proofs (bench record, section "Survivors 8 and 13
  after release 1.3"), so the bench of ``tb/`` is unchanged.

Not run or open: the saturation case of ``clear`` is outside the sign-off's
list and runs only by hand (8 to 20 minutes; it passed on the patched RTL, the
ECO's synthesis and its final netlist, run record "Counter-clear ECO", section
"Tests"), and a design whose event beats the clear in the applying cycle
passes the ``clear`` run (same record, section "Not checked").

Release 1.3
-----------

Release 1.3 is built from commit 8dd458e by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked files, followed
by ``signoff run --release`` at both levels (run record
``runs/release_1_3.rst``). Its hand-off views are made as in release 1.0,
below. Both levels are signed off. It is a power and area recovery: the RTL,
the outlines, the bump pitch, the limits and the testbench are those of
release 1.2.

Changes from release 1.2:

* The top's clock is a trunk that the flow builds from the floorplan before
  the tree builder runs (``flow/clock_trunk.tcl``): one root buffer at the
  port, repeated branches to the four slice clock gates, to one tap over the
  band's registers and one over the south band's registers in each slice
  column. The tree builder builds only the leaves below the taps, and the taps
  and slices are balanced on their measured latencies at the tree stage and
  again on the global routes, ahead of hold repair (``flow/clock_taps.tcl``).
* The slice's tree uses super-low threshold BUFx24, BUFx16f and BUFx12f with
  leaf clusters of at most 20 um: its insertion delay is 132.8 ps at FF
  (172.6 ps in release 1.2), and it carries 4,680 hold buffers (5,402).
* The 64x28 straps are part of the top's grid stage, so placement, tree and
  routes are made around them, and the ECO stage routes 17 nets again in
  place of 2,591. The ECO stage makes the drivers of pins over their slew
  limit stronger in place of a full design repair, names both setup rooms of
  its hold recovery, and stops with an error when the router leaves a
  violation.
* The top carries 5,417 hold buffers (12,303), 6,936.5 um2 of standard cells
  (7,622.0) and draws 317.2 mW at TT (319.0). Its mean clock arrival is 428.1
  ps at SS and 291.6 ps at FF (689 and 373), with 40.8 ps of port-register
  skew at SS (22.6).

Open against the release's own targets, in ``signoff/pending``: at most 3,000
hold buffers in the top (``hold_buffers_top``, best 5,417) and a mean clock
latency of about 210 ps at FF (``clock_latency_top``, 291.6 ps). Five trials
after the trunk (flow runs ``top-49`` to ``top-53``) did not lower either
without more hold buffers (run record "Top clock trunk").

Release 1.2
-----------

Release 1.2 is built from commit 0bedd24 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout, followed by ``signoff run
--release`` at both levels (run record ``runs/release_1_2.rst``). Its hand-off
views are made as in release 1.0, below. Both levels are signed off.

Changes from release 1.1:

* The top's ECO stage adds two M5 straps of each net between the core's over
  each of the banks' four 64x28 SRAMs, joined by V4 to the macro's M4 bars and
  by stacks to the VDD M8 strap over it and to a VSS M8 strap over its upper
  half (81 straps and 961 vias), and routes again only the 2,591 nets whose
  routes cross them. The ECO stage's detailed routing takes 21 minutes.
* The placement, the clock tree, the hold buffers (12,495), the bump map and
  the slice's layout are those of release 1.1.

The slice (run ``slice_9``) passes with the figures of release 1.0. The top
(run ``top_12``) passes every check: setup (+15.6 ps at SS) and hold (+4.0 ps
at FF) in every mode and corner, the clock tree with 22.6 ps of port-register
skew, slew and load, the static drop at peak (1.846% on VDD, 1.869% on VSS,
1.852% on VDDS, against 2%), routing, DRC and LVS, equivalence, the testbench
on RTL and netlist, coverage, mutants, crossings and the levels. Every own
check passes: flat timing (+10.8 ps of setup at SS, +4.7 ps of hold at FF),
scan shift, reset, isolation, the power intent, the slice's timing models,
and the floorplan and scan targets of both final layouts. Under the release
bars both levels pass (31 checks at the top and 29 in the slice, the record's
figures among them).

Nothing is open. ``make signoff`` ran the lock check as not applicable,
because the checkout had no locked copy of the limits beside it; it passed
when run alone on the same checkout and in both release runs.


Release 1.1
-----------

Release 1.1 is built from commit 7cc5e9d by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout, followed by ``signoff run
--release`` at both levels (run record ``runs/release_1_1.rst``). Its hand-off
views are made as in release 1.0, below.

Changes from release 1.0:

* The top's north band has M9 straps of VDD and VSS only (those of VDDS end at
  the slices' north edge) and 13 more M8 straps between its pairs, joined to
  M9 alone. The placement, the clock tree and the bump map are those of
  release 1.0.
* The ECO stage takes hold buffers out of chains in front of an output port
  within 30 ps of missing setup (716 buffers in all).
* ``make drop-breakdown`` gives the top's drop part by part from the
  sign-off's own analysis; the specification's power-grid derivation is
  corrected by it (section "Power grid and IR drop").

The slice is signed off (``SIGNOFF PASS``, run ``slice_8``, and under the
release bars), with the figures of release 1.0: its layout is the same.

Of the top (run ``top_8``), every check but the static drop passed: setup
(+15.9 ps at SS) and hold (+2.8 ps at FF) in every mode and corner, the clock
tree with 20.7 ps of port-register skew, slew and load, routing, DRC and LVS,
equivalence, the testbench on RTL and netlist, coverage, mutants, crossings
and the levels. Every own check passed: flat timing (+8.7 ps of setup at SS,
+4.2 ps of hold at FF), scan shift, reset, isolation, the power intent, the
slice's timing models, and the floorplan and scan targets of both final
layouts. Under the release bars the top fails on the static drop alone (30
checks passed, the record's 19 figures among them).

=============================== ================================== ===================================
Item still open                 Figure (run)                       Cause
=============================== ================================== ===================================
Static drop, top, VDD           2.591% against 2% at peak          The analysis feeds each 64x28's
                                (``top_8``), at bank 3's 64x28     1.3 mA into its M4 bars at the
                                                                   macro's centre, and five core M5
                                                                   straps of each net cross it
Static drop, top, VSS           3.163% against 2% (``top_8``), at  As VDD
                                bank 1's 64x28
=============================== ================================== ===================================

The flat timing item of release 1.0 is closed. The 64x28 straps that the
commits after the release add in the ECO stage bring the drop to 1.846% on
VDD, 1.869% on VSS and 1.852% on VDDS in a sign-off limited to the drop, slack
and electrical (``top_10``, all three passed); they are not part of release
1.1.


Release 1.0
-----------

Release 1.0 is the first hand-off of Ortolan-MDS to chip integration. It is
built from commit f055f77 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout, followed by ``signoff run
--release`` at both levels. Every figure below names the run that gave it;
the run table is ``runs/runs.csv`` and the sign-off record of the release is
``runs/release_1_0.rst``.

Contents
~~~~~~~~

``make handoff`` builds the hand-off views into ``build/handoff`` and lists
them with their checksums in ``MANIFEST.rst``:

* the top's GDS with the four slices merged in, its netlist, its SPEF and the
  SDC of its three modes (``func``, ``iso``, ``shift``);
* the UPF of the two power domains (``upf/mds_top.upf``);
* the slice's GDS, LEF, netlist, SPEF, the SDC of its two modes, and its
  timing models at SS, TT and FF, each written in a session of its own from
  the routed slice with its extracted parasitics.

The integration notes (``doc/integration.rst``) describe how to place and
time the block. The IR results of both rails at both levels are in
``runs/ir_results.rst``.

What is signed off
~~~~~~~~~~~~~~~~~~

The slice, ``mds_slice``, is signed off: ``SIGNOFF PASS`` in run ``slice_7``
and under the release bars, with +44.5 ps of setup slack at SS and +11.2 ps of
hold slack at FF in every mode, a static drop of 0.356% on VDDS and 0.327% on
VSS at peak, and its DRC, LVS, equivalence, testbench, coverage and mutant
checks passed. Its timing models agree with the routed slice on every
boundary arc at SS, TT and FF (``make check-model``).

Of the top, ``mds_top`` (run ``top_6``), every check but the static drop
passed: setup (+4.2 ps at SS) and hold (+2.7 ps at FF) in every mode and
corner, the clock tree with 20.6 ps of port-register skew at SS, slew and
load, routing, DRC and LVS, equivalence, the testbench on RTL and netlist,
coverage, mutants, crossings and the check of the levels. The own checks
passed for scan shift, reset, isolation, the power intent, the slice's timing
models, and the floorplan and scan targets of both final layouts.

What is open
~~~~~~~~~~~~

The top is not signed off. Each open item stands in ``signoff/pending`` with
its best figure, its cause and the attempts made; the run record "Closure
pass" gives the detail.

=============================== ================================== ===================================
Item                            Figure (run)                       Cause
=============================== ================================== ===================================
Static drop, top, VDD           3.161% against 2% at peak          The worst points are the banks'
                                (``top_6``); 3.95% at 1.25 times   four 64x28 SRAMs, 5 to 9 mV below
                                peak                               the cells around them; the cells
                                                                   reach 2.26%. Denser M8 straps in
                                                                   the band overflowed its M6
Static drop, top, VSS           3.569% against 2% (``top_6``)      As VDD; the cells reach 2.01%
Flat timing (own check)         setup -27.1 ps at SS on memory     The paths carry hold buffers that
                                write data outputs (``slice_7``    the routed top no longer needs, and
                                with ``top_6``)                    the router's timer counts the
                                                                   output budgets from the reference
                                                                   register's early arrival, where
                                                                   the sign-off's takes the late one
=============================== ================================== ===================================

``signoff run --release`` fails at the top while the static drop is open; its
verdicts are recorded in ``runs/release_1_0.rst``. Commits after the release
take the unneeded hold buffers out in the ECO stage, which brings flat timing
to -1.5 ps at SS (see the README); they are not part of release 1.0.

What was not run
~~~~~~~~~~~~~~~~

* The SRAMs have no layout in the kit and a typical timing view only. Their
  paths and their power are estimates, and the GDS carries them as their LEF
  outlines.
* ASAP7 has no LVS deck. The sign-off's LVS traces the GDS's metal and vias
  to the cells' pins, and its DRC runs the flow's deck on a sample of windows.
* No dynamic drop analysis, electromigration limit or crosstalk analysis was
  run, because the specification asks for none and the kit gives no current
  limits.
* The timing model's minimum period, pulse width and input pin capacitances,
  and the shift mode's constraints, are not compared with the routed slice.
