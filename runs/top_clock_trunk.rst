Top clock trunk
===============

Flow runs ``top-47`` to ``top-53`` build the top's clock from the floorplan
(specification, section "Clocks") on the slice views of flow run
``slice-12`` (slice insertion delay 132.8 ps at FF and 186.3 ps at SS from
the timing model, against 172.6 ps at FF in release 1.2). All runs use 8
threads and start from the same placement; ``top-48`` is the layout of
release 1.3. Latencies are those that the flow's balance prints
(``flow/clock_taps.tcl``): the mean of up to 200 of a tap's clock pins, and
for a slice its clock pin's arrival plus the timing model's insertion delay
at the pin's slew, each the middle of the early and late arrival. Hold
buffers are counted by ``flow/hold_classes.tcl`` on ``6_final``.

Structure
---------

One root buffer (BUFx24, super-low threshold) stands at the port on the
north edge and drives three branches: to the four slice clock gates, to the
four band taps (through a driver between each pair of slice columns), and to
the four south taps (down the channel nearest the port). Branch wires longer
than 80 um are repeated with BUFx16f. The tree builder then builds only the
leaves below each tap and the ``clk_csr`` tree. ``runs/mds_top_clock.png``
shows the trunk of ``top-48`` (red), the taps (orange), the delay buffers
(yellow), the clock gates (green), the tree builder's buffers (cyan) and
its leaf buffers (blue).

========================== ========= ==========================================
Tap                        Sinks     Place (um)
========================== ========= ==========================================
Band 0 to 3                1,534,    (97.9, 255.3), (256.2, 269.7),
                           2,478,    (396.1, 277.7), (605.3, 257.7)
                           2,735,
                           1,116
South 0 to 3               13 each   (48.4, 6.7), (203.6, 3.9), (360.3, 4.0),
                                     (518.2, 7.5)
========================== ========= ==========================================

Balance of ``top-48``
---------------------

=============== ======================= ======================= ===================
Group           Tree stage, FF (SS)     Global route before     Global route after
                before balance          balance, FF (SS)        balance, FF (SS)
=============== ======================= ======================= ===================
Slice 0         334.0 (456.3)           290.6 (411.8)           301.7 (430.5)
Slice 1         277.4 (385.1)           297.7 (433.8)           311.3 (454.8)
Slice 2         266.9 (382.3)           309.1 (463.0)           309.2 (463.1)
Slice 3         337.2 (471.8)           292.0 (432.9)           304.2 (453.5)
Band 0 to 3     249.8 to 278.6          292.5 to 303.6          303.5 to 308.2
                (333.7 to 377.4)        (428.5 to 442.3)        (442.1 to 454.1)
South 0 to 3    220.6 to 315.1          227.2 to 261.1          301.1 to 310.0
                (289.8 to 408.9)        (320.6 to 384.2)        (445.2 to 454.7)
=============== ======================= ======================= ===================

The tree stage put 4 delay steps (BUFx4, about 14 ps each at FF) at the head
of the band branch, because the placement's estimates read the slices 58.6 ps
later than the band. On the global routes the slices read 25 to 45 ps
earlier than on those estimates, and the south taps, whose branch runs down a
channel on M7, 65 to 100 ps earlier; the balance there added steps to the
slices and the south taps until the groups stood within 10 ps at FF. The
routed top's 62 delay buffers stay in the layout.

A walk of the extracted clock path of ``top-48`` to slice 0's clock pin
(155.5 ps at FF, 226.7 ps at SS) gives the root buffer about 22 ps, the
clock gates' branch driver to its first repeater 35 ps, three repeaters of
about 21 ps each for 80 um hops on M6 and M7, a balancing delay buffer of 16
to 20 ps, the clock gate 16 to 17 ps, and up to 46 ps of wire from a clock
gate to its slice's pin, since global placement puts slice 3's gate 116 um
from the pin.

The latency floor
-----------------

The top's registers must meet the slices' registers, so their latency L can
be no lower than the latest slice's clock pin arrival plus the slice's own
insertion delay. The far slices' pins lie about 250 um of trunk from the port,
reached at about 155 to 170 ps at FF, and the slice adds 132.8 ps, so L is
about 290 ps or more at FF on these views; the band's registers alone come to
about 245 ps at FF through the band branch and a tap's leaf tree. The target
of about 210 ps is therefore out of reach of the top's trunk alone. It stands
in ``signoff/pending`` as ``clock_latency_top``.

The expected hold padding by class was not recounted from the derived
latencies before the first layout of the trunk; the counts below are
measured only.

Trials
------

=========== ======================================= ============ ========= ======== ========= ========== ==========
Run         Change against ``top-48``               Groups at GR Hold      Route    Setup SS  Hold FF    GR
                                                    after, FF    buffers   stage    routed    routed     overflow
                                                    (ps)                   repair   (ps)      (ps)       (tracks)
=========== ======================================= ============ ========= ======== ========= ========== ==========
``top-48``  none                                    301 to 311   5,417     5,327    +61.6     +3.8       2,086
``top-49``  clock gates at their slices' pins,      283 to 296   9,590     9,486    +57.3     +8.4       1,266
            fresh balance on the global routes
