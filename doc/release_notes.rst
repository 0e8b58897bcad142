Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of Ortolan-MDS to chip integration. It is
built by ``make signoff THREADS=8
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

The slice, ``mds_slice``, is signed off: ``SIGNOFF PASS`` in run ``slice_6``,
with +44.5 ps of setup slack at SS and +11.2 ps of hold slack at FF in every
mode, a static drop of 0.356% on VDDS and 0.327% on VSS at peak, and its DRC,
LVS, equivalence, testbench, coverage and mutant checks passed.

Of the top, ``mds_top`` (run ``top_3``), every check but two passed: setup
(+7.2 ps at SS) and hold (+1.4 ps at FF) in every mode and corner, slew and
load, routing, DRC and LVS, equivalence, the testbench on RTL and netlist,
coverage, mutants, crossings and the check of the levels. The own checks
passed for scan shift, reset, isolation, the power intent, and the floorplan
and scan targets of both final layouts.

What is open
~~~~~~~~~~~~

The top is not signed off. Each open item stands in ``signoff/pending`` with
its best figure, its cause and the attempts made; the run record "Closure
pass" gives the detail.

=============================== ================================== ===================================
Item                            Figure (run)                       Cause
=============================== ================================== ===================================
Static drop, top, VDD           3.162% against 2% at peak          The worst points are the banks'
                                (``top_3``); 3.95% at 1.25 times   four 64x28 SRAMs, 5 to 9 mV below
                                peak                               the cells around them; the cells
                                                                   reach 2.26%. Denser M8 straps in
                                                                   the band overflowed its M6
Static drop, top, VSS           3.567% against 2% (``top_3``)      As VDD; the cells reach 2.01%
Port-register skew              50.8 ps against 50 ps at SS, 2 of  The south clamps' copies are
                                1,881 registers (``top_3``)        clocked over the slices on M7,
                                                                   which the tree stage does not see
Flat timing (own check)         setup -29.1 ps at SS on memory     The same copies' paths carry hold
                                write data outputs (``slice_6``    buffers put in for their early
                                with ``top_3``)                    clock
Slice timing model (own check)  clock-to-output up to 14.2 ps      The model leaves out the wire
                                short at SS, 41 of 13,008 arcs     between an output's port buffer
                                (``slice_6``)                      and its pin
=============================== ================================== ===================================

``signoff run --release`` fails while these items are open; its verdicts are
recorded in ``runs/release_1_0.rst``. Commits after the release balance the
south clamps' copies on the global routes (see the README); they are not part
of release 1.0.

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
* The timing model's minimum period, pulse width and pin capacitances, and
  the shift mode's constraints, are not compared with the routed slice.
