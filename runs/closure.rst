Closure pass: drop, tree and test nets
======================================

This pass took on the misses of the first full pass (runs ``slice_3`` and
``top_2``) at their causes. The RTL, the outlines and the targets stayed as
they were. Each idea was judged at placement or global route before a run
went on to detailed routing.

Slice drop
----------

The drop map of ``slice_3`` put the slice's worst cells at the ends of rows
that a macro's halo cuts, 3 to 4.6 um of rail from the nearest M5 strap, and
the worst of them were leaf clock buffers (20 uA each). The analysis's
currents showed 22 uA in a single 18 nm M2 rail segment there. M1 and M2
together give 28 ohm/um, so the rails, not the straps or the stacks, held most
of the drop. The M5 straps now stand 2.7 um apart in place of 5.4 um (M6 stays
at 5.4 um, since it carries the pins).

=============================== ============ ============
Figure                          ``slice_3``  ``slice_4``
=============================== ============ ============
Drop on VDDS at peak            0.482%       0.356%
Drop on VSS at peak             0.519%       0.327%
Global route overflow (tracks)  34           96
Routed setup at SS (flow)       +51.3 ps     +32.4 ps
Routed hold at FF (flow)        +12.8 ps     +10.8 ps
=============================== ============ ============

``slice_4`` is the drop check alone (``signoff run --only ir``) on the new
layout; the worst point is now the read queue's 64x21 (2.49 mV).

Top grid
--------