``top-50``  fresh balance on the global routes      283 to 295   9,119     9,029    +47.6     +5.0       2,086
``top-51``  clock gates at their slices' pins       301 to 314   9,208     9,104    +58.9     +8.1       1,266
``top-52``  fresh balance, band 12 ps ahead of the  279 to 307   5,875     5,793    -34.1     +7.6       1,246
            slices
``top-53``  fresh balance, band 24 ps ahead of the  266 to 302   6,387     6,301    +47.6     +3.7       1,175
            slices
=========== ======================================= ============ ========= ======== ========= ========== ==========

Setup and hold are the ECO stage's figures after repair. "Route stage repair"
counts the hold buffers that the global-route hold repair reports (both of
its passes).

* ``top-49`` and ``top-51`` place each slice's clock gate 1 um above the
  slice's north edge at its clock pin before the trunk is built. On the
  placement's estimates the slices' latencies did not change (333 ps at FF
  for slices 0 and 3): the gate's wire had been read short there. The global
  route changed widely (its overflow fell from 2,086 to 1,266 tracks) and
  setup on the first global route fell to -384.6 ps at SS against -167.1 ps,
  on a buffer that drives 607.8 ps at FF into slice 0's ``wr_data[141]``.
* ``top-50`` takes the tree stage's delay buffers out before the balance on
  the global routes (35 buffers) and balances afresh, so that the
  placement's error on the trunk is no longer kept as latency. The groups
  came 15 ps lower at FF, but the hold repair added 70% more buffers.
* The class counts of ``top-48``, ``top-50`` and ``top-51`` show where:

  =================================== ========== ========== ==========
  Class                               ``top-48`` ``top-50`` ``top-51``
  =================================== ========== ========== ==========
  Logic                               1,414      1,844      2,344
  Register data, ``u_request_dist``   436        956        760
  Register data, ``u_response_merge`` 1,810      4,070      3,925
  SRAM input                          1,457      1,787      1,693
  Scan input                          248        413        434
  Several: logic, scan input          52         49         52
  Total                               5,417      9,119      9,208
  =================================== ========== ========== ==========

  The paths from the slices into ``u_response_merge`` take most of the
  change. On ``top-48``'s routed layout the least hold slack of any slice
  input is 15 ps at FF, and 259 of them lie below 30 ps, so the band's
  registers can be clocked ahead of the slices' by about 12 ps at little
  cost there.
* ``top-52`` and ``top-53`` balance the band that much ahead (12 and 24 ps)
  with the fresh balance of ``top-50``. The route-stage repair fell from
  9,029 to 5,793 and 6,301 buffers, but not below ``top-48``'s 5,327, and
  ``top-52`` ends 34.1 ps short of setup at SS after the ECO stage.

The count moves by up to 4,000 buffers between runs whose group latencies
differ by 15 ps or less, so the hold repair's outcome, not the latency
alone, sets it at this latency. ``top-48`` has the fewest and stays the
layout of release 1.3; the target of at most 3,000 stands in
``signoff/pending`` as ``hold_buffers_top``.

SRAM-input hold class
---------------------

Every one of the 1,457 buffers in the class "SRAM input" of ``top-48``
stands on a write-data pin (``wd_in``). The 72 address pins and the 24 chip
and write enables carry none, and 1,311 of the buffers pad the four
``u_half0`` SRAMs, whose data come straight from the bank's ``gather``
registers.

The tree stage (``flow/cts.tcl``) hangs each SRAM as it did in release 1.2,
on the net one buffer above the register leaf whose driver stands nearest the
SRAM's clock pin (``sram_clock_level`` 1), and makes that net's driver a
regular-threshold BUFx16f (``sram_leaf_buffer``). Below the band taps that
net is the third level of the tap's tree, and a level there is a super-low
threshold buffer of about 15 ps at FF (15.6 ps on the mean over the band's
235 leaf buffers), so one level up gains little. The swapped driver takes 20
to 28 ps, and the SRAM pin lies 7 to 17 ps of wire from it, because that net
spans the whole cluster below it. The SRAMs are therefore clocked level with
the band's registers, where one level of release 1.2's tree put them about
24 ps ahead (354.0 against 378.0 ps at FF in the record "Clock tree and hold
padding of release 1.2"). From ``clock_ff.rpt`` of ``top-48``::

    group {north band registers} 5964 15-16 284.3 296.6 316.3 232.5 64.1
    group {SRAM clock pins} 12 14-15 282.4 293.2 299.6 223.8 69.5

The data registers also sit on other branches than their SRAM. The tree
builder clusters the band's registers by place, and the ``gather`` registers
stand farther from the SRAM's clock pin (37 um on the mean, against 26 um for
``in_data``), so 928 of the 1,024 ``u_half0`` data pins are launched from
leaves under another third-level net. Their clock paths part from the SRAM's
one or two levels below the tap, with 28.3 to 31.4 ps of common-path
credit, where the release 1.2 path below shared 14 levels. The spread is the
capture clock (late) less the launch clock (early) less the credit, as in the
record of release 1.2, so a pin's path from the launching clock edge needs 58
ps plus the spread (50 ps of SRAM hold and 8 ps of uncertainty).

