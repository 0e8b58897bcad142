Top static drop: where it accrues, and the 64x28 SRAMs
======================================================

Release 1.0 left the top's static drop at 3.161% on VDD and 3.569% on VSS at
peak (sign-off ``top_6``) against the level's 2.0%, with the four 64x28 SRAMs
5 to 9 mV below the cells around them. The three earlier attempts had all
changed the global straps. This record breaks the drop of ``top_6`` down by
part of the grid, corrects the specification's derivation, and gives the
fixes that followed.

Breakdown of ``top_6``
----------------------

``make drop-breakdown`` takes the sign-off's own drop analysis of the top: its
segment currents (``ir/NET.current.csv``), its pin voltages, and its resistor
network, which the analysis's own script writes when it is run again with the
analysis replaced by ``write_pg_spice``. The drop at every node is its
shortest distance from a feed point in the graph whose edges weigh current
times resistance, since a path that follows the current downhill adds exactly
the drop and any other path adds more. These drops match the sign-off's pin
voltages to within 0.075 mV on VDD and 0.004 mV on VSS. From a pin, the walk
goes up along the edge of largest current that keeps the drop exact, and sums
the drop by part. In a mesh the split between parts depends on that choice of
path; the total does not.

====================== ============ ============ ============ ============
Part (mV)              VDD, bank 0  VSS, bank 1  VDD, worst   VSS, worst
                       64x28        64x28        cell         cell
====================== ============ ============ ============ ============
Bump feed and M9       1.26         0.09         0.19         0.13
M8                     6.53         3.17         5.03         6.70
M5 to M8 stack         2.67         1.97         1.46         1.54
M5 straps              6.20         11.06        1.99         0.00
M4 bars and M4 to M5   5.46         8.70         0.22         0.15
M2 to M4 stack         --           --           0.53         0.37
M1 and M2 rails        --           --           6.46         5.19
Total                  22.13        24.98        15.85        14.07
                       (3.161%)     (3.569%)     (2.265%)     (2.010%)
====================== ============ ============ ============ ============

The worst cells of both rails are fillers in the row just above bank 1's
64x28, at (306.2, 284.3) um, where the M5 straps carry the SRAM's current.
Three findings correct the derivation in the specification:

- The analysis feeds an SRAM's whole current into its M4 supply bars at the
  macro's centre. A 64x28 draws 1.3 mA on 14.6 um, and the core's M5 straps
  cross it only every 2.7 um, so two or three straps of each net carried it,
  down M5 for up to 10 um to the nearest M8 strap of their net. The M4 bars,
  their single cuts and those M5 runs held 11.7 mV (VDD) and 19.8 mV (VSS) of
  the drop. The derivation counted none of it.
- Spreading from the bump in M9 is small (1.3 mV at most). The derivation had
  put 5.7 mV there. The current runs east and west in M8 instead: 3 to 7 mV
  between the bump's M9 straps and the point, because M8 has one 2 um strap
  of each net every 12 um in the band.
- The rails' share is the path that the walk takes along rows whose stacks are
  loaded by the SRAM's current, not the 0.8 mV of a lone clock buffer.

Fixes
-----

Each fix was first judged by the router's own drop analysis on the release
layout with the sign-off's instance powers and feed points (7 s a net). That
analysis read the release layout at 2.93% VDD and 3.61% VSS where the sign-off
read 3.161% and 3.569%, so its VDD figures run about 8% low.

1. Band M9. Above the slices the M9 straps of VDDS, a third of the band's M9,
   feed nothing. ``flow/grid_mds_top.tcl`` cuts them at the slices' north edge
   and gives them to VDD and VSS in turn, with a via to every M8 strap of the
   net (75 straps, 487 vias). M9 is no routing layer of the top, so the
   placement and the routes do not change.
2. Band M8. Between the band's pairs, further M8 straps fill each gap at the
   wide-metal spacing, VDD and VSS in turn, joined to M9 only (13 straps).
   They have no stack, so they block no M6 track.
3. 64x28 straps. Over each 64x28, M5 straps between the core's straps, with
   vias to the macro's bars of their net, stacks into the VDD M8 strap over
   the macro, and an M8 strap of VSS over the macro's upper half with stacks
   from every VSS strap and vias to the M9 straps above. Every via copies one
   that the grid stage placed on the same layers, with the M6 fill that the
   grid stage puts beside a stack (a first version without it left 202
   ``Rect Only`` markers on M6). This fix is not in release 1.1; see below.

Release 1.1 has fixes 1 and 2. Its sign-off (``top_8``) reads 2.591% on VDD
and 3.163% on VSS, both still at the 64x28s (bank 3's for VDD, bank 1's for
VSS), and 1.852% on VDDS. The router's estimate of the same layout read 2.40%
and 3.13%.

