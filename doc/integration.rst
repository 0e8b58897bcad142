Ortolan-MDS integration notes
=============================

Ortolan-MDS is delivered as one hard block, ``mds_top``, which holds four
copies of the data slice ``mds_slice`` (``u_slice0`` to ``u_slice3``) in a row
under an always-on north band. The slices sit on their own rail, VDDS, which
the board switches off in deep idle, and the top clamps every slice output. You
place the block whole, with its bumps, and you supply the PHY's PLL in the
keep-out at its south-east corner. The ports, registers, resets and power
sequence are specified in Ortolan-MDS interfaces, and the floorplan and clocking
in the Ortolan-MDS design specification.

This is release 1.5: the slice of release 1.3, and a top laid out again from
its RTL, which holds the register COUNTER_CLEAR (Ortolan-MDS interfaces,
section "Counter clear") and keeps a memory-side offer through isolation until
its transfer. Every level is signed off, and the figures below are from the
runs of the release build (run record "Release 1.5") unless a run of an
earlier release is named.

Outline and pins
----------------

The outline was frozen with the RTL. Figures are from the design
specification's outlines, which the layouts of the release build keep. The
top's ports, pin sides and outline are those of release 1.3.

============= ====================== ==========================================
Item          Value                  Note
============= ====================== ==========================================
Die           681.156 x 304.830 um   core from (1.08, 1.08) um
Slices        149.148 x 208.170 um   at x = 3.456, 164.592, 325.728 and
                                     486.864 um, y = 13.104 um, orientation R0
Signal layers M1 to M7
Power layers  M8 and M9              2.0 um straps, bumps on M9
============= ====================== ==========================================

The pins stand on three edges. Spans are shares of the edge's length, counted
from its west or south end.

=========== ========== ============ ===========================================
Edge        Layer      Span         Pins
=========== ========== ============ ===========================================
North       M5         0.25 to 0.41 ``host_wr_*``
North       M5         0.41 to 0.45 ``host_rd_*``, ``host_cpl_*``
North       M5         0.45 to 0.46 ``clk_core``
North       M5         0.46 to 0.60 ``host_rsp_*``, ``host_rsp_ready`` between
                                    the two halves of the data
South       M5         under slice  ``memN_wpull_*`` and ``memN_wdata_*`` over
                       N            the west 45% of the slice, ``memN_cmd_*``
                                    over the next 10%, ``memN_rdata_*`` over
                                    the east 45%
West        M4         0.72 to 0.98 ``clk_csr``, ``rst_csr_n``, ``csr_*``,
                                    ``rst_core_n``, ``test_mode``,
                                    ``scan_en``, ``scan_in``, ``scan_out``
=========== ========== ============ ===========================================

The east edge has no pins. Each subchannel's memory pins lie under its own
slice, so your memory controller's wires to subchannel N end under slice N.

Keep-out
--------

The 40 x 40 um keep-out covers x = 641.156 to 681.156 um and y = 0 to 40 um,
in the 44 um strip east of slice 3. It holds no cells of the block, and the
block's placement and routing are blocked there on M1 to M7, so those layers
are yours for the PLL and its wiring. Only the block's M8 and M9 power straps
cross it, and no bump stands over it. Elsewhere the block uses every layer up
to M9 and carries bumps over its whole area, so nothing of yours may route over
it.

Bumps and rails
---------------

Bumps are on a 50 um grid of 13 columns and 6 rows, centred on the die from
(40.58, 27.41) um, with 16 um pads. VDDS and VSS bumps stand over the slices
only, VDD and VSS bumps over the north band and the east strip, and supply and
ground alternate as on a chess board. VSS is the ground of both domains and is
joined in metal. The map below gives the rail of each site, north at the top.
Figures from the bump map of release 1.2, which is the map of every release
since 1.0 (``signoff/mds_top.sources.toml``, written by ``make bumps``).

