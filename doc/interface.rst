Ortolan-MDS interfaces
======================

Ortolan-MDS sits between the CXL controller (the host side) and the memory
controller of two DDR5-6400 channels (the memory side). It stores every 64-byte
line as a Reed-Solomon codeword with a 16-bit memory tag, checks and corrects
it on the way back, and returns the line with its tag and status. This
document gives what you see at the ports of ``mds_top`` and of the slice
``mds_slice``, and the registers. The code, the pipeline and the floorplan are
in the Ortolan-MDS design specification.

Conventions
-----------

Every channel is valid/ready. A transfer happens in a cycle in which valid and
ready are both high at the port, judged the same way at both ends. A sender
that raises valid keeps it high, with its payload unchanged, until the
transfer. Ready may rise and fall at any time. The block keeps these rules on
every channel that it drives and expects them on every channel that it
receives.

All ports of a channel are sampled on the rising edge of the channel's clock.
``clk_core`` runs at 1.0 GHz and ``clk_csr`` at 125 MHz; the two are
asynchronous. Both resets are active low and asynchronous at the pins, and are
synchronised inside the block. Assert each reset for at least 16 cycles of its
clock.

No port is ready while the logic behind it is in reset. The resets act
synchronously once synchronised, so every ready and every valid that the block
drives is low from the third rising edge of its clock after the reset pin
falls, for the rest of the reset, and in the first cycle after it. In the
first two cycles of a reset the ports may still show the values they had.

Bit order. A line is ``data[511:0]`` with byte k at ``data[8k+7:8k]``. A tag
is ``tag[15:0]``, with tag byte 0 in ``tag[7:0]``. Half 0 of a line is
``data[255:0]`` and half 1 is ``data[511:256]``.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
clk_core       in    1     Core clock, 1.0 GHz, enters at the north edge
clk_csr        in    1     Register port clock, 125 MHz, asynchronous
rst_core_n     in    1     Core reset, active low
rst_csr_n      in    1     Register port reset, active low
scan_en        in    1     Scan shift enable (0 in functional mode)
test_mode      in    1     Test mode: opens the isolation clamps (0 in
                           functional mode)
scan_in        in    41    Scan chain inputs (see Scan chains)
scan_out       out   41    Scan chain outputs
============== ===== ===== ==================================================

Host side (north)
~~~~~~~~~~~~~~~~~

================ ===== ===== ================================================
Port             Dir   Width Description
================ ===== ===== ================================================
host_wr_valid    in    1     Write request
host_wr_ready    out   1
host_wr_id       in    8     Request id, returned on the completion
host_wr_addr     in    32    Line address (byte address bits 37:6)
host_wr_tag      in    16    Memory tag of the line
host_wr_data     in    512   Line data
host_rd_valid    in    1     Read request
host_rd_ready    out   1
host_rd_id       in    8     Request id, returned on the response
host_rd_addr     in    32    Line address
host_rd_tag      in    16    Requested tag
host_rsp_valid   out   1     Read response
host_rsp_ready   in    1
host_rsp_id      out   8     Id of the read
host_rsp_data    out   512   Line data, corrected where the status says so
host_rsp_tag     out   16    Stored tag (see Read status)
host_rsp_status  out   4     Read status
host_cpl_valid   out   1     Write completion
host_cpl_ready   in    1
host_cpl_id      out   8     Id of the completed write
================ ===== ===== ================================================

Address bits ``addr[1:0]`` select the slice and the memory subchannel
(slice k serves subchannel k). Bits ``addr[31:2]`` are passed to that
subchannel as its line address.

Memory side (south), for each subchannel N = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===============================================
Port              Dir   Width Description
================= ===== ===== ===============================================
memN_cmd_valid    out   1     Command
memN_cmd_ready    in    1
memN_cmd_write    out   1     1 for a write, 0 for a read
memN_cmd_addr     out   30    Line address within the subchannel
memN_cmd_slot     out   6     Write-queue slot (write) or read-queue slot
                              (read)