The grid was derived in the specification (section "Power grid and IR
drop"). Each variant was judged twice: by the router's own drop analysis on
the placed top with estimated cell powers (the SRAMs and slices at their
specified powers, about 83 mW on VDD against the sign-off's 98.5 mW), and by
the global route of the placement stage. The estimate read the first grid at
11.0% VDD, 5.1% VSS and 3.4% VDDS, against the sign-off's 12.5%, 13.6% and
4.33%; it misses the sign-off's hot spot at the 64x28s, which sit between two
M8 straps of the first grid.

=================================================== ======= ======= ======= ==========
Grid variant (M5 pitch, M8 in the band, stack cuts)  VDD     VSS     VDDS    Overflow
=================================================== ======= ======= ======= ==========
First grid (10.8 um, pair every 20 um, 6 cuts)       11.0%   5.1%    3.4%    83 (top-10)
2.7 um, pair every 6 um, 6 cuts, SRAM straps 2.16    0.98%   0.96%   1.05%   4,835 (routed run)
2.7 um, pair every 6 um, 2 cuts, SRAM straps 2.16    1.37%   1.08%   1.21%   1,679
5.4 um, pair every 6 um, 2 cuts, no SRAM straps      2.48%   2.13%   1.21%   70
2.7 um, pair every 6 um, 2 cuts, SRAM straps 10.8    --      --      --      1,405
2.7 um, pair every 12 um, 2 cuts (kept)              2.02%   1.52%   1.21%   145
2.7 um, pair every 12 um, 3 cuts                     1.86%   1.42%   1.21%   1,176
2.7 um, pair every 12 um, 6 cuts                     1.69%   1.32%   1.21%   1,321
=================================================== ======= ======= ======= ==========

Every stack from M5 to M8 puts a pad on M6, and M6 carries the north band's
buses; the overflow sat on M6 in every variant. The estimate of the kept grid
is 2.02% on VDD, at leaf clock buffers in the banks' channels, where the
banks' registers and the drain clamps draw about three times the band's
average current; its sign-off figure is in the table at the end.

A first routed run of the dense grid also put the slices' macro grid at the
slice's edge (no halo). The router then left 1,254 violations, all at
y = 221 to 222 um along the slices' north edges, where the core's M5 straps
now stood over the slices' pins; the halo of 2 um is back.

Tree and hold buffers
---------------------

The tree stage hung each SRAM's clock pin on the nearest driver of any clock
pin, and in ``top_2`` two bank SRAMs landed on nets that feed the slices'
clock gates (about 300 ps against 650 to 700 ps at the registers). The stage
now takes only nets of the SRAM's own clock that clock registers ahead of any
clock gate. Counting the hold buffers that the tree stage inserted then showed
where they went: 5,389 of 9,421 stood in chains in front of the bank SRAMs'
data inputs, which need 50 ps of hold. The top's SRAMs now hang one buffer
above their register leaf, so their clock comes 25 to 40 ps earlier.

=================================================== ==============
Tree stage                                           Hold buffers
=================================================== ==============
``top_2``, nearest clock driver of any kind          11,610 (limit)
register leaf nets only                              9,421
one buffer above the register leaf                   4,245 to 5,861
=================================================== ==============

The range in the last row is between two placements of the same grid, before
and after the ``test_mode`` change below.

Test nets
---------

The clamps' ``test_mode`` net routed with a 4.4 ns slew on 96 loads. The
placement stage releases the test ports from case analysis before its slew
repair, but a net under case analysis has no wire estimate, so the repair saw
96 pin loads and no wire and left the net alone. The stage now estimates the
wires again once the ports are released, and holds the resulting tree
(29 buffers and inverters) against the later timing repairs, which see the
net as constant.

Port-register skew
------------------

The routed stage balances the core clock's port registers: a register whose
clock comes more than 30 ps before the ports' mean gets a buffer in its clock
pin's path. The first version also took the slices' clock gates as port
registers, delayed a whole slice and took setup from -26.6 to -103.2 ps; a
second, with flops only, delayed 52 registers whose own paths had no room and
did the same. The stage now delays only flops of the functional ports whose
launched paths keep 60 ps of setup slack and whose captured paths keep 30 ps
of hold slack.

A third version balances on the global routes, ahead of the hold repair
that follows them. The tree stage prices every clock wire on M5 and sees the
south copies on time (743 to 755 ps against 744 to 747 ps at the host write
registers, at SS); on the extracted wires of ``top-24`` they arrive at 678 to
718 ps against 737 to 755 ps, because their clock runs over the slices on M7.
The global routes already show it, and the hold repair that ran on them padded
the paths that the early copies launch: 810 hold buffers in the clamps, four
of them in front of the clamp gates on the worst path of the routed top. With
the balance ahead of that repair, and the registers' own inputs left to it,
all 48 early registers got a clock buffer.

==================================================== ============== =============
Figure (flow, SS and FF)                             ``top-24``     ``top-26``
==================================================== ============== =============
Early port registers on the global routes            48             48, all
                                                                    delayed
Hold at FF on the global routes, before repair       -1,655 ps TNS  -501 ps TNS
Hold buffers in the clamps                           810            429
Early port registers on the extracted wires          48 (3          0
                                                     delayed)
Routed setup at SS (flow extraction)                 -26.2 ps       -24.5 ps
Routed hold at FF (flow extraction)                  +7.9 ps        +7.2 ps
==================================================== ============== =============

A first try (``top-25``) kept the routed stage's hold room of 30 ps at the
registers' inputs; only 8 of the 48 had it, 40 stayed early and setup went
to -29.2 ps. Both runs used the slice views of ``slice-7``.

Slice timing model
------------------

``make check-model`` compares the slice's Liberty with the routed slice at
each corner. On the views of ``slice-7`` its first version failed at every
corner: the model's clock-to-output read up to 14.2 ps short at SS on 41 of
13,008 arcs (31 at TT, 24 at FF), all outputs whose port buffer stood up to
20 um inside the slice. That reading took the model to drop the slice's own
wire between the buffer and the pin, and the first attempt stood each output's
port buffer at its pin and held it there, because the timing repairs of the
tree stage had moved the buffers back inside.

================================== ============== ==============
Figure                             ``slice-7``    ``slice-8``
================================== ============== ==============
Model check (first version),       -14.23 ps SS   -8.17 ps SS
largest difference                 -9.57 ps TT    -5.76 ps TT
                                   -6.94 ps FF    -4.56 ps FF
Arcs over the limit (SS, TT, FF)   41, 31, 24     0, 0, 0
Routed setup at SS (flow)          +32.4 ps       +48.2 ps
Routed hold at FF (flow)           +10.8 ps       +12.1 ps
Global-route overflow (tracks)     96             57
================================== ============== ==============

The top built on the views of ``slice-8`` (``top-27``, with the balance
above) then missed setup by 132.5 ps at SS on the flow's extraction, against
-24.5 ps on the views of ``slice-7``. Its worst path runs from slice 3's
``ev_tag_mismatch`` (533.5 ps from the slice's clock pin) through ten repair
buffers across the die to the register block's ``event_in[11]``, with slews
up to 155 ps; the next ones are host write data into ``request_dist``, as in
the first pass. The new views change the top's synthesis and placement as a
whole, so this run alone does not tell how much of the loss the later
clock-to-output caused and how much the new placement. The change was taken
back.

The cause then turned out to lie in the check. The model gives each output
pin the capacitance of the slice's wire from its port buffer (5.045 fF on
``rsp_data[194]``), and a timing tool adds that to the outside load when it
looks the clock-to-output tables up: OpenSTA's ``report_dcalc`` on the slice's
SS model with 10 fF outside reads the table at 15.045 fF, 486.24 ps, against
486.05 ps in the flat slice. The check had looked the tables up at 10 fF. Looked
up as a timing tool does, the views of ``slice-7`` pass at every corner, every
clock-to-output within 1.1 ps and every input check within 2.4 ps (the record
"Timing model check"). The slice keeps its layout, and the model check is no
longer open.

Routed repair
-------------

A repair on the extracted wires with 12 endpoints late by up to 27 ps resized
cells across the north band, rerouted 10,561 nets and took setup to
-113.9 ps. It joins the three routed repairs of the first pass, none of which
was kept; the top keeps its routed design.

Where the classes stand
-----------------------

``make signoff`` on a clean checkout of the flow before the balance on the
global routes (the first release candidate) gave the slice's sign-off
``slice_6`` and the top's ``top_3``. The balance on the global routes
(``top-26``, ``flow/clock_balance.tcl``) came after that run. A sign-off run of
its layout limited to clocks, slack and electrical (``top_4``) passed them
all, and a whole sign-off run of it (``top_5``, with the slice of ``slice_6``)
gave SIGNOFF OPEN on the static drop alone.

Release 1.0 is ``make signoff`` on a clean checkout of commit f055f77 (the
record "Release 1.0"), which built the layouts of ``slice-7`` and ``top-26``
again and gave the sign-off runs ``slice_7`` and ``top_6``. The ECO stage's
hold recovery came after it (``top-32``, below); its layout was run through
slack and electrical only (``top_7``) and through the own checks. Before are
the figures of the first full pass.

========================== ======================== ======================== ======================== ========
Class                      Before (``slice_3``,     First candidate          Release 1.0              State
                           ``top_2``)               (``slice_6``, ``top_3``) (``slice_7``, ``top_6``)
========================== ======================== ======================== ======================== ========
Slice static drop          0.482% VDDS, 0.519% VSS  0.356% VDDS, 0.327% VSS  0.356% VDDS, 0.327% VSS  met
Top static drop            12.5% VDD, 13.6% VSS,    3.162% VDD, 3.567% VSS,  3.161% VDD, 3.569% VSS,  open
                           4.33% VDDS               1.848% VDDS              1.848% VDDS
Top setup at SS            -45.1 ps, 928 endpoints  +7.2 ps                  +4.2 ps (``top_7``:      met
                                                                             +16.6 ps)
Top hold at FF             -4.2 ps, 11,610 hold     +1.4 ps                  +2.7 ps (``top_7``:      met
                           buffers (limit)                                   +2.1 ps)
Top slew                   3.2 ns on ``test_mode``  within every limit       within every limit       met
Port-register skew         54 ps, 8 registers       50.8 ps, 2 registers     20.6 ps, none over       met
Levels                     fail                     pass                     pass                     met
Flat timing at SS, FF      -36.3 ps setup, -4.9 ps  -29.1 ps setup, +1.0 ps  -27.1 ps setup, +1.4 ps  open
                           hold                     hold                     hold (``top_7``: -1.5
                                                                             ps, +3.5 ps)
Slice timing model         not in ``make checks``   14.2 ps short (first     every arc within the     met
                                                    version of the check)    limit
========================== ======================== ======================== ======================== ========

Flat timing reads the worst memory write-data path of the release (a south
clamp copy through four hold buffers, the clamp gate and three more hold
buffers to ``mem1_wdata_data[281]``) at -27.1 ps, and at -24.8 ps when its
budgets count from the register that the sign-off takes as reference. The
sign-off times the same top-only path within its +4.2 ps.

The difference between the flat check and the sign-off
------------------------------------------------------

Four sessions on the release layout, with the routed top's own extraction
(``5_2_eco.spef``) and the SS views, traced it. The router's timer gives the
same figures with the slices as timing models and with the slices flat: worst
setup -31.50 ps (``mem1_wdata_data[52]``) and -29.09 ps on the path to
``mem1_wdata_data[281]`` in both, so the hierarchy adds nothing to the miss.
OpenSTA, the timer that the sign-off runs, gives the same data arrival
(1201.7 ps) but +45.9 ps of slack. Both sessions find the same mean clock
arrival over the top's 7,927 registers (683.4 ps, midway between the early
639.3 ps and the late 727.6 ps) and pick registers within 1.5 ps of each other
as reference (``host_rsp_data[13]`` in OpenSTA, ``g_bank[0].head[452]`` in the
router's timer). The difference lies in which arrival at the reference register
the output's setup check takes:

=================================== ================= =================
Setup of ``mem1_wdata_data[281]``   Router's timer    OpenSTA
at SS                               (flat check)      (sign-off)
=================================== ================= =================
Reference register's arrival taken  640.4 ps (early)  727.7 ps (late)
Reconvergence credit                +12.2 ps          0
Required time                       1172.6 ps         1247.7 ps
Slack                               -29.1 ps          +45.9 ps
=================================== ================= =================

The specification counts a port's budget from the mean clock arrival at the
registers. Counted from the mean itself (683.4 ps), the worst write-data path
would be 0.7 ps short on this extraction. The flat check keeps the router's
reading, which is the stricter one, and stays open. The sign-off's pass of the
top's output setup rests on the late arrival at the reference register.

What makes these paths long is hold repair: each south clamp copy reaches its
memory output through seven hold buffers (about 250 ps at SS), four on the
copy's own net ahead of the clamp gates and three between the port buffer and
the port. On the release layout the path keeps 93.5 ps of hold slack at FF in
the router's timer (133.6 ps in OpenSTA), and every path through the copy's
four buffers keeps at least 119 ps at FF and 248 ps at SS, so that delay is
not needed by these endpoints.

Hold buffers taken out on the routed top
----------------------------------------

The buffers were first taken for the tree stage's, placed while the port
registers were still clocked early. A route stage that took out the hold
buffers right after the 48 balanced registers before the hold repair
(``top-28``) found only one: the write-data chains carry the numbers of the
hold repair on the global routes, which ran after the balance (in the release
layout it put in 6,946 buffers over its passes, against a worst hold of
-10.2 ps and 500.8 ps in all at FF on the global routes, after the tree
stage's 5,861). That run was not kept.

The ECO stage now takes such buffers out on the routed database
(``flow/hold_recovery.tcl``). It groups the hold buffers into chains, takes
the chains on paths near their setup limit, times the worst hold path through
each chain at each corner, and takes out the slowest buffers of the chain as
long as that hold slack stays above twice the delay taken out plus 15 ps;
twice, because a path can run through two chains that both lose buffers, one
on each side of a clamp gate. The joined nets are routed again.

=========== ============================================ ============ ============ ===========
Flow run    Rule                                         Buffers out  Setup at SS  Hold at FF
                                                                      (flow)       (flow)
=========== ============================================ ============ ============ ===========
``top-26``  release layout                               --           -24.5 ps     +7.2 ps
``top-29``  whole chains, hold above once their delay    247          +0.3 ps      -4.4 ps
``top-30``  whole chains, twice their delay              173          -22.2 ps     +7.2 ps
``top-31``  slowest buffers first, twice their delay     220          +0.6 ps      +7.2 ps
``top-32``  as ``top-31``, on paths within 10 ps of      395          +6.4 ps      +7.2 ps
            missing setup
=========== ============================================ ============ ============ ===========

``top-29`` broke hold where a path runs through two chains; ``top-30`` left
the worst write-data chains whole, since no chain as a whole passed the
doubled bound; ``top-31`` read -1.4 ps in flat timing on a path that the
flow's own extraction put at +0.6 ps, so ``top-32`` works on every path within
10 ps. A first version of the stage stopped on its own count check (249
buffers named, 247 removed: the resizer keeps two), and now lists the buffers
that the resizer keeps. Every run routed with no router violation.

A room of 20 ps (``top-33``, 710 buffers out, 1,884 nets rerouted) was tried
for the last write-data output below, which the flow's own timing had put
more than 10 ps clear of setup. Its sign-off limited to slack and electrical
failed hold by 0.8 ps at FF on one host input path (``host_rd_addr[29]`` to
``u_request_dist/rd_main[45]``), where the flow had read at least +4.9 ps, so
it was not kept and the room stays at 10 ps.

The sign-off run of ``top-32`` limited to slack and electrical (``top_7``)
passes both, with +16.6 ps of setup at SS and +2.1 ps of hold at FF. Flat
timing of it reads -1.5 ps at SS on ``mem1_wdata_data[84]`` alone (total
-1.5 ps), a path from slice 1's write queue through its port buffer, the
clamp gate, the top's port buffer and four hold buffers that the stage kept,
and +3.5 ps of hold at FF. The floorplan, scan shift, isolation, reset and
power-intent checks pass on it. The whole sign-off was not run on this
layout, so the static drop, DRC, LVS and the clock checks stand as in
release 1.0. Flat timing stays open at -1.5 ps.