======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
y (um)   41   91   141  191  241  291  341  391  441  491  541  591  641
======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
277.41   VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
227.41   VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
177.41   VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS
127.41   VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDD
77.41    VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS
27.41    VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  VDDS VSS  none
======== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The column headings are the x of each column's centre, rounded to the um.
That gives 24 VDDS, 14 VDD and 39 VSS bumps. The slices' grid ends in M6 pins,
which the top joins from its own M8 and M9 straps. The VDD of the south band
(memory-side clamps and port buffers) arrives on M8 and M9 straps that cross
the slices. Each bump feeds the M9 straps of its rail under its pad. Above the
slices the M9 straps carry VDD and VSS alone, so a bump of the north band
feeds three straps of its rail where one over the slices feeds two, and the
band's M8 has two straps of each rail every 12 um. The bumps feed 116 points of
VDD, 144 of VDDS and 267 of VSS.

Power domains
-------------

The UPF is ``upf/mds_top.upf``. It describes the two domains below and names
the RTL's clamps as the isolation of every slice output, so that no tool
inserts isolation cells of its own. The kit has none, and VDDS is switched
off-chip, so the block holds no power switch.

=========== ============ ===================================== ==============
Domain      Supplies     Contents                              State
=========== ============ ===================================== ==============
PD_TOP      VDD, VSS     ``mds_top`` without the slices,       always on
                         clamps included
PD_SLICE    VDDS, VSS    ``u_slice0`` to ``u_slice3``          switched by
                                                               the board
=========== ============ ===================================== ==============

Each slice output passes one kit AND2 in PD_TOP (an OR2 for ``idle``), enabled
by the ``clk_core`` copy of that slice's isolate bit and not ``test_mode``.
While a slice is isolated its outputs read 0 at the top and ``idle`` reads 1,
and the top holds every valid and ready that it drives into the slice low, so
no handshake completes on one side only. A command or write beat that the
slice offers to the memory side when isolation acts is the exception: its
channel stays open, with the slice clock, until the memory side takes it
(Ortolan-MDS interfaces, section Requests that meet). A four-state simulation
of the final netlists, with every slice output unknown after isolation, shows
no top output or always-on flop unknown (``make check-isolation`` on the
layouts of the release build, with all four slices and with slice 0 alone
off).

The rail must follow the register steps given in Ortolan-MDS interfaces,
section Power-down and power-up:

1. Let VDDS drop only after software has set QUIESCE, seen STATUS.IDLE read
   1111 and set ISOLATE and SLICE_RESET for every slice.
2. Bring VDDS back to its full level only after software has set ISOLATE and
   SLICE_RESET for every slice again. The slice clocks run while the slices
   are held in reset.
3. Software then waits at least 16 cycles of ``clk_core`` and clears
   SLICE_RESET, ISOLATE and QUIESCE in that order.

In ``shift`` mode ``test_mode`` opens the clamps, so the slices must be
powered for scan.

Clocks
------

``clk_core`` (1.0 GHz) enters at the north edge and runs on a trunk of
repeated buffers to each slice's clock gate and to taps over the top's
registers (specification, section "Clocks"); through each slice's clock gate
it reaches the registers inside the slices. ``clk_csr`` (125 MHz,
asynchronous to ``clk_core``) enters on the west edge and clocks the register
block only. Both run at 10 ns in ``shift``. The figures are measured on the
layouts of the release build (flow runs ``slice-12`` and ``top-60``), in ps
from the clock port, without derates: insertion delays by ``make
clock-reports`` on the sign-off's extraction of the release run ``top_20``,
the slices' registers as their clock pin's arrival plus the slice's own tree
(``slice_10``), and the mean arrival and port skew from the sign-off
``top_20``.

============ ======= ========================================= ===============
Clock        Corner  Insertion delay                           Mean arrival,
                                                               port skew