memN_wpull_valid  in    1     The memory side asks for a write's data
memN_wpull_ready  out   1
memN_wpull_slot   in    6     Slot of an issued write command
memN_wdata_valid  out   1     Write data beat
memN_wdata_ready  in    1
memN_wdata_data   out   320   Beat of the stored line
memN_wdata_last   out   1     1 on beat 1, the second beat of a line
memN_rdata_valid  in    1     Read data beat
memN_rdata_ready  out   1
memN_rdata_data   in    320   Beat of the stored line
memN_rdata_slot   in    6     Slot of the read command
memN_rdata_last   in    1     1 on beat 1, the second beat of a line
================= ===== ===== ===============================================

Register port (west)
~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ====================================================
Port         Dir   Width Description
============ ===== ===== ====================================================
csr_req      in    1     Request, on ``clk_csr``
csr_ack      out   1     Acknowledge
csr_write    in    1     1 for a write
csr_addr     in    8     Register address
csr_wdata    in    32    Write data
csr_rdata    out   32    Read data, valid while ``csr_ack`` is high
============ ===== ===== ====================================================

Memory-side protocol
--------------------

A slice sends its commands on ``memN_cmd`` in the order in which it accepted
the requests. When a write and a read are accepted by one slice in the same
cycle, the write's command goes first.

A write command names a write-queue slot. Later the memory side pulls that slot
on ``memN_wpull``, and the block answers with the line's two beats on
``memN_wdata``, beat 0 first and beat 1 with ``last`` set. Beats answer pulls
in the order of the pulls. The memory side may have any number of pulls
outstanding. It pulls each issued write command's slot exactly once, and never
pulls a slot without an issued write command. The slot is free for another
write once its second beat has been transferred.

A read command names a read-queue slot. The memory side returns the line as
two beats on ``memN_rdata`` with that slot, beat 0 first and beat 1 with
``last`` set, once for each read command. The two beats of a line are
consecutive transfers on the channel: gaps between them are allowed, beats of
other lines between them are not. Lines may return in any order.

The memory side must complete commands to one address in the order in which
they were given. Ordering and coherence between requests are the business of
the host and the memory side; the block's own ordering guarantee is given
under Requests that meet.

The memory side is reset by the same ``rst_core_n`` as the core, so no beat of
a command from before a reset arrives after it.

Stored line format
~~~~~~~~~~~~~~~~~~

The 80 stored symbols are codeword positions 0 to 79; the tag positions 80
and 81 are encoded but never stored. A beat carries 40 symbols, symbol s in
``beat[8s+7:8s]``. Symbol s = 4d+q of beat b is codeword position 8d+4b+q,
and the four symbols of device d (d = 0 to 9) lie in ``beat[32d+31:32d]``.
That gives:

============== ================================================================
Beat b bits    Content
============== ================================================================
[319:64]       Line half b (``data[256b+255:256b]``), byte order kept
[63:32]        Check symbols at positions 8+4b to 11+4b
[31:0]         Check symbols at positions 4b to 3+4b
============== ================================================================

Read status
-----------

=== ============== ===========================================================
Bit Name           Meaning
=== ============== ===========================================================
0   CORRECTED      Errors were found in positions 0 to 79 and corrected
1   UNCORRECTABLE  More errors than the code corrects; data as read
2   TAG_MISMATCH   The requested tag differs from the stored tag
3   UNCHECKED      ECC was disabled (register CTRL); data as read
=== ============== ===========================================================

A status of 0 is a clean line. ``host_rsp_tag`` is the stored tag: the
requested tag where the tag matched, the tag that was written where it did
not, and the requested tag for an uncorrectable or unchecked line.
UNCORRECTABLE is never combined with another bit, and neither is UNCHECKED.
A tag mismatch together with data errors gives 0101 while the total stays
within eight symbols. A failed device (eight symbols) together with a tag
mismatch is nine or ten errors and reports UNCORRECTABLE.

Latency
-------

Latency is counted in ``clk_core`` cycles, from the cycle in which a request is
transferred at the host port to the cycle in which its completion or response
is transferred. The figures below are exact for a lone request: the block is
open and otherwise idle, no other request is in flight on any slice, and the
host holds ``host_cpl_ready`` and ``host_rsp_ready`` high. A read also waits
for the memory side, which the block does not control, so its latency is given
in parts.

