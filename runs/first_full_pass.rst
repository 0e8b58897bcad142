First full pass: both levels to GDS and through the sign-off
=============================================================

This pass took both levels from the RTL to a routed, filled layout and a GDS,
and ran the whole sign-off on each in every mode, so that every class of miss
is known. Its stages are those of ``make signoff``: the scan chains are
stitched on the first placement, the tree and routing stages also time the
shift paths, a routed-repair stage (``5_2_eco``) mends setup, hold and slew on
the extracted wires where any is left, and the final stage fills the rows and
writes the database, DEF and netlist that the GDS stage streams.

Slice
-----

The first slice run (``slice_1``) stitched eight chains of 1,038 and 1,039
flops and routed with no router violation. Its sign-off failed on two checks:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": wr_id[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDDS: 1.657 % (at most 0.4), 11.6 mV at u_wq/u_tag.u_macro (3.835, 6.528)
            fail drop/VSS: 1.5897 % (at most 0.4), 11.1 mV at u_wq/u_tag.u_macro (3.835, 6.528)

The write id is carried on the slice's write channel but completed by the top,
so the slice never reads it; it is now listed under ``[[allow]]`` with that
reason. The drop map showed every standard cell within 2.3 mV; only the two
64x21 SRAMs at the column feet read 11.6 mV. The drop analysis draws a macro's
current at one pin point, and a 64x21 is 5.5 um wide, so with the core's M5
straps 5.4 um apart one strap of each net met its M4 bars, at one end, and the
current ran 2.3 um along a 0.096 um bar. A macro grid now puts M5 straps
1.08 um apart over every SRAM (70 vias on each net of a 64x21 where there were
14).

The second run (``slice_2``) read 0.66% on VDDS and 1.69% on VSS, now at
standard cells: the macro grid's halo had cut the core's straps beside each
SRAM, and the rails there had no via up (the grid builder warned of four such
rails). The macro grid now ends at the macro's edge, which removed the
warnings.