============ ======= ========================================= ===============
``clk_core`` SS      440 to 503 at the top's registers, 456 to 461.1; 1,900 port
                     476 at the bank SRAMs, 240 to 276 at the  registers, 32.9
                     slice pins and 169 to 191 more inside a   at most
                     slice (about 409 to 467)
``clk_core`` FF      300 to 332 at the top's registers, 304 to 309.8; 17.0
                     315 at the SRAMs, 159 to 179 at the slice
                     pins and 113 to 132 more inside a slice
                     (about 272 to 311)
``clk_csr``  SS      not measured by sink                      99.7; 2.2
============ ======= ========================================= ===============

Clock your registers on each interface at the block's mean arrival, about
461 ps after the ``clk_core`` port at SS, because the port budgets count from
that mean. The latest port register at SS is a clamp copy,
``u_clamps0/north_copy[0]``, 32.9 ps after the mean.

Slice timing model
------------------

Time the top through the slice's timing models, ``mds_slice_ss.lib``,
``mds_slice_tt.lib`` and ``mds_slice_ff.lib``, each read in a session of its
own with the matching corner of the kit, or flat, with the slice netlist and
its SPEF read once for each instance (``read_spef -path u_sliceN``). Each model
was written from the routed slice, and you need to know the following:

* Its setup and hold arcs already carry the slice's 5% derates, while its
  clock-to-output and insertion delay arcs are nominal and take your own
  cell derate.
* It holds no clock uncertainty and no driver on the clock port, so add your
  uncertainty on the clock and let your own tree drive the pin.
* Its ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs give the
  slice's insertion delay, which the top's tree balances against.
* Each output pin's capacitance is the slice's own wire from the port buffer
  to the pin. Your timing tool adds it to your load when it looks the
  clock-to-output and slew tables up, as OpenSTA does; a tool that does not
  would read those arcs up to 14 ps early at SS.

``make check-model`` compares every boundary arc of the models with the routed
slice timed flat, each output looked up at 10 fF outside plus its pin's
capacitance. Figures from that check in the release 1.3 build, on the views
of the layout of flow run ``slice-12``, in ps at an ideal clock edge: the
model's insertion delay (rising edge, sharp clock), and the largest
differences, model less flat.

================================ ========== ========== ==========
Arc                              SS         TT         FF
================================ ========== ========== ==========
Insertion delay, late            186.3      150.6      132.8
Insertion delay, early           151.3      120.6      104.2
Largest setup or hold difference -1.5       -1.5       -1.5
Largest clock-to-output          +0.6       +0.4       +0.3
difference
Arcs over the limit of 5 ps and  0          0          0
2%, of 13,008
================================ ========== ========== ==========

Port budgets
------------

The constraints of each mode are in ``constraints/`` (``mds_top_func.sdc``,
``mds_top_iso.sdc`` and ``mds_top_shift.sdc``). Every port delay counts from
the mean clock arrival at the block's own registers, so the block's insertion
delay is neither spent nor credited at its ports. The constraints take that
mean from the sign-off's helper (``/opt/signoff/sdc.tcl``, ``at_mean_arrival``),
which you need beside them, and they are meant to be read with the tree built
(``set ::clock_tree_built 1``). Every input is driven by a BUFx4 and every
output loaded with 10 fF.

=================== ========= ============= =========== ======================
Ports               Clock     Outside the   Left in the Counted
                              block (max)   block       from
=================== ========= ============= =========== ======================
``host_*``          clk_core  550 ps        420 ps      mean arrival, clk_core
``memN_*``          clk_core  450 ps        520 ps      mean arrival, clk_core
``csr_*``           clk_csr   3.6 ns        4.16 ns     mean arrival, clk_csr
Every port in       clk_core  4.0 ns        5.7 ns      mean arrival, the
``shift``           or                                  port's clock
                    clk_csr
=================== ========= ============= =========== ======================

