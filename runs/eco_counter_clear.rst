Counter-clear ECO
=================

Release 1.4 adds COUNTER_CLEAR (interface specification, section "Counter
clear") as a functional ECO on the routed top of release 1.3, flow run
``top-48``. ``make eco`` applies the RTL and testbench patches of
``eco/counter_clear`` to a copy in the build folder, synthesizes the patched
RTL, derives the gate-level patch and applies it to ``top-48``'s final
database (specification, section "Counter-clear ECO"). The figures below come
from the ECO's flow run ``eco-1`` in the development build and its sign-off
run ``eco_1`` (every check but DRC, mutants, coverage and record), against
release 1.3's sign-off run ``top_14``.

Patch
-----

The patched RTL synthesizes to 30,676 cells against 30,520. The patch script
takes 85 gates and 15 registers from it, the cones of the new registers and of
the two kept terms, and joins the rest to the start logic::

    added 85 gates and 15 registers of the patch (100 synthesized cells)
    joined 48 registers to counter_clear[0]: 9 pins of the old reset and 45 of its complement moved
    joined 48 registers to counter_clear[1]: 8 pins of the old reset and 46 of its complement moved
    joined 48 registers to counter_clear[2]: 9 pins of the old reset and 45 of its complement moved
    joined 48 registers to counter_clear[3]: 9 pins of the old reset and 45 of its complement moved
    gated the data input of 16 registers with read_clear
    patch: 121 cells legalised, at most 2.07 um from their targets, 2334 fill cells removed within 3 um of them

The first try joined the read data's reset term like the counters'. The patch
script stopped on it, because the gate that carries ``rst_csr`` into the read
data also feeds ``csr_ack``, and the data input of bits 15:0 is gated
instead. The sign-off's equivalence check proved the unrouted patch against
the patched RTL's synthesis before any routing (6 of 6 items), and again on
the final layout.

The picture (``runs/mds_top_counter_clear_eco.png``, ``make pictures``, drawn
from the final DEF of the release build) shows the window of the added cells,
the top's north-west corner from (0.0, 213.4) to (47.5, 269.3) um: the
register block's start cells in brown, other start cells in grey, the outline
of slice 0 at the bottom in white, the 15 added registers in yellow and the
other 110 added cells, the four hold buffers among them, in cyan. The
registers sit together near the block's south edge; the patch's gates and
join cells stand in free sites within 2.07 um of their targets, next to the
start cells that they join.

Routing and repair
------------------

The patch changes 182 nets. Every other net is held as special wiring, so the
router can't move it. The first attempt stopped on a pin that the held wiring
shut in (``u_csr/eco_2633/B``, DRT-0073). The second released the 11 nets
over that cell and left 55 violations on M2 (shorts and end-of-line spacing)
around the new cells. The third released the held nets within 1 um of those
places (208 in all) and routed clean::

    route_changed: 55565 nets held, 1674509 shapes, 208 released over shut-in pins
    route_changed: detailed route, 0 violations
    route_changed: 0 violations on the whole die
    route_changed: 0 changed nets left open

Timed in the functional mode after routing, only the two new write data bits
failed hold, because their port has no input buffer and a hold of 0 at the
pin:

======================= =========== ===========
Hold (ps)               SS          FF
======================= =========== ===========
``wdata_in[3]``         -18.5       -15.6
After 2 BUFx2 a bit     +17.2 worst +1.2 worst
======================= =========== ===========

The worst hold at FF after the repair, 1.2 ps in the router's own timing, is a
start path (``scan_in[1]`` to ``u_response_merge/g_bank[0].u_bank/head[522]``)
that the sign-off reads at +2.9 ps, as in release 1.3. The router's own
timing repair was tried first on the same two endpoints. It inserted 1,994
hold buffers and resized 194 cells across the top, so the stage now adds a
delay buffer at each failing endpoint alone, and stops on a setup miss. The
second routing round routed the 6 nets of the 4 buffers with no violation.

Before and after
----------------

================================ ============== ===================
Figure                           Release 1.3    Counter-clear ECO
                                 (``top_14``)   (``eco_1``)
================================ ============== ===================
Cells added, removed, resized                   125, 0, 0
Start cells moved                               0 (goal 0)
Cells added (goal 200)                          125
Nets rerouted (goal 357)                        210
Registers                        8,184          8,199
Std-cell area (um2)              6,936.8        6,951.9
Setup, func SS / iso SS (ps)     +63.9 / +63.9  +63.9 / +63.9
Setup, shift SS (ps)             +443.4         +422.6
Hold, func FF / iso FF (ps)      +3.0 / +3.0    +2.9 / +2.9
Hold, shift FF (ps)              +3.0           +2.9
Hold, every mode SS (ps)         +17.5          +17.5
Port-register skew, clk_core SS  40.8 ps        40.8 ps
Port-register skew, clk_csr SS   1.0 ps         1.2 ps (57 registers)
Mean clock arrival, clk_core SS  428.1 ps       428.1 ps
Power at TT, workload            317.20 mW      317.21 mW
Clock power at TT                6.730 mW       6.733 mW
Drop VDD / VSS / VDDS            1.859 / 1.838  1.859 / 1.838
                                 / 1.843%       / 1.843%
Flat timing, setup SS / hold FF  +49.3 / +3.3   +49.3 / +3.3 ps
================================ ============== ===================

The ``[frozen]`` check passes with ports, pins, pin order, outline, placement
and clock tree kept. The clock tree's only changes are the 15 new registers,
listed as exceptions. The fill that was removed and put back (2,334 cells
removed, 2,322 placed) is not counted by the check. Every other sign-off
check that ran passed: 28 of them, with antenna and faults not applicable.
The own checks on the ECO's netlist pass (``make checks-eco``): the scan
shift through all 41 chains (41,427 flops, chain 0 grew to 993 and chain 8 to
281), isolation with every slice and with one slice isolated, the control
outputs after reset, the power intent, and flat timing with the slice of
release 1.3.

Tests
-----

The testbench patch adds the run ``clear`` (2.6 s of the bench's 21.6 s). It
passes on the patched RTL and in the sign-off's gate simulation of the ECO's
netlist (``gatesim``, 20 of 20). Four broken copies of the register block
failed it (the clear on the wrong slice, the read mask removed, no wait for a
later copy, a register reset that clears every slice). The saturation case
runs as ``+test=clear +saturate``, outside the sign-off's list because it
takes 8 to 20 minutes: 65,536 lines of slice 0, CORRECTED_0 read 0xFFFF, and a
clear in a stream of its lines. It runs by hand, on the simulation models that
the sign-off builds: ``signoff run signoff/mds_top_counter_clear.toml --only
bench`` and ``--only gatesim``, each with an ``--out`` of its own, then the
command in the ``.cmd`` file of run ``test=clear`` with ``+saturate
+watchdog_ns=3000000`` added (the bench's watchdog stops a run at 60 us
otherwise, as the first netlist attempt showed). All four passed on a build of
commit adf57ff on 2026-12-23, whose patched sources, synthesis, final netlist
and final DEF are byte for byte those of the release build:

=================================== ================= ==========
Model                               Start             Wall time
=================================== ================= ==========
Patched RTL                         bench's own       496 s
ECO's synthesis (``files.synth``)   random, seed 1    1,081 s
ECO's final netlist                 random, seed 1    1,165 s
ECO's final netlist                 all ones          1,174 s
=================================== ================= ==========

Each ended with the same lines (final netlist, seed 1)::

    [tb] CORRECTED_0 saturated: counters settled (CORRECTED 65535 0 0 0, UNCORRECTABLE 0 0 0 0, TAG_MISMATCH 0 0 0 0)
    [tb] clear at saturation: 6 counter reads within the lines counted since their clear
    [tb] clear at saturation: clear of slice 0 applied -4.6 to 3.2 register cycles after its acknowledge (1 lines lost, 19 kept)
    BENCH PASS

Not checked
-----------

* A design whose event beats the clear in the cycle that applies it passes
  the ``clear`` run: lines arrive about one in 15 cycles, so rarely in that
  cycle, and the ports show the cycle only through the bounds. This stays a
  listed miss.
* The 16-cycle bound on reading 0 is checked only as far as lines arrive
  steadily, since a copy taken right after the clear with no line between
  looks the same at the ports.
* A register reset resets ``clear_sent`` on the same ``clk_csr`` edge as the
  request. A capture of the request before it, held off by a core reset that
  ends within that edge, could sample a changing mask and clear only part of a
  slice's counters. The simulations have zero delay and can't show it. The
  capture answers a request within three core cycles otherwise, a ``clk_csr``
  period after the mask last changed.
* The existing ``csr`` run writes 0xFFFFFFFF to 0x02, which now clears every
  counter. It passes because no counter check follows.
* The mutants and coverage of the ECO's configuration did not run in
  ``eco_1``. They ran in the release's sign-off run ``eco_2`` and passed (28 of
  30 over all modules, 20 of 20 in control logic), with DRC and every other
  check, on the same layout (run record "Release 1.4").