================================================= ================== ======
From the transfer of                              To the transfer of Cycles
================================================= ================== ======
a request on ``host_wr``                          its ``host_cpl``   3
a request on ``host_rd``                          its ``memN_cmd``   4
the last ``memN_rdata`` beat of a clean line      its ``host_rsp``   12
the last ``memN_rdata`` beat of a corrected line  its ``host_rsp``   46
the last ``memN_rdata`` beat with a tag mismatch  its ``host_rsp``   46
================================================= ================== ======

The memory side's turnaround runs from the command's transfer to the transfer
of the line's last beat. A memory side that holds ``memN_cmd_ready`` high and
offers beat 0 in the cycle after the command's transfer and beat 1 in the cycle
after that has a turnaround of 2 cycles. With it, a lone clean read is
answered 18 cycles after its request and a lone corrected read 52 cycles after
it. The corrected figure is for ``CHIEN_POSITIONS`` = 8, the value the slice is
built with. Under load a response can also wait for the drain, the response
buffer and the other banks, within the bound under Requests that meet.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read accepted at the host port after the completion of a write to the same line
     - Returns the written data. The write reached its slice first, and commands leave a slice in order.
   * - A read and a write to one line both in flight (the write not yet completed)
     - Order is free: the read returns the old or the new line, never a mix.
   * - A write and a read taken by one slice in the same cycle
     - The write's command goes first, so the read returns the new line.
   * - Two writes to one line
     - The one accepted later at the host port is stored last. Each host channel hands its requests to a slice in the order in which it accepted them.
   * - Two reads with one id
     - Both are returned, in either order. Ids are carried, not checked.
   * - Responses of different reads
     - Order is free between slices and within a slice, with the bound below.
   * - A bank of the response buffer written and read in one cycle
     - Internal: the write goes first and the read waits a cycle.
   * - A beat landing in the read queue while a drain or correction reads it
     - Internal: the landing beat goes first; the drain waits.
   * - A register access during a core reset
     - Completes normally. Control registers keep their values. Counters read their last copied value, or 0 after a register reset or while a clear of their slice is in flight (section "Counter clear").
   * - Isolate set in mid-traffic
     - Every handshake with that slice stops on both sides, but for a command or write beat that the block offers on ``memN_cmd`` or ``memN_wdata`` when isolation acts. That offer stays, with its payload, until the memory side takes it, and only then does its channel close. Beat 1 of a line may then wait until isolate is cleared. The slice keeps its state while the rail is up, and the traffic continues without loss once isolate is cleared. Requests for that slice wait at the host port and block the channel.

Response order has one bound. A slice drains its ready lines in round-robin
order of their read-queue slots, each bank of the response buffer returns its
lines in order, and the host port takes the banks that hold lines in turn. A
response therefore never waits behind more than 256 later responses of its own
slice, counted from the transfer of its line's last beat.

Registers
---------

The register port uses a four-phase handshake on ``clk_csr``. You raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The
block raises ``csr_ack`` when the access is done, with ``csr_rdata`` valid for
a read. You then lower ``csr_req``, and the block lowers ``csr_ack``. Raise
the next request only after ``csr_ack`` is low. Every access completes within
8 cycles of ``clk_csr``, also during a core reset. An unmapped address reads 0,
a write to it or to a read-only register is ignored, and bits that the table
does not name read 0.

======= =================== ==== ======================================= =====
Address Name                Bits Description                             Reset
======= =================== ==== ======================================= =====
0x00    CTRL.QUIESCE        0    Host ports stop accepting requests      1
0x00    CTRL.ECC_ENABLE     1    Check and correct reads                 1
0x00    CTRL.ISOLATE        7:4  Bit k isolates slice k (clamps on, all  1111
                                 handshakes with it held)
0x00    CTRL.SLICE_RESET    11:8 Bit k holds slice k in reset, with its  0000
                                 clock running
0x01    STATUS.IDLE         3:0  Bit k: slice k is idle (read only)      1111
0x02    COUNTER_CLEAR       3:0  Write 1 to bit k to clear slice k's     0
                                 three counters; reads 0