============================== ====== ============ =========== ===========
Launching register's leaf      Pins   Hold buffers Pins padded Spread (ps)
============================== ====== ============ =========== ===========
Below the SRAM's own net       813    46           40          -11.5
Below another third-level net  1,347  1,411        860         +8.5
============================== ====== ============ =========== ===========

======== ========== ========= ============ ======================== ===========
SRAM     Data       Data pins Hold buffers SRAM clock less its      Spread,
         registers                         registers' mean, FF (ps) mean (ps)
======== ========== ========= ============ ======================== ===========
u_half0  gather     1,024     1,311        -8.7 to +7.0             +8.5
u_half1  in_data    1,024     144          -13.9 to -7.4            -6.0
u_meta   in_meta    112       2            -17.5 to -3.9            -4.0
======== ========== ========= ============ ======================== ===========

The path that the release 1.2 record gives for this class, ``gather[55]`` to
bank 0's ``u_half0``, at FF:

=============================== ======================= ================
Figure (ps)                     Release 1.2, ``top-44`` ``top-48``
=============================== ======================= ================
Launch clock, early             351.0                   271.8
Capture clock, late             376.2                   311.5
Common-path credit              39.1                    28.9
Spread                          -13.9                   +10.8
Need                            44.0                    68.9
Path with its hold buffers      78.9                    97.0
Path without its hold buffers   55.0                    55.6
=============================== ======================= ================

The data path is within 1 ps of release 1.2's, and the need rose by about 25
ps, which the pin's 55.6 ps no longer meets. Of the ``u_half0`` pins, 243
carry no buffer, 312 carry one, 408 two and 61 three. Without its buffers a
pin would miss by at most 17.4 ps on the sign-off's FF extraction, and 680 of
the 1,024 would miss at all. The route stage repairs hold on the global routes
with a margin of 10 ps (``cts_hold_margin``), and 881 of the 1,024 pins lie
within that margin.

With the nine regular-threshold drivers put back to super-low threshold,
the SRAMs' late clocks come 5 to 8 ps earlier and the write-data pins short
of hold without their buffers fall from 816 to 536, but those within the 10
ps margin only from 1,090 to 1,047. The threshold swap is therefore the
smaller share. Most of the class comes from the SRAM's place in the tap's
tree, one short level above a leaf and on a branch that most of its data
registers do not share.

============================================ ============ ============
Figure                                       Release 1.2  ``top-48``
============================================ ============ ============
Hold buffers, class "SRAM input"             548          1,457
Of them on ``u_half0`` data pins             --           1,311
SRAM clock pins, mean at FF (ps)             354.0        293.2
North band registers, mean at FF (ps)        378.0        296.6
============================================ ============ ============

Release 1.2's figures are those of flow run ``top-44`` in the record "Clock
tree and hold padding of release 1.2". For ``top-48`` the class count is
``hold_classes.rpt`` and the group means are ``clock_ff.rpt`` (``make
clock-reports``) of flow run ``top-48``. Every other figure in this
subsection comes from a scratch measurement that is not committed. It read
``6_final`` of ``top-48`` read-only with the FF libraries, the functional
constraints and the sign-off's FF extraction, and timed the worst hold path
to each of the 2,256 SRAM input pins. The hold buffers counted at a pin are
those in the chain directly in front of it, as ``flow/hold_classes.tcl``
counts them, and "without" takes the delay of the hold buffers on the path
out of it. The nominal clock figures were read with the derates removed. The
threshold trial swapped the nine drivers in that session's memory, on the
same extraction, and nothing was written.

Not established:

* How release 1.2's 548 buffers were spread over the SRAMs and their pins.
  No release 1.2 database was at hand, and its record gives group means and
  one path.
* The global routes on which the route stage placed the buffers were not
  timed again, so why 469 ``u_half0`` pins took two or three buffers for a
  shortfall of at most 17.4 ps plus the margin is not known.
* Hold at SS was not looked at. No layout was made with the SRAMs hung
  otherwise (one level higher, below their data registers' net, or behind a
  super-low threshold driver), so the count that such a change would give is
  not known.

The grid before placement
-------------------------

Since commit 66fab68 the 64x28 straps are part of the grid stage. The routed
``top-48`` needs 17 nets routed again in the ECO stage (the three drivers made
stronger for slew and their neighbours), against 2,591 nets and 21 minutes in
release 1.2; the top's flow from synthesis to the final database takes about
ten minutes on 8 threads.

Not done
--------

* The trunk's wires are not held to M6 and M7; the router chooses their
  layers, and the balance reads them on the global routes.
* No recount of the expected padding by class before the first layout (see
  above).
* The cause of the global-route overflow of ``top-48`` (2,086 tracks against
  1,508 in release 1.2) was not traced beyond the first global route's
  report.
