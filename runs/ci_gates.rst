CI gates of the slice flow
==========================

The slice flow through global placement stops on four kinds of fault, by the
procedures in ``flow/gates.tcl``:

* a warning while the constraints are read, such as a name that matches
  nothing (at the floorplan and at the start of every later stage),
* a timing gap that ``check_setup`` finds, an unconstrained endpoint among
  them (at the floorplan and after global placement),
* a macro that is not placed and fixed, leaves the core, overlaps another or
  has a signal pin off the manufacturing grid or off its layer's tracks
  (after global placement),
* a supply pin that is open or on a net other than ``VDDS`` and ``VSS``
  (after global placement).

Each gate was tried once on a bad input, made in a scratch copy of the build
outside the repository. The stage was run as the Makefile runs it, with only
``SDC_FILE`` or ``STAGE_IN`` pointed at the bad file. The good inputs pass
every gate.

Results
-------

=========================== ================================================= ============= ======================================
Gate                        Bad input                                         Stage         Result
=========================== ================================================= ============= ======================================
Constraint matching nothing ``set_input_delay`` on ``wr_mask*``, no such port floorplan     stopped: 1 warning while reading
Constraint matching nothing the same constraints                              place (start) stopped: 1 warning while reading
Unconstrained endpoint      output delays of the top-side outputs removed     floorplan     stopped: 584 timing gaps
Macro off the tracks        ``u_rq/u_status`` moved up 24 nm (half M4 pitch)  place         stopped: 51 pins off their tracks
Macro not fixed             ``u_rq/u_status`` set to PLACED                   place         stopped: not placed and fixed
Macro overlap               ``u_rq/u_half1`` moved 48 um onto ``u_half0``     place         stopped earlier by ``check_placement``
Macro outside the core      ``u_wq/u_tag`` moved 1.08 um west                 gate alone    stopped: leaves the core
Open supply pin             ``VDD`` of one inverter disconnected              place         stopped: 1 of 130456 supply pins
Equivalence                 one ``INVx1`` swapped for a ``BUFx2``             proof         not equivalent, exit 1
=========================== ================================================= ============= ======================================

What the gates printed
----------------------

A name that matches nothing stops the floorplan, and any later stage that
reads the same constraints::

    [WARNING STA-0366] port 'wr_mask*' not found.
    Error: floorplan.tcl, 18 missing_port.sdc: 1 warnings while reading the constraints
    Error: place.tcl, 3 missing_port.sdc: 1 warnings while reading the constraints

Without their output delays, the 292 top-side outputs count twice, once as
outputs without a delay and once as unconstrained endpoints::

    output ports missing set_output_delay: ev_corrected
    unconstrained endpoints: ev_corrected
    ...
    Error: floorplan.tcl, 19 584 timing gaps

The macro and supply faults stop global placement at its end, before the
database is written::

    u_rq/u_status.u_macro: 51 pins off their tracks, such as {rd_out[0] (M4 at 1188.0)} ...
    Error: place.tcl, 63 1 macro faults

    u_rq/u_status.u_macro: PLACED, not placed and fixed
    Error: place.tcl, 63 1 macro faults

    _2757_/VDD: on no net, wanted one of VDDS
    Error: place.tcl, 68 1 of 130456 supply pins are not on the supply nets

The overlapping macro was stopped by the legality check of detailed
placement, before the macro gate ran::

    [ERROR DPL-0033] detailed placement checks failed during check placement.

The macro outside the core was tried by calling the macro gate alone on the
changed database::

    u_wq/u_tag.u_macro: 0 1104 5510 12304 leaves the core
    Error: outside.tcl, 10 1 macro faults

The equivalence check of the placed netlist found the swapped cell in 81
seconds, where the unchanged netlist is proved in about 20::

    Verdict: NOT-EQUIVALENT (exit 1)
    equiv: FAIL exit 1 (NOT equivalent) after 81 s

Note that the off-track macro passed ``check_placement``. Only the track
check of the macro gate catches it.

Open points
-----------

* The scan chains are not stitched yet, so each scan flop has an open ``SI``
  pin, which ``check_setup`` lists as an unconstrained endpoint. The gate
  leaves out exactly the ``SI`` pins that have no net (8308 today) and prints
  their count. Once the chains are stitched, none is left out.
* The macro gate was not seen to stop on an overlap by itself, since
  ``check_placement`` stops first.
* The same gates run in the top's flow. On its current placement all 16 of
  its macros (the response banks' SRAMs and the four slices) have signal pins
  off their tracks, so ``make place-mds_top`` stops at the macro gate.

First CI run
------------

``.ci/run`` was then run on a fresh copy of the working tree, with an empty
build folder, an empty ``HOME`` and ``CI=true``. It took 6 minutes 18 seconds
of wall time with ``make -j 8``, and failed.

=============== ======= ======== =================================================================
Step            Verdict Time (s) Cause
=============== ======= ======== =================================================================
model           pass    12       65 tests
top_function    FAIL    222      ``design``: ``mds_slice`` is missing from the macros; lock N/A
slice_function  FAIL    218      lock N/A; design and bench pass (12 of 12 bench items)
slice_flow      pass    70       synthesis to global placement, every gate passed
slice_equiv     pass    61       equivalent
slice_early     FAIL    308      lock N/A; sdc, constrained, exceptions and taps pass
top_early       FAIL    255      32 unconstrained ``scan_out`` bits in shift mode, one unmatched
                                 false path in the isolation mode; lock N/A
slice_floorplan pass    20       every floorplan and scan target met
=============== ======= ======== =================================================================

The lock check compares the project with the locked files beside the
checkout, and a copy elsewhere has none, so it is not applicable there. CI
counts that as a failure, unless ``CI_ALLOW_NA`` names the check.

The top's early run reported::

    fail endpoints/shift: 32 endpoints are unconstrained: scan_out[10], scan_out[11], ... and 27 more
    fail paths: 1 of 32 exceptions match no path in any mode: set_false_path at constraints/mds_top_iso.sdc:88

The 32 outputs are the slices' scan outputs, which the slice ties to 0 until
its chains are stitched. Its timing model therefore has no arc to them, and
the top's shift mode cannot time them.


Checks of the final layouts
---------------------------

The checks that the first full pass added were each run once on a bad input:

================================ ================================================ ===========================================
Check                            Bad input                                        What it said
================================ ================================================ ===========================================
SLVT share (floorplan check)     the top's final DEF with the share limit at 1%   ``FAIL SLVT share: 8224 of 65777 cells SLVT
                                                                                  (12.5%, at most 1%)``
GDS cells with no layout         the slice's final DEF without the SRAMs' leave   ``gds: 2 cells have no layout:
                                 to stay empty                                    fakeram7_64x21 fakeram7_64x256``, exit 1
Flat timing                      the layouts of runs slice_3 and top_2 as they    ``FLAT TIMING FAILED at ss`` (setup
                                 are, which miss                                  -36.3 ps), exit 1
Scan shift, isolation, reset     netlists with a cut chain link, a removed clamp  each ended FAIL, exit 1 (the chain measured
                                 and a flop fed from its own output               639 against 1,039; ``mem2_wdata_data[3]``
                                                                                  and ``host_rsp_valid`` went unknown)
================================ ================================================ ===========================================