The third run (``slice_3``, slice-6 in ``runs.csv``) also carries two changes
that the top asked for: the request and response registers stand beside their
pins (600 ps budgets on the top side's data ports), and the hold margin is
20 ps. Every check passes but the drop:

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDDS: 0.48229 % (at most 0.4), 3.38 mV at clkbuf_leaf_314_clk_core (36.882, 194.67)
            fail drop/VSS: 0.519 % (at most 0.4), 3.63 mV at hold11315 (140.265, 14.04)

================== ========= ========= ========= =========
Figure             slice_1   slice_2   slice_3   Limit
================== ========= ========= ========= =========
Setup at SS (ps)   +52.1     +65.5     +68.6     0
Hold, worst (ps)   +10.0     +2.1      +11.9     0
Drop VDDS          1.66%     0.66%     0.48%     0.4%
Drop VSS           1.59%     1.69%     0.52%     0.4%
Power (mW)         54.8      54.5      54.7
================== ========= ========= ========= =========

The drop is now spread over the standard cells rather than at one macro, so
the next step is the core grid itself: the M5 and M6 straps carry the current
of the encoder and syndrome matrices from the M6 pins, 5.4 um apart and 0.12
and 0.288 um wide. That is the third attempt, not run yet.

Top
---

The first top run routed with no router violation after a global route that
overflowed by 1,013 to 1,594 tracks, most of it in the 4 um between the slices'
north edges and the bank SRAMs. The routed-repair stage took setup at SS from
-27.4 to -25.5 ps and hold at FF from +0.1 to +10.2 ps. Its sign-off
(``top_1``) found these classes of miss:

::

    FAIL  gatesim      ... rq.sv:499: Assertion failed in tb.dut.u_u_slice0.u_rq.release_busy:
                       read slot 62 released while free
    FAIL  electrical   slew/func/SS: 111 pins over; worst u_clamps3/_0062_/B 4.44 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.033979 ns, u_slice3/wr_ready to u_request_dist/wr_main[113]$_DFF_P_/D;
                       151 of 22470 endpoints miss, by 1.619 ns in all
    FAIL  ir           drop/VDD: 11.656 % (at most 2), 81.6 mV at u_request_dist/rebuffer30402 (125.064, 223.83)
                       drop/VSS: 12.661 % (at most 2), 88.6 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro

The gate simulation failed only from random start states. The testbench held
both resets low from time 0, so the edge-modelled reset synchroniser flops
never saw a falling edge and released the slices' reset in the first cycle,
where the read queue's assertion fired on random state. The testbench now
starts both resets high and drops them at time 0.

The slew misses are one net: the inverted ``test_mode`` that enables the
clamps, 96 loads across the die from one INVx4. The functional constraints
hold ``test_mode`` at 0, so the net had no slew to repair. The placement stage
now releases the test ports from their case analysis for the slew repair, and
the routed-repair stage repairs slew as well.

The setup misses run from the slices' readies to the write request register
and from that register to slice 3, across about 450 um. Of the 662 ps from
slice 3's clock pin to its ``wr_ready`` pin, about 330 ps lay inside the slice
after its flop, which the slice's output budget of 400 ps allowed. The slice
now keeps its request and response registers beside their pins, with 600 ps
budgets on the top side's data ports; the drain ready and the controls keep
400 ps.

The VDD drop reached 82 mV in the north band's lowest rows, under only 14 VDD
bumps, through M5 straps 10.8 um apart and M8 and M9 straps 1.6 um wide. The
top's M5 straps are now 5.4 um apart, as in the slice, and its M8 and M9 straps
2.0 um wide (the layers' limit), with twice as many on M8.

The second top run (``top_2``, top-13 in ``runs.csv``) was built on the
slice of ``slice_3``. Its global route overflowed by 113 tracks only, against
1,594, because the slice's boundary registers now sit at their pins. The tree
needed more hold buffers than the repair may add (it stopped at 11,610), and
the routed top missed setup by 31.0 ps and hold by 4.9 ps at FF. Three routed
repairs were tried on it, each rerouting 6,700 to 9,600 nets:

=============================== ============ ============ =============== ===========
Routed repair                   Setup (ps)   Hold FF (ps) Slew violations Router DRC
=============================== ============ ============ =============== ===========
None (kept)                     -31.0        -4.9         106             0
Setup, hold, slew               -115.8       +8.9         56              1
Setup, hold, then slew          -254.8       +1.6         51              1
Hold, then slew                 -253.3       +1.8         55              1
=============================== ============ ============ =============== ===========

The new wires of the repaired nets went round the crowded north band, and
every repair made the worst slack worse and left a router violation, so the
top takes its routed design as it is (``eco_repair`` 0). Its sign-off:

::

    FAIL  gatesim      0 of 18 items passed
    FAIL  electrical   slew/func/SS: 102 pins over; worst u_clamps3/_0072_/B 3.223 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.045102 ns, host_wr_data[172] to u_request_dist/wr_main[172]$_DFF_P_/D;
                       928 of 22470 endpoints miss, by 17.87 ns in all
                       hold/func/FF: -0.004237 ns, u_response_merge/g_bank[0].u_bank/in_data[203]$_DFF_P_/QN to
                       u_response_merge/g_bank[0].u_bank/in_data[202]$_DFF_P_/SI
    FAIL  ir           drop/VDD: 12.522 % (at most 2), 87.7 mV at clkbuf_8_4_0_clk_core (135.216, 223.83)
                       drop/VDDS: 4.3263 % (at most 2), 30.3 mV at u_slice2 (400.329, 114.981)
                       drop/VSS: 13.591 % (at most 2), 95.1 mV at u_response_merge/g_bank[1].u_bank/u_meta.u_macro
    FAIL  clocks       port_skew/func/SS/clk_core: 0.053931 ns (at most 0.05), u_clamps2/south_copy[7]$_SDFF_PP1_/CLK
                       at 0.5751, mean 0.629; 8 of 1881 port registers over
    FAIL  levels       mds_slice: build/signoff/mds_slice/report.json says FAIL
    PASS  drc, lvs, routing, sdc, constrained, exceptions, power, mutants, coverage, crossings, equiv, rtl

The M6 width markers are gone (``drc`` passes on its 428 windows), the clock
slew at the bank registers is within 60 ps (43 ps at TT), and the scan ports'
budgets pass the ``sdc`` check. The top's power at the workload's peak is
317 mW.

The gate simulation still failed with the testbench's new reset edges. The
slice's reset input is ``slice_rst_n``, a flop of the top, so in the first
cycles from a random state it can read released while the slice's state is
arbitrary, and the read queue's assertion fires. With the slice modules'
checks starting at the first cycle with their reset asserted (commit 3e25aa7),
two of the three random starts still failed, at the second clock edge, in
``kes`` (``queue_overflow``) and ``rq`` (``syndrome_timing``): a random start
can assert the slice's reset for one cycle and release it for the next. The
checks now start only after a reset of eight cycles or more, and the gate
simulation passes (``signoff run --only gatesim``, run ``top_gatesim2``:
18 of 18 items, from the ``ones`` start and seeds 1 to 3). The solver's unit
bench, whose overflow run must trip one of these checks, now holds its reset
for ten cycles. The checks are simulation-only, and both levels' netlists
synthesize byte for byte as before, so the layouts stand.

The slew misses are the inverted ``test_mode`` net again: the placement's slew
repair buffered it once the test ports were released from case analysis, but
the timing repairs of the later stages, which see the net as constant, removed
those buffers. The stages after placement must release the test ports too.
This is not run yet.

The setup misses moved from the slice readies to the host write data: the
input budget of 550 ps leaves 420 ps from the port to ``wr_main``, whose
registers spread along the band towards the slices. The drop rose on every
rail: six rows of cuts in the M5 to M8 stacks, which the M6 width rule asks
for, give each stack about a third of its cuts, and the widened M8 and M9 did
not make up for it. A denser grid (M5 straps 5.4 um and M8 straps 10 um apart)
was tried and stopped at global route, 2,704 tracks over and setup 245 ps
short (top-12).

Own checks
----------

These ran on the layouts of ``slice_3`` and ``top_2`` (``make checks``):

================================= ======================================================
Check                             Result
================================= ======================================================
Flat timing, SS                   setup -36.3 ps (u_request_dist/wr_main[172]), hold +0.5 ps
Flat timing, FF                   setup +179.3 ps, hold -4.9 ps (the top's scan path above)
Floorplan and scan, slice         pass: 47.9% from the synthesis count, 1.401 tall to wide,
                                  SRAM columns 12.02 um below the north edge, pin sides,
                                  8,308 scan flops, SLVT 4.6%
Floorplan and scan, top           pass: channels 11.934 um, keep-out empty and blocked on
                                  M1 to M7, pin sides, 8,180 scan flops, SLVT 12.5%
Scan shift, slice                 pass: 8 chains, 8,308 flops, lengths and order as stitched
Scan shift, top                   pass: 41 chains, 41,412 flops
Isolation, four slices off        pass: nothing unknown in 3,028 cycles
Isolation, slice 0 off            pass: nothing unknown in 2,556 cycles, traffic on 1 to 3
Reset, top and slice              pass: 21 and 11 control outputs known after reset
================================= ======================================================

Flat timing reads the flow's own extraction of both levels. It agrees with the
routed top's timing through the slice models within 6 ps at SS and finds the
same hold miss; the five worst hold endpoints at FF are all in the top, none
inside a slice.

The flat run also reports the insertion delay over the registers and SRAM
clock pins of both levels:

::

    Clock clk_core (SS)
      301.4         network latency u_response_merge/g_bank[0].u_bank/u_half1.u_macro/clk
              703.5 network latency u_response_merge/g_bank[2].u_bank/in_data[248]$_DFF_P_/CLK
    setup skew across the gate of slice 3:
      678.9 source latency u_slice_clock/slice_rst_n[3]$_SDFF_PP0_/CLK ^
     -306.2 target latency u_slice_clock/g_slice[3].u_gate.u_icg/CLK ^

The registers of the top and of the slices lie between about 630 and 704 ps,
as the tree balanced them against the slices' models. Two bank SRAMs (bank 0's
``u_half1`` and bank 2's ``u_half0``) were hung on ``clknet_leaf_1`` and
``clknet_leaf_3``, which drive the slices' clock gates at about 300 ps: the
tree stage takes the nearest driver of any clock pin, and a clock gate's input
counts as one. Their read data then leaves about 350 ps before the clock edge
of the registers that take it, and each of those 256 bits needs hold delay,
which is the likely cause of the hold repair running out of buffers. The tree stage must pick only
nets that clock registers; this is not run yet.
