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

=================================================== ============= =============
Figure (flow, SS and FF)                             ``top-24``    ``top-26``
=================================================== ============= =============
Early port registers on the global routes            48            48, all
                                                                   delayed
Hold at FF on the global routes, before repair       -1,655 ps TNS -501 ps TNS
Hold buffers in the clamps                           810           429
Early port registers on the extracted wires          48 (3         0
                                                     delayed)
Routed setup at SS (flow extraction)                 -26.2 ps      -24.5 ps
Routed hold at FF (flow extraction)                  +7.9 ps       +7.2 ps
=================================================== ============= =============

A first try (``top-25``) kept the routed stage's hold room of 30 ps at the
registers' inputs; only 8 of the 48 had it, 40 stayed early and setup went
to -29.2 ps. Both runs used the slice views of ``slice-7``.

Slice timing model
------------------

``make check-model`` compares the slice's Liberty with the routed slice at
each corner. On the views of ``slice-7`` it failed at every corner: the
model's clock-to-output was up to 14.2 ps short at SS on 41 of 13,008 arcs
(31 at TT, 24 at FF), all outputs whose port buffer stood up to 20 um inside
the slice. The model takes the load on the port buffer as the top's load
alone, so the slice's own wire between the buffer and the pin drops out
(``runs/timing_model_check.rst``). The placement stage now stands each output's
port buffer at its pin and holds it there, because the timing repairs of the
tree stage had moved the buffers back inside.

================================== ============== ==============
Figure                             ``slice-7``    ``slice-8``
================================== ============== ==============
Model check, largest difference    -14.23 ps SS   -8.17 ps SS
                                   -9.57 ps TT    -5.76 ps TT
                                   -6.94 ps FF    -4.56 ps FF
Arcs over the limit (SS, TT, FF)   41, 31, 24     0, 0, 0
Routed setup at SS (flow)          +32.4 ps       +48.2 ps
Routed hold at FF (flow)           +10.8 ps       +12.1 ps
Global-route overflow (tracks)     96             57
================================== ============== ==============

The limit is 5 ps and 2% of the flat figure; the largest difference left,
on ``wdata_data[132]``, is 1.6%.

The top built on the views of ``slice-8`` (``top-27``, with the balance
above) then missed setup by 132.5 ps at SS on the flow's extraction, against
-24.5 ps on the views of ``slice-7``. Its worst path runs from slice 3's
``ev_tag_mismatch`` (533.5 ps from the slice's clock pin) through ten repair
buffers across the die to the register block's ``event_in[11]``, with slews
up to 155 ps; the next ones are host write data into ``request_dist``, as in
the first pass. The new views change the top's synthesis and placement as a
whole, so this run alone does not tell how much of the loss the later
clock-to-output caused and how much the new placement. The change was taken
back for this release, and the model check stays open with the cause above.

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
``slice_6`` and the top's ``top_3``. Before are the figures of the first full pass.

========================== ============================ ============================ ========
Class                      Before (``slice_3``,         After (``slice_6``,          State
                           ``top_2``)                   ``top_3``)
========================== ============================ ============================ ========
Slice static drop          0.482% VDDS, 0.519% VSS      0.356% VDDS, 0.327% VSS      met
Top static drop            12.5% VDD, 13.6% VSS,        3.162% VDD, 3.567% VSS,      open
                           4.33% VDDS                   1.848% VDDS
Top setup at SS            -45.1 ps, 928 endpoints      +7.2 ps                      met
Top hold at FF             -4.2 ps, 11,610 hold         +1.4 ps, 4,245 to 5,861      met
                           buffers (limit)              hold buffers
Top slew                   3.2 ns on ``test_mode``      within every limit           met
Port-register skew         54 ps, 8 registers           50.8 ps, 2 registers         open
Levels                     fail                         pass                         met
Flat timing at SS, FF      -36.3 ps setup, -4.9 ps      -29.1 ps setup, +1.0 ps      open
                           hold                         hold
Slice timing model         not in ``make checks``       14.2 ps short, 41 arcs       open
========================== ============================ ============================ ========

The balance on the global routes (``top-26``, ``flow/clock_balance.tcl``) came
after that run. A sign-off run of its layout limited to clocks, slack and electrical
(``top_4``) passed them all: port-register skew 20.6 ps at SS with none of
the 1,881 registers over, setup +4.2 ps at SS and hold +2.7 ps at FF. Flat
timing of the same layout reads -27.1 ps at SS and +1.4 ps of hold at FF.
A whole sign-off run of the layout (``top_5``, with the slice of ``slice_6``)
gave SIGNOFF OPEN on the static drop alone (VDD 3.161%, VSS 3.569%), with 30
checks passed, DRC, LVS, clocks and the levels among them, +4.2 ps of setup at
SS, +2.7 ps of hold at FF and 20.6 ps of port-register skew. Its check of the
levels read the slice's run ``slice_6``, whose GDS and RTL are the same.

Flat timing reads the worst memory write-data path (a south clamp copy
through four hold buffers, the clamp gate and three more hold buffers to
``mem1_wdata_data[281]``) at -27.1 ps, and at -24.8 ps when its budgets count
from the register that the sign-off takes as reference
(``u_response_merge/g_bank[2].u_bank/head[102]``). The sign-off times the
same top-only path within its +4.2 ps. The 29 ps between the two has not been
traced yet, so the flat check's figure on top-only paths is in question
until it is.