0x10+4k CORRECTED_k         15:0 Lines of slice k with CORRECTED         0
                                 (read only)
0x11+4k UNCORRECTABLE_k     15:0 Lines of slice k with UNCORRECTABLE     0
                                 (read only)
0x12+4k TAG_MISMATCH_k      15:0 Lines of slice k with TAG_MISMATCH      0
                                 (read only)
======= =================== ==== ======================================= =====

Only the ``clk_core`` copies of the control bits act. Each bit is
synchronised into ``clk_core`` and takes effect there within four cycles of
``clk_core`` after the write is acknowledged. A memory-side command or write
beat that is offered when ISOLATE takes effect closes its channel later, at
its transfer.

A line is checked or unchecked as a whole, by the value of ECC_ENABLE in
effect when its syndrome is tested.

A slice is reported idle when quiesce has taken effect in ``clk_core``, the
request registers hold no accepted request for that slice, and the slice
itself holds nothing: its write queue is empty, no read slot is in use, no
output register is full and nothing is owed to the memory side. For an
isolated slice the clamp gives idle in place of the slice's own condition, and
the other two conditions still apply. IDLE therefore reads 1111 for a read
raised three or more cycles of ``clk_csr`` after either reset ends, while every
slice is isolated and QUIESCE is set, and it reads 0 for an isolated slice
while a request for it waits in the request registers. The slice's own idle
output falls no later than the cycle after it takes a request. It rises in the
second cycle after the transfer that leaves the slice holding nothing. The top
counts a request as held for three cycles after it hands it over, so that IDLE
never shows a gap between the two.

The counters are kept in ``clk_core``, count up to 0xFFFF and stay there, and
are cleared by ``rst_core_n`` and by COUNTER_CLEAR. The register block holds a
copy of them that it refreshes continuously through a handshake, and a read
returns that copy, which is at most 30 cycles of ``clk_csr`` old while
``rst_core_n`` is high.

Counter clear
~~~~~~~~~~~~~

A write to COUNTER_CLEAR with bit k set clears CORRECTED_k, UNCORRECTABLE_k
and TAG_MISMATCH_k of slice k, and no other counter, while traffic runs. The
clear rides the refresh handshake: the register block sends it with the next
refresh request, and ``clk_core`` applies it at the capture that answers that
request, within 8 cycles of ``clk_csr`` after the write is acknowledged
while ``rst_core_n`` is high. From the acknowledge of the write on, the three
registers of slice k read 0 until a copy captured after the clear has reached
the register block, at most 16 cycles of ``clk_csr`` after the acknowledge
while ``rst_core_n`` is high. They then read the events counted since the
clear. A read after the acknowledge never returns a count from before the
clear.

.. list-table:: Counter clear cases
   :header-rows: 1

   * - Case
     - Outcome
   * - One write, one or more bits set
     - Each slice named is cleared exactly once, all at the same ``clk_core`` edge. Other slices are not touched.
   * - A write in the same ``clk_csr`` cycle as a refresh copy
     - The copy still carries the counts from before the clear, but the slice's registers read 0 from the acknowledge on, as above.
   * - Two writes for one slice before the first is applied
     - They merge into one clear. A write after the first clear was sent gives a second clear.
   * - An event of the slice in the ``clk_core`` cycle that applies the clear
     - Not counted. A counter at 0xFFFF is cleared to 0 like any other.
   * - A read, events, then a clear
     - The events between the read's copy and the clear are lost. Read-then-clear therefore counts each event at most once, and may drop the events that arrive in between.
   * - A write during a core reset (``rst_core_n`` low)
     - Acknowledged within 8 cycles of ``clk_csr`` like any access. The slice's registers read 0 from the acknowledge on. The clear is applied at the first capture after the reset ends, when the counters are 0 from the reset, so no event is lost, and the registers read counts again once a copy of a later capture has landed.
   * - A write in the first ``clk_csr`` cycle after either reset ends
     - Taken like any other write.
   * - ``rst_csr_n`` alone
     - Never clears a counter. A clear that ``clk_core`` has not yet applied is withdrawn, and one already applied stays. Every counter register reads 0 until the first refresh copy after the reset.