Every minimum delay is 0. The clock uncertainty is 30 ps for setup and 8 ps
for hold on ``clk_core``, 240 and 8 ps on ``clk_csr`` and 300 and 8 ps in
``shift``. In the functional modes the scan ports carry only a 100 ps token,
since shift data means nothing there. Each crossing between the two clocks is
bounded to one ``clk_core`` period with no hold check.

Reset
-----

``rst_core_n`` and ``rst_csr_n`` are active low and asynchronous at the pins.
Each passes a reset synchroniser of its own clock, and the constraints bound
each pin to its synchroniser at 1.0 ns with no hold check. Hold each reset for
at least 16 cycles of its clock. What each reset alone does is given in
Ortolan-MDS interfaces, section Resets. The memory side must be reset with
``rst_core_n``.

Scan
----

The block has 41 chains. The placement stage writes each level's chain order
to ``scan_chains.txt`` beside its database. The netlist scan shift check on the
release build (``make check-scan-mds_top``) shifted all 41 chains, 41,443
flops, in the order stitched.

=================== ============= ========== ================================
Ports               Clock         Chains     Flops a chain
=================== ============= ========== ================================
``scan_in[0:7]``    ``clk_core``  8          990 to 995
``scan_in[8]``      ``clk_csr``   1          281
``scan_in[9:40]``   ``clk_core``  32         1,038 or 1,039; chain i of slice
                                             k on port 9 + 8k + i
=================== ============= ========== ================================

To shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at 10 ns
(100 MHz) through their own ports, with every slice powered. No chain mixes
clocks. The kit's scan flop has only an inverted output, so each stage
inverts, and a chain of odd length returns its input inverted. The reset
synchronisers are the only flops off the chains.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout and copies the views
into ``build/handoff``, with ``MANIFEST.rst`` giving each file's size, SHA-256
and the flow stage that made it. ``make handoff RUN=name`` names the run in the
manifest; the default is the commit's short hash. Building from a clean
checkout takes both levels through layout, so it runs for hours.

=============================== =============================================
File                            Content
=============================== =============================================
``mds_top/mds_top.gds``         the top with the four slices and every cell
                                merged; the SRAMs have no layout in the kit and
                                stay empty
``mds_top/mds_top.v``           final netlist of the top, fill included
``mds_top/mds_top.spef``        parasitics of the top
``mds_top/mds_top_*.sdc``       constraints of ``func``, ``iso`` and ``shift``
``mds_top/mds_top.upf``         power intent
``mds_slice/mds_slice.gds``     the slice alone
``mds_slice/mds_slice.lef``     abstract of the slice
``mds_slice/mds_slice_*.lib``   timing models at SS, TT and FF
``mds_slice/mds_slice.v``       final netlist of the slice
``mds_slice/mds_slice.spef``    parasitics of the slice
``mds_slice/mds_slice_*.sdc``   constraints of ``func`` and ``shift``
=============================== =============================================

Each level has one SPEF for all three corners. The kit's extraction rules hold
one model, so the router's extraction gives the same resistance and capacitance
at every corner.

Sign-off
--------

Release 1.5 passes the sign-off at every level, under the release bars, in
one ``make signoff`` on a clean checkout (runs ``slice_15`` and ``top_20``),
with the two rows ``hold_buffers_top`` and ``clock_latency_top`` of
``signoff/pending`` open as targets of release 1.3, not as sign-off limits.
Flat timing of the top with the slice passes with +37.1 ps of setup at SS and
+7.0 ps of hold at FF, so the output budgets need no margin beyond the
specification's.

The levels' drops add on VDDS and VSS. At peak the sum is 2.20% on VDDS
(2.75% at 1.25 times peak) and 2.20% on VSS (2.75%), and VDD, which feeds the
top alone, reads 1.85% (2.32%), all within the specification's 3% (``slice_15``
and ``top_20``). The run record "Static IR drop of both rails at both levels"
gives each rail, and the drop maps of release 1.3.

The hand-off has no abstract or timing model of ``mds_top`` itself.
