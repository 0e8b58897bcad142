Top hold padding by class
=========================

The top of release 1.0 carries 13,211 hold buffers (cells named by the hold
repairs in ``6_final`` of the release build) beside 29,971 synthesized cells
of its own. Each buffer was followed down its chain to the pin where the
chain ends:

============================================= =========== ===========
End of the chain                              Release 1.0 Release 1.1
============================================= =========== ===========
Register D, request distributor (host inputs)       3,464       3,391
Scan input of the next register in a chain          2,906       2,903
Output port                                         1,632       1,072
Register D, response merge                          1,240       1,240
Slice input                                         1,218       1,218
SRAM input                                            548         548
Logic, on the way to one of the above               2,192       2,112
Other registers                                        11          11
Total                                              13,211      12,495
============================================= =========== ===========

Few of them stand in front of the bank SRAMs. Since the closure pass the
SRAMs hang on the net one buffer above the nearest register leaf
(``sram_clock_level`` 1 in the clock-tree settings), so their clock comes 25
to 40 ps before the registers' and meets most of their 50 ps of hold; only
548 buffers (4%) remain there. The classes that hold most are the host inputs,
the scan chains and the ports, and they share one cause, the depth of the
clock tree. The core clock reaches the top's registers after 16 buffer levels
and about 390 ps at FF. The 5% early and late derates then set the launching
and capturing branches of two registers about 40 ps apart wherever their
common path ends near the root, and the port budgets count from the mean
register's arrival, so a short path must also cover the capturing register's
distance from that mean. Two paths from the release layout at FF:

- ``host_wr_data[51]`` to ``u_request_dist/wr_main[51]``: the budget's
  reference register is clocked at 344.4 ps (early), the capturing register
  at 387.4 ps (late). The path needs 57 ps where the input buffer and two
  AO32 gates give 35 ps, and carries three hold buffers.
- ``u_response_merge/skid[677]`` to the scan input of ``host_rsp_valid``:
  launched at 345.8 ps, captured at 395.4 ps, with 6.9 ps of common path
  credit. The register's own clock-to-output of 54 ps is not enough, and two
  hold buffers stand on the scan path.

What changed in release 1.1
---------------------------

The tree itself was not changed in this pass: a shallower tree has to meet the
slices' own insertion delay at their clock pins, and that was not attempted
here. The ECO stage's hold recovery now also takes buffers out of chains in
front of an output port that lie within 30 ps of missing setup (10 ps
elsewhere), because on the write-data outputs the flow's timer reads over 10
ps more setup slack than the flat timing does. The hold rule is the same for
every chain: what stays must leave each path through it more hold slack at
both corners than twice the delay taken out plus 15 ps.

====================================== ============ ============
Figure                                 Release 1.0  Release 1.1
====================================== ============ ============
Hold buffers in the top                13,211       12,495
Hold buffers taken out by the ECO      0            716
Top power at TT (sign-off)             319.0 mW     319.0 mW
Flat timing, setup at SS               -27.1 ps     +8.7 ps
Flat timing, hold at FF                +1.4 ps      +4.2 ps
====================================== ============ ============

The counts come from the final databases of the two release builds, the power
from the sign-off runs ``top_6`` and ``top_8``, and the flat timing from
``make flat-timing`` in each release's ``make signoff``.

Of the 716 buffers that came out, 560 stood in front of output ports, 73 at
the request distributor's inputs and 80 on the way to them; flat timing at SS went from -27.1 ps (release 1.0) and
-1.5 ps (``top-32``) to +8.7 ps, and the sign-off's hold at FF stayed at
+2.8 ps. The power did not move at the 0.1 mW that the sign-off reports: a
hold buffer switches only with its path's data. The hold padding itself, about
12,500 buffers, stays as a class; a shallower tree, or scan chains stitched
within each clock leaf, would be the next steps at its cause, and neither was
tried here.

What changed in release 1.3
---------------------------

Release 1.3 takes the padding at its cause, the depth of the top's clock tree:
the top's clock is a trunk from the port to the slices' clock gates and to
one band tap and one south tap a slice column, and the slice's own tree is
shallower (run records "Top clock trunk" and "Slice clock tree"). The counts
below come from ``flow/hold_classes.tcl`` on the final databases, release 1.2
from its record "Clock tree and hold padding of release 1.2", release 1.3 from
flow runs ``top-48`` and ``slice-12``, whose layouts the release build
repeats.

=================================== ========= ========= ========= =========
End of the chain                    Top 1.2   Top 1.3   Slice 1.2 Slice 1.3
=================================== ========= ========= ========= =========
Register data, ``request_dist``     3,391     436       --        --
Register data, ``response_merge``   1,240     1,810     --        --
Register data, ``csr``              12        0         --        --
Register data, ``u_rq``             --        --        983       874
Register data, ``u_wq``             --        --        726       779
Register data, ``u_slice_ctrl``     --        --        248       251
Scan input                          2,913     248       1,379     1,133
Scan input and logic                97        52        110       109
Output port                         1,048     0         --        --
Slice input                         1,218     0         --        --
SRAM input                          548       1,457     1,061     848
Logic on the way                    1,836     1,414     895       686
Total                               12,303    5,417     5,402     4,680
=================================== ========= ========= ========= =========

The top's host-input class, its scan chains, its output ports and its slice
inputs lose nearly all their padding with the lower latency. The paths from
the slices into ``response_merge`` gain 570 buffers: the balance sets a
slice's latest register level with the band's mean, so the slices' registers
are on the mean reached earlier than the band's, by the slice's own spread
(design review DR-20), and the run record "Top clock trunk" shows this class
moving by up to 2,260 buffers between trials. The SRAM inputs gain 909; their
cause was not traced. The top's standard cells without blocks,
taps and fill fall from 7,622.0 to 6,936.5 um2, of which the hold buffers
take 451.2 um2 (6.5%) against 1,045.2 um2.