Resets
------

``rst_core_n`` alone clears every queue, buffer and counter in the core
domain, including the slices, and drops the requests in flight: they get no
completion and no response. Writes that were already completed to the host
but not yet pulled by the memory side are lost too, so a core reset in
mid-traffic is a hard reset. Use the power-down sequence first where the
contents of memory must survive. The registers keep their values. The
core-domain copies of the control bits take their reset values during the
reset. They act with the register values at the fifth rising edge of
``clk_core`` after the pin rises, and slice reset reaches the slice's
``rst_n`` at the sixth. The memory side must be reset by the same signal.

``rst_csr_n`` alone returns the registers to their reset values: quiesce set,
every slice isolated, no slice reset, ECC enabled. The core domain keeps its
state, and so do the slices while their rail is up. Traffic pauses without
loss, and to resume it you clear ISOLATE and then QUIESCE. The counter copies
read 0 until the next refresh.

Power-down and power-up
-----------------------

To switch the slices' rail off:

1. Set QUIESCE.
2. Read STATUS until IDLE is 1111.
3. Set ISOLATE and SLICE_RESET for every slice.
4. Let the rail drop.

To bring it back:

1. Set ISOLATE and SLICE_RESET for every slice.
2. Let the rail come up. The slice clocks run while the slices are held in
   reset.
3. Wait at least 16 cycles of ``clk_core``.
4. Clear SLICE_RESET.
5. Clear ISOLATE.
6. Clear QUIESCE.

Every write completed before step 1 of the power-down is in memory, and every
read accepted before it has left the slices. Responses that the host has not
taken wait in the response buffer, which stays on.

Slice ports
-----------

The slice ``mds_slice`` carries the same channels without the ``host_`` and
``memN_`` prefixes, plus the drain channel, the status outputs and its own
test ports. Every slice output is driven from a flop, and every data and valid
input is captured in a flop. An incoming ready drives the load enable of its
channel's output register directly.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
clk_core         in    1     Gated slice clock
rst_n            in    1     Synchronous reset, active low, from a top
                             flop. Hold low for at least 16 cycles.
                             Readies and valids are low from the second
                             rising edge that samples ``rst_n`` low until
                             the second edge that samples it high.
ecc_enable       in    1     ECC enable, quasi-static
wr_*             in    --    valid, id 8, addr 30, tag 16, data 512 (ready out)
rd_*             in    --    valid, id 8, addr 30, tag 16 (ready out)
rsp_valid        out   1     Drain of a read line, two beats
rsp_ready        in    1
rsp_last         out   1     0 on half 0, 1 on half 1
rsp_data         out   256   Line half
rsp_id           out   8     Same on both beats
rsp_tag          out   16    Stored tag, same on both beats
rsp_status       out   4     Read status, same on both beats
idle             out   1     The slice holds nothing (see Registers)
ev_corrected     out   1     One-cycle pulse for each line with CORRECTED
ev_uncorrectable out   1     One-cycle pulse for each UNCORRECTABLE line
ev_tag_mismatch  out   1     One-cycle pulse for each TAG_MISMATCH line
cmd_*            out   --    valid, write, addr 30, slot 6 (ready in)
wpull_*          in    --    valid, slot 6 (ready out)
wdata_*          out   --    valid, data 320, last (ready in)
rdata_*          in    --    valid, data 320, slot 6, last (ready out)
scan_en          in    1     Scan shift enable
scan_in          in    8     Scan chain inputs
scan_out         out   8     Scan chain outputs
================ ===== ===== ==================================================

A write is taken by the slice in one cycle and is complete from then on. The
top sends the host its completion when the slice takes the write, and offers
a write to a slice only while the completion has a place to go.

Scan chains
-----------

``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's eight chains on
``clk_core``, ``scan_in[8]`` and ``scan_out[8]`` its chain on ``clk_csr``,
and ``scan_in[9+8k+i]`` and ``scan_out[9+8k+i]`` chain i of slice k. No chain
mixes clocks. In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and both
clocks run at 10 ns through their own ports.