``make drop-breakdown`` on ``top_8`` (drops within 0.018 mV of the
sign-off's pin voltages) puts the worst cells at 1.65% on VDD and 1.58% on
VSS: the band's M8 part at a cell fell from 5.0 mV to 0.6 mV on VDD. What is
left over 2% is the 64x28s' own connection:

====================== ============ ============ ============ ============
Part (mV), ``top_8``   VDD, bank 3  VSS, bank 1  VDD, worst   VSS, worst
                       64x28        64x28        cell         cell
====================== ============ ============ ============ ============
Bump feed and M9       2.07         3.48         0.05         0.09
M8                     1.81         0.35         0.63         3.95
M5 to M8 stack         2.82         2.05         0.98         1.72
M5 straps              5.11         11.69        0.25         0.00
M4 bars and M4 to M5   6.32         4.57         0.01         0.15
M2 to M4 stack         --           --           0.02         0.37
M1 and M2 rails        --           --           9.58         4.79
Total                  18.13        22.14        11.52        11.07
                       (2.591%)     (3.163%)     (1.646%)     (1.582%)
====================== ============ ============ ============ ============

=========================== ============ ============ ============
Sign-off at peak            VDD          VSS          VDDS
=========================== ============ ============ ============
``top_6``, release 1.0      3.161%       3.569%       1.848%
``top_8``, release 1.1      2.591%       3.163%       1.852%
``top_9``, ``top-42``       2.093%       2.077%       --
``top_10``, ``top-43``      1.846%       1.869%       1.852%
=========================== ============ ============ ============

========================================= ============ ============
Router's estimate on the release layout   VDD          VSS
========================================= ============ ============
Release 1.0 grid                          2.93%        3.61%
Fix 1                                     2.72%        3.46%
Fixes 1 and 2                             2.40%        3.13%
Fixes 1 to 3, one strap between           1.78%        1.91%
Fixes 1 to 3, two straps between          1.59%        1.73%
========================================= ============ ============

The bump map stays a chess board. With fixes 1 to 3, giving the band's
middle row to VDD alone or to VSS alone moved one rail under the other's
figure (1.79% and 2.31%), and VDD at the site nearest each 64x28 read 1.60%
and 1.73%, no better than the chess board.

64x28 straps
------------

The straps of fix 3 were tried at three points of the flow. The third is in
the ECO stage since commits c433988 and 9f225c9, after release 1.1.

- In the grid stage, as a macro grid at the slice's 1.08 um pitch with the
  band's pairs moved and closed up to lie over the 64x28 row (flow runs
  ``top-34`` and ``top-35``). They changed the placement, and with it the
  top's tree and port timing: the global route found 395 port registers more
  than 30 ps early where the release had 48, the repair on the global routes
  padded their inputs, and the routed top missed setup by 106 ps and 172 ps
  (``host_rsp_data`` registers and the slices' write data).
- At the start of the route stage, after the tree and on the release's
  placement (``top-37`` to ``top-39``). The tree stayed as in the release, but
  the routes of the whole top changed, and after the ECO stage the top missed
  setup by 26 ps (two straps between, with the ``Rect Only`` markers), 68 ps
  (two straps between) and 10 ps with six pins over the slew limit (one strap
  between), each time on other long paths between the request distributor,
  the slices and the ports.
- In the ECO stage on the routed top, routing again only the 771 nets whose
  route guides on M4 to M7 cross a 64x28. With two straps between
  (``top-40``) the detailed router started from 1,119 violations, came down
  to 4 and rose again to 30 to 50 between passes, and was stopped after 14
  minutes with 4 left. With one strap between (``top-42``, 41 straps and 521
  vias) it ended with none, the flow's timing stayed at +6.6 ps of setup at
  SS and +7.4 ps of hold at FF, and the sign-off limited to ``ir``, ``slack``
  and ``electrical`` (``top_9``) passed slack (+14.3 ps, +3.0 ps) and
  electrical and read 2.093% on VDD and 2.077% on VSS, 0.7 and 0.5 mV over
  the 2% share.

Two straps between read 1.59% and 1.73% in the router's estimate, where one
strap read 1.78% and 1.91%, so the run of ``top-40`` was made again and let
run to its end (``top-43``): the router came to no violation after 21
minutes, in its 29th pass, and the flow's timing stayed at +6.7 ps of setup
at SS and +7.6 ps of hold at FF. The sign-off limited to ``ir``, ``slack`` and
``electrical`` (``top_10``) passes all three: 1.846% on VDD (12.9 mV at bank
3's 64x28), 1.869% on VSS (13.1 mV at bank 1's), 1.852% on VDDS, +15.6 ps of
setup at SS and +4.0 ps of hold at FF. This is the layout that ``make`` builds
since 9f225c9. Its whole sign-off and the own checks were not run, and it is
not a release.
