Ortolan-MDS design specification
================================

Ortolan-MDS is the chipkill ECC and memory-tag data path of a CXL memory
expander with two DDR5-6400 channels. It stores each 64-byte line and its
16-bit memory tag as a shortened Reed-Solomon codeword of 80 bytes, checks and
corrects the line when it is read, and returns it with the stored tag and a
status. A failed x4 device is corrected, and a read whose tag differs from the
one written is reported as a tag mismatch.

Each of the four 40-bit subchannels has its own data slice, ``mds_slice``. The
slice is one hardened partition placed four times (``u_slice0`` to
``u_slice3``) on the rail VDDS, which the board switches off in deep idle. The
always-on top, ``mds_top``, distributes the host's requests, merges the
responses into a 256-entry buffer, holds the register block and clamps every
slice output. The kit is ASAP7 and ``clk_core`` runs at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). The design holds 36 SRAM macros, and its cell
counts are given under Sizes and margins.

The ports, registers, resets and power sequence are specified in the interface
specification, Ortolan-MDS interfaces. A figure marked *planned* in this
document is an estimate made before synthesis and layout. A measured figure
names the testbench, synthesis or run record that gave it.

Line code
---------

The code is RS(255,239) over GF(2^8), shortened to n = 82 and k = 66. It
corrects t = 8 symbol errors. Positions 82 to 254 of the full code are taken as
zero and are never searched.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Field
     - GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), primitive
       element a = 0x02
   * - Generator
     - g(x) = (x + a^1)(x + a^2) ... (x + a^16)
   * - Encoding
     - Systematic, c(x) = m(x) x^16 + (m(x) x^16 mod g(x))
   * - Positions
     - Position p is the coefficient of x^p. Positions 0 to 15 hold the check
       symbols, 16 to 79 the data bytes, 80 tag byte 0 (``tag[7:0]``) and 81
       tag byte 1 (``tag[15:8]``)
   * - Stored
     - Positions 0 to 79. The tag positions are encoded but never stored
   * - Bit order
     - Bit i of a symbol is the coefficient of a^i (bit 0 is the a^0 term)

The encoder puts the written tag in positions 80 and 81, and the decoder puts
the requested tag there. A zero syndrome therefore clears the data and the tag
together.

The generator is the one given in the reference paper on the Reed-Solomon
(204,188) encoder and decoder in VHDL (section Theoretical Framework). The
paper's Results and Discussion section lists the check symbols of its
RS(204,188) code for 188 bytes of 0x01. With this generator and the message in
positions 16 to 203, the check symbols from position 15 down to position 0 are
B3 33 0D AF E7 72 5B A3 15 F1 F2 57 9E 04 52 50, as published. A generator with
roots a^0 to a^15 gives other values. The reference model tests both.

The first root must be a^1 because the decoder uses the paper's Forney form.
For a code whose roots are a^b to a^(b+15), the error value at the position
with locator X = a^p is X^(1-b) Omega(X^-1) / Lambda'(X^-1). The factor
vanishes only for b = 1, which leaves the paper's e_p = Omega(X^-1) /
Lambda'(X^-1). With roots from a^0, every corrected value would be off by the
factor X.

Devices, beats and bytes
~~~~~~~~~~~~~~~~~~~~~~~~

The x4 device d (0 to 9) holds positions 8d to 8d+7. Devices 0 and 1 hold the
check symbols, and a failed device corrupts eight symbols, which the code
corrects. A stored line travels as two 320-bit beats, beat 0 first. Beat b
holds positions 8d+4b to 8d+4b+3 of every device, and position 8d+4b+q is
symbol s = 4d+q of the beat, at ``beat[8s+7:8s]``. For d = 2 to 9 that position
holds data byte 32b + 4(d-2) + q. Data bytes 0 to 31 (half 0) therefore travel
in beat 0 and bytes 32 to 63 (half 1) in beat 1, with the line's byte order
kept. The bit fields of a beat are listed in the interface specification,
section Stored line format. The encoder, the syndrome matrix, the read-queue
halves and the error vector all use this one mapping.

.. list-table:: Examples of the mapping
   :header-rows: 1

   * - Position
     - Device
     - Beat
     - Beat bits
     - Content
   * - 0
     - 0
     - 0
     - [7:0]
     - Check symbol 0
   * - 4
     - 0
     - 1
     - [7:0]
     - Check symbol 4
   * - 8
     - 1
     - 0
     - [39:32]
     - Check symbol 8
   * - 16
     - 2
     - 0
     - [71:64]
     - Data byte 0
   * - 20
     - 2
     - 1
     - [71:64]
     - Data byte 32
   * - 79
     - 9
     - 1
     - [319:312]
     - Data byte 63
   * - 80, 81
     - none
     - none
     - not stored
     - Tag bytes 0 and 1

The buses between the slice's units pack symbols in the same way, lowest
index in the lowest bits.

.. list-table::
   :header-rows: 1

   * - Bus
     - Content
   * - ``parity[127:0]``
     - Check symbol at position p in ``parity[8p+7:8p]``
   * - ``synd[127:0]``
     - S_j in ``synd[8j-1:8j-8]``, j = 1 to 16
   * - ``lambda[71:0]``
     - Coefficient lambda_i in ``lambda[8i+7:8i]``, i = 0 to 8
   * - ``omega[63:0]``
     - Coefficient omega_i in ``omega[8i+7:8i]``, i = 0 to 7
   * - ``err_data[511:0]``
     - Error value of data byte k in ``err_data[8k+7:8k]``
   * - ``err_tag[15:0]``
     - Error value at position 80 in ``[7:0]`` and at 81 in ``[15:8]``

Syndromes
~~~~~~~~~

The syndromes are S_j = r(a^j) for j = 1 to 16. One 320-to-128 matrix M
evaluates a beat as if it held beat 1's positions. Each symbol of beat 0 sits
four positions below the same symbol of beat 1, so

   S_j = a^(-4j) M_j(beat 0) + M_j(beat 1) + T_j,

with the tag term T_j = t0 a^(80j) + t1 a^(81j) from the requested tag bytes t0
and t1. The factor a^(-4j) is a constant multiplier for each syndrome on beat
0's result, applied while beat 1 is in flight. Applying a^(4j) to the running
sum instead makes every clean line look corrupt. M has 20,878 ones, and each
input bit feeds about 65 of the 128 syndrome bits.

Decoding
~~~~~~~~

A nonzero syndrome goes to the key equation Lambda(x) S(x) = Omega(x) mod x^16,
with S(x) = S_1 + S_2 x + ... + S_16 x^15. The modified Euclidean algorithm of
the paper's Theoretical Framework section solves it in 16 iterations, starting
from R = x^16 and Q = S(x). The solver may return Lambda and Omega scaled by one
common constant, which leaves the error values unchanged. It fails when
lambda_0 is 0, when deg(Lambda) > 8 or when deg(Omega) >= deg(Lambda).

Position p (0 to 81) is in error when Lambda(a^-p) = 0, and its error value is
e_p = Omega(a^-p) / Lambda'(a^-p), where Lambda' is the formal derivative (the
odd terms). The line is uncorrectable when the solver fails or when the number
of roots found in positions 0 to 81 differs from deg(Lambda). Otherwise roots
in positions 0 to 79 are corrected, and a root at 80 or 81 is a tag mismatch.
The stored tag returned is the requested tag xor the error values at 80 and 81.
An uncorrectable line is returned as read with the requested tag. A tag
mismatch on top of a failed device is nine or ten errors and is
uncorrectable. The status bits and their combinations are in the interface
specification, section Read status. With ``CTRL.ECC_ENABLE`` at 0, every line takes the clean path and
is returned as read with status UNCHECKED.

Data slice
----------

The slice ``mds_slice`` has one module for each unit below. All its SRAMs are
single-port fakeram7 macros behind the wrappers ``sram_64x256`` and
``sram_64x21``. Every slice output is driven from a flop, and every data and
valid input is captured in a flop. An incoming ready (``cmd_ready``,
``wdata_ready``, ``rsp_ready``) drives the load enable of its channel's output
register directly, because a ready that is registered first lets a beat be lost
or sent twice.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``wq``
     - Write queue of 64 slots in two 64x256 SRAMs (line halves) and one 64x21
       (tag in bits 15 to 0, bits 20 to 16 written zero), with a slot free
       list. A write is taken in one cycle with both halves and the tag. On a
       pull, the three SRAMs are read for the encoder, and the slot is freed
       once beat 1 has been transferred.
   * - ``encoder``
     - Two steps of r = (r x^33 + chunk x^16) mod g, positions 81 to 49 and
       then 48 to 16, each output bit a fixed XOR of its inputs. The 128-bit
       parity is registered after the second step and the two beats are built
       from it and the line.
   * - ``syndrome``
     - Matrix M on each beat, the a^(-4j) step on beat 0's result, the tag
       term from the requested tag, the sum and the 128-bit zero test.
   * - ``read_context``
     - 64 entries of 24 flops holding the requested tag and host id of each
       outstanding read, written when the read is issued and read when its
       beats arrive.
   * - ``kes``
     - Eight-entry syndrome FIFO (``queue_count`` out) and the modified
       Euclidean solver, one iteration a cycle, giving Lambda, Omega and a
       failure flag.
   * - ``chien_forney``
     - ``CHIEN_POSITIONS`` positions a cycle over positions 0 to 81 (set to
       8, legal 8 to 20), Forney values, root count, the 512-bit data error
       vector, the tag error and the corrected, tag-mismatch and
       uncorrectable flags.
   * - ``corrector``
     - Reads both halves of the line back from the read queue, xors the error
       vector in, writes them again with the status and stored tag, marks
       the line ready and pulses the event outputs.
   * - ``rq``
     - Read queue of 64 slots in two 64x256 SRAMs (half 0, half 1) and one
       64x21 (stored tag 16 bits, status 4 bits, one bit zero), with a slot
       free list, the list of lines ready to drain, the SRAM port priority,
       the ``rdata_ready`` rule and the drain.
   * - ``slice_ctrl``
     - Request registers, the command FIFO in acceptance order, ``wr_ready``
       and ``rd_ready``, and ``idle``.

Write path
~~~~~~~~~~

A write is taken into a free write-queue slot in one cycle, with both halves
and the tag written together, and its command is pushed to the command FIFO.
The top completes the write to the host when the slice takes it. The memory
side later pulls the slot on ``wpull``. The slice reads the three SRAMs,
encodes the line in two cycles and sends beat 0 and then beat 1 on ``wdata``.
Commands leave the slice in acceptance order. The FIFO takes two pushes a
cycle, and when a write and a read are taken together the write goes first.
``wr_ready`` and ``rd_ready`` fall when a slot or a FIFO place may be missing
in the next cycle.

Read path
~~~~~~~~~

A read takes a free read-queue slot, writes its tag and host id into
``read_context`` and pushes its command. The memory side returns the two beats
with the slot, and beat b is written into the half-b SRAM as it lands. The
requested tag is read from ``read_context`` when beat 0 lands and is used with
beat 1. A clean line then has its status written and is ready to drain. A line
with a nonzero syndrome queues its syndrome for ``kes``, and ``chien_forney``
and the ``corrector`` repair it in the read queue. Ready lines drain to the top
in two 256-bit beats on ``rsp``, half 0 and then half 1, each with the host id,
stored tag and status.

Lines already accepted but not yet tested still need a FIFO place, so
``rdata_ready`` counts them and one cycle of ready latency against the FIFO
depth of eight (the rule is in the table below). Dropping it only on a full
FIFO would lose two syndromes in each burst from a failed device.

Each read-queue SRAM serves one access a cycle, given in this order of
priority: a landing beat, a status write, the corrector, a drain read. At full
rate with clean lines the accesses fall into fixed phases. Half 0 is written in
beat-0 cycles and half 1 in beat-1 cycles, the status three cycles after beat 1
lands, and the drain reads half 0 with the status in one cycle and half 1 in a
later one.

Cycle behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice RTL gives the port behaviour below, which the testbenches can rely
on. Cycle 0 is the cycle of the transfer named in each row.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Behaviour
   * - Readies
     - ``wr_ready``, ``rd_ready``, ``wpull_ready`` and ``rdata_ready`` are
       driven from flops.
   * - Command FIFO
     - Four entries behind the command output register. ``wr_ready`` and
       ``rd_ready`` stay high only while two more commands fit after those
       already taken.
   * - Write pull
     - A pull in cycle 0 gives beat 0 on ``wdata`` in cycle 7 and beat 1 in
       cycle 8, with ``wdata_ready`` high. The slice takes up to seven pulls
       before ``wpull_ready`` falls. The memory side must keep five
       outstanding, each until its beat 1 has been transferred, to reach one
       line every two cycles.
   * - ``rdata_ready``
     - High in the next cycle only if Q + U + L <= 7. Q is
       ``queue_count`` of ``kes``, U the lines whose last beat was taken and
       whose syndrome is not yet tested, and L is 1 when a last beat is
       transferred in this cycle.
   * - Drain
     - Ready lines are picked round robin by slot, not in arrival order.
   * - ``ev_*``
     - One pulse for each status bit set, in the cycle after the line's
       status write. Clean and unchecked lines give none.
   * - ``idle``
     - Falls in the cycle after a request transfer. Rises in the second cycle
       after the transfer that leaves the slice holding nothing.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a line's last beat is at the slice port. Each
step's result is registered at the end of its cycle.

.. list-table:: Clean line
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Last beat at the slice port, captured in the input flop
   * - 1
     - Matrix M of the beat (about 9 XOR2 levels)
   * - 2
     - a^(-4j) step on beat 0's result, tag term and sum
   * - 3
     - 128-bit zero test
   * - 4
     - ``synd_valid``. A clean line has its status written and is ready to
       drain. A nonzero syndrome is pushed into the ``kes`` FIFO.

The specification's limit for the clean line is 6 cycles from the last beat at
the port to the read-queue status write, and the design uses 4. The slice smoke
test measures 4 for every clean line. The two spare cycles are the margin for a
stage that has to be split at layout.

A corrected line continues through ``kes``, ``chien_forney``, the corrector and
the drain. From an idle start ``kes`` takes 17 cycles (one to load and 16
iterations), and back to back it gives one result every 16 cycles.
``chien_forney`` takes ceil(82/P) + 2 cycles for P = ``CHIEN_POSITIONS`` and
takes one line every ceil(82/P) + 3 cycles, which is 13 and 14 at P = 8. The
table gives the cycle in which each step's result is valid for a lone line.

.. list-table:: Corrected line
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Step
     - Cycles
     - Cycle, P = 8
     - Cycle, P = 10
     - Measured by
   * - Syndrome tested and pushed into the ``kes`` FIFO
     - 4
     - 4
     - 4
     - Slice smoke test
   * - ``kes``: load and 16 iterations
     - 17
     - 21
     - 21
     - ``kes`` unit testbench
   * - ``chien_forney``: position steps, Forney pipeline, root count,
       error vector
     - 13 or 11
     - 34
     - 32
     - ``chien_forney`` unit testbench
   * - Corrector, then the drain's half 0
     - 8
     - 42
     - 40
     - Slice smoke test
   * - Drain's half 1
     - 1
     - 43
     - 41
     - Follows from the drain
   * - ``response_merge`` to the host transfer, empty bank
     - 3
     - 46
     - 44
     - Top smoke test (3 edges)

A lone corrected line is thus at the host port in cycle 46 with 8 positions
and in cycle 44 with 10, against the specification's estimate of about 44 and
40. The last two rows are added up from separate measurements, because the top
smoke test uses a stand-in for the slice. The counts assume an empty FIFO and
an empty bank with its turn at the host port. Each line ahead in the ``kes``
FIFO adds 16 to 18 cycles (see Failed device), a bank that holds older lines
adds at least two edges, and each other bank with a line waiting adds one.

Failed device
~~~~~~~~~~~~~

With a failed device every read takes the correction path. The slice smoke test
reads 64 such lines back to back and counts the cycles from the first read to
idle, the first line's latency included (seed 1, ``CHIEN_POSITIONS`` as in the
first column).

.. list-table:: Failed device on every line
   :header-rows: 1

   * - ``CHIEN_POSITIONS``
     - 64 lines in
     - Cycles a line
     - Rate of a slice
   * - 8
     - 1,131 cycles
     - About 17.7
     - About 3.6 GB/s
   * - 10
     - 1,066 cycles
     - About 16.7
     - About 3.8 GB/s
   * - 20
     - 1,062 cycles
     - About 16.6
     - About 3.9 GB/s

Every rate is below the one line every 16 cycles that ``kes`` gives on its
own, and the gap narrows as the positions increase, so ``CHIEN_POSITIONS``
changes the degraded rate as well as the latency. This is the design's
degraded rate, not a fault. While the FIFO is full, ``rdata_ready`` holds the
memory side, and new reads wait for read-queue slots. Writes keep their own
path.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``request_dist``
     - Host write and read channels, each a two-entry skid register with a
       registered ready, low in reset and while quiesce is set. The slice is
       selected by ``addr[1:0]``, and the request is broadcast to the slices
       with one valid for each. A write is offered only while the four-entry
       completion queue has a place. Write completions go out on
       ``host_cpl``. It reports for each slice whether it holds an accepted
       request, and counts a request as held for three cycles after the
       slice takes it.
   * - ``response_merge``
     - Four banks (``response_bank``), bank k for slice k, each two 64x256 and
       one 64x28 (host id 8, stored tag 16, status 4) run as a circular buffer
       of 64 lines. Half 0 of a drain waits in a 256-bit gather register, and
       the line is written in one cycle when half 1 arrives. Each bank reads
       its oldest line into a 540-bit head register beside its SRAMs, and a
       complete line goes straight into the head register when the bank holds
       nothing older. The pick among the banks is round robin and registered.
       The granted bank puts its head on a bus that is an OR chain, from bank
       0 into bank 1 and from bank 3 into bank 2, and the two halves meet at
       the output register, which has a two-entry skid. A bank write goes
       before a bank read.
   * - ``csr``
     - Register port on ``clk_csr``. Quiesce and ECC enable reach ``clk_core``
       through two-flop synchronisers here. The isolate and slice-reset bits
       leave in ``clk_csr`` for their synchronisers in ``slice_clock``. Only
       the ``clk_core`` copies act. The idle bits are synchronised back. The
       counters are kept in ``clk_core`` and copied to a ``clk_csr`` shadow by
       a toggle handshake.
   * - ``iso_clamps``
     - One kit AND2 on each slice output (OR2 for ``idle``), enable = isolate
       and not ``test_mode``, and an AND2 with the same enable on each valid
       and ready that the top drives into the slice. Each group of 32 clamps,
       and the handshake gates of each side, take isolate from their own copy
       flop. The command and write data channels have open flops in place of
       copies, which stay set while the channel offers a transfer that its
       ready holds, and the event outputs pass while either is set.
   * - ``slice_clock``
     - The isolate and slice-reset synchronisers of each slice, one copy flop
       of each synchronised bit and of ECC enable for each slice, and one ICG
       for each slice. The ICG is enabled when the slice is not isolated,
       while a memory-side channel of the slice is open, when its slice reset
       is held or while the core is in reset, with its test enable on
       ``scan_en``. The slice's ``rst_n`` comes from a flop beside
       it.
   * - ``reset_sync``
     - One reset synchroniser for each clock, asynchronous assertion and
       synchronous release. These are the only asynchronous-reset flops.

A host write goes to the slice that ``addr[1:0]`` selects and is completed when
that slice takes it. A write is offered only while the completion queue has
room, because a taken write must have its completion. Reads go to their slice
in the same way, and a write and a read may go to different slices in one cycle.
The valid of an isolated slice is held low by its clamps, so its requests wait
in ``request_dist``. The memory side of a slice connects to its ``memN_`` ports
through the clamps and port buffers only, with no flop in the top.

Each copy of isolate, and each open flop, is exactly one flop after its
synchroniser and resets to the isolated state, so the clamps and the slice
clock switch at the same edge.
The copies let each clamp group and each clock gate be placed beside its slice
while ``csr`` stays whole at the west end. A write to CTRL therefore acts at the
third ``clk_core`` edge after the acknowledge for quiesce (the host readies),
isolate (clamps and clock gate, or the transfer of a command or write beat
offered then) and ECC enable (the slice pin). Slice reset
switches the clock gate at the third edge and the slice's ``rst_n`` at the
fourth. The interface specification allows four.

A drained line reaches the host port three edges after the transfer of the
drain's half 1 when its bank is empty, and at least five edges later when it
passes through the bank's SRAMs. A bank gives at most one line every two
cycles, which is a slice's drain rate, and the host port takes one line a
cycle from two or more banks. Lines of one bank leave in their order of
arrival, and the banks take turns.

Throughput
----------

A slice moves one line every two cycles in each direction. A beat a cycle of
320 bits is 80 stored bytes in two cycles, of which 64 are data. A slice
therefore carries 32 GB/s of line data at 1.0 GHz. A DDR5-6400 subchannel
carries 32 data bits at 6,400 MT/s, 25.6 GB/s, which leaves the slice 25% in
hand. At that rate
the write-queue SRAMs are busy in every cycle, because each line takes one
write from the host and one read for the pull. The arbitration in
``slice_ctrl`` must not add a bubble. The workload testbench run measures
the rate as ``FIGURE slice_gbps``, the lowest of eight saturation rates, each
over 255 lines, and the goal is 32.0. It reads 32.00 in the run record of the
top's response path. The slice smoke test also moves 256 lines in 510 cycles
in each direction, 32.0 GB/s.

The host ports move one line a cycle in each direction (64 GB/s) while
consecutive requests go to different slices, as with writes to the slices in
turn. A request that its slice can't yet take holds its channel, and a slice
takes one write every two cycles while its write queue serves pulls, so
writes to slices drawn at random arrive at less than one a cycle. The top
smoke test, whose stand-in slices can take a write in every cycle, measures
1.00 write a cycle
with writes only and 0.97 response a cycle with reads only. At the peak
workload (four subchannels at 25.6 GB/s, half reads) each direction carries
51.2 GB/s, 80% of its port.

Clocks
------

``clk_core`` enters near the centre of the north edge, at 0.45 of its width,
between the host request and response pins. Release 1.2 balanced it with the
stock tree builder from the port to every top register and to the four slice
clock pins, which carry the slice's insertion delay from its timing model. That
tree reached the top's registers after 15 to 18 levels, at a mean of 378 ps at
FF (run record "Clock tree and hold padding of release 1.2"), and its hold
padding (12,303 buffers in the top) follows from that latency. Release 1.3
builds the top's clock from the floorplan as described here.

Clock latency and hold
~~~~~~~~~~~~~~~~~~~~~~

Every clock path carries 5% early and late derates, so two registers whose
clock paths part at a point U ps above them (at FF) see their clocks up to
0.1 U apart in a hold check. The common part above that point is credited back.
Three cases set the structure:

* Two top registers. The uncommon part runs from the point where their
  branches part. On the release 1.2 tree that point lay near the root, so U was
  close to the whole latency L.
* A host input. Its budget counts from the mean clock arrival, so no common part
  is credited. The capture register needs 0.1 L + 8 ps (uncertainty) + about 6
  ps (register hold) of data delay, 51 ps at L = 378 ps, plus its own distance
  from the mean arrival, while the input buffer and the request distributor's
  gates give 35 to 47 ps.
* A path across a slice boundary. Only the trunk above the split between the
  slice's branch and the top's is shared, so U is at least S + I, where S is the
  delay from that split to the slice clock pin and I the slice's own insertion
  delay (166 ps mean, 177 ps latest register at FF in release 1.2).

The top's registers must meet the slices' registers, so L is at least the
latest slice clock pin's arrival plus I. The far slices' clock pins lie about
250 um of trunk from the port. With repeated M6 and M7 wire at about 0.26 ps/um
and the clock gate, they are reached at about 155 to 170 ps at FF, so with I at
132.8 ps (flow run ``slice-12``) L is about 290 ps or more at FF; the band's
registers alone would come to about 245 ps. An L of about 210 ps would need I
of about 50 ps. The structure therefore does not rely on L alone: it shares the
delay that balances the top against the slices among all top registers, and it
sets the port registers' clock with respect to the mean.

Trunk and taps
~~~~~~~~~~~~~~

The flow builds the trunk before the tree builder runs (``flow/clock_trunk.tcl``),
from objects that it finds by query:

.. list-table:: Clock groups of the top
   :header-rows: 1

   * - Group
     - Sinks
     - Fed from
   * - Slice k (4)
     - the slice's clock gate in ``slice_clock``, and behind it the slice
     - the clock gates' branch
   * - Band tap k (4)
     - every top sink in the north band above slice k and in the channels' upper
       half (the west end with ``csr`` joins tap 0)
     - the band branch, through a driver between each pair of columns
   * - South tap k (4)
     - the clamps' isolate copies and other sinks in the south band below slice k
     - the south branch, down the channel nearest the port

One root buffer at the port feeds the three branches. Each tap buffer stands at
the centre of its sinks. Trunk wires longer than 80 um get repeaters along the
way that the wire takes: across on M6 in the band, down a channel on M7, across
the south band. The tree builder then builds only the leaves below each tap, the
way from the clock gates' branch to the four clock gates, and the ``clk_csr``
tree, and its balancing of the clock gates counts the slices' insertion delay.

The groups are then balanced at FF with delay buffers:

1. the band taps with each other, and the slices with each other, each with
   buffers in front of its tap or clock gate,
2. the band as a whole against the slices, with buffers at the head of the band
   branch (or of the clock gates' branch, if the slices come first),
3. each south tap against the band.

The delay of step 2 stands above every band tap, so any two band registers
share it. Between two registers of one tap, U is the tap's own leaf tree (about
110 ps at FF, 11 ps of derate spread). Between two band taps it is the band
trunk below the branch head and the two leaf trees. The tree stage balances on
the placement's wire estimates and the routing stage again on the global
routes, ahead of hold repair, because the estimates read the slices 25 to 45
ps and the south taps 65 to 100 ps later at FF than the global routes do (run
record "Top clock trunk"). The balance only adds delay buffers: taking out the
tree stage's buffers and balancing afresh on the global routes gave groups 15
ps lower but up to 70% more hold buffers in the trials of that record.

The SRAM clock pins keep their early clock, one buffer above the nearest register
leaf, because their inputs need 50 ps of hold.

Port registers
~~~~~~~~~~~~~~

The sign-off holds every register on a port path within 50 ps of the mean
clock arrival at each corner. The flow keeps the balance that the port budgets
need on the global routes and on the extracted wires: each port register whose
clock comes more than 30 ps before the mean gets one buffer in front of its
clock pin, where its paths have room.

Slice tree
~~~~~~~~~~

The slice's own tree is built from its clock pin at the middle of its north
edge with super-low threshold BUFx24, BUFx16f and BUFx12f, leaf clusters of at
most 20 um and double spacing above the leaves. I is 132.8 ps at FF and 186.3
ps at SS from the timing model (flow run ``slice-12``), against 172.6 ps at FF
in release 1.2. The slice is signed off again, with its timing models,
abstract and hand-off views made anew.

Figures
~~~~~~~

.. list-table:: Clock figures of the top
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 target
     - Release 1.3 (flow run ``top-48``)
   * - Hold buffers in the top
     - 12,303
     - 3,000 at most
     - 5,417
   * - Top registers' mean clock arrival at FF (sign-off)
     - 373 ps
     - about 210 ps or less
     - 291.6 ps (sign-off ``top_13``); the groups stand at 301 to 311 ps on the global
       routes
   * - Top power at TT (sign-off)
     - 319.0 mW
     - lower
     - 317.2 mW (sign-off ``top_13``), clock group 6.73 mW against 5.95
   * - Slice insertion delay at FF (timing model)
     - 172.6 ps
     - lower
     - 132.8 ps
   * - Port-register skew (sign-off, SS)
     - 22.6 ps
     - 50 ps at most
     - 40.8 ps (sign-off ``top_13``)

The hold buffers and the latency miss their targets; both stand in the
sign-off's pending list with their attempts. The measured padding by class is
in the run record "Top clock trunk"; it was not recounted from the derived
latencies before the first layout.

``clk_csr`` runs at 125 MHz, asynchronous to ``clk_core``. It enters on the
west edge and clocks ``csr`` at the west end of the north band. The isolate and
slice-reset bits cross into ``clk_core`` in ``slice_clock``, whose
synchronisers are placed towards their slices. Every crossing between the two
clocks goes through a two-flop synchroniser, or through the counter handshake,
whose data is held stable while it is sampled.

Every flop that needs a reset has a synchronous one, because the ASAP7 scan
flops have no reset pin. The reset synchronisers are the only exception. A
slice clock therefore runs while its slice is held in reset, and
``rst_core_n`` forces all four slice clocks on.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Slices
     - Clamps
   * - ``func``
     - ``clk_core`` 1.0 ns, ``clk_csr`` 8.0 ns
     - On
     - Open
   * - ``iso``
     - ``clk_core`` 1.0 ns, ``clk_csr`` 8.0 ns
     - Off
     - On
   * - ``shift``
     - Both 10 ns through their own ports
     - On
     - Open (``test_mode`` = 1)

Scan
----

Each slice has 8 scan chains on its own clock. The top has 8 chains on
``clk_core`` and 1 on ``clk_csr``, 41 chains in all, and the scan ports are
mapped in the interface specification, section Scan chains. At about 6,800
flops a slice (planned), a slice chain holds about 850 flops and takes 8.5 us
to load at 10 ns.

These rules hold for every chain:

* A chain never mixes clocks.
* No chain ends on the first stage of a synchroniser. The end of a chain drives
  a long wire to its scan output, which would load that flop and cut the time
  it has to settle.
* The reset synchronisers stay off the chains. They are the only flops with an
  asynchronous reset, and the kit has no scan flop with one.
* Every ICG has its SE pin on ``scan_en``, and the gated clocks run during
  shift. ``scan_en`` gets a buffer tree.
* The chains are stitched by location after the first global placement.

In ``shift`` mode ``test_mode`` is 1, which opens the clamps so that the
slices' scan outputs reach the top's ports. The slices must be powered for
scan.

The placement stage stitches the chains on its first global placement. It
sorts each clock's scan flops from west to east and cuts them into one strip
a chain, with equal counts. A chain runs south through the west half of its
strip and back north through the east half, row band by row band, so that
both of its ends lie near the north edge. The first stage of a synchroniser
always goes into the chain just before its second stage, so that it feeds
nothing but that stage. Each scan input takes the previous flop's QN, and the
chain ends on its scan output port. The ASAP7 scan flop has only QN, so every
stage inverts, and a chain of odd length returns its input inverted. The
stage writes the order of every chain to ``scan_chains.txt`` beside its
database, which the shift simulation reads.

.. list-table:: Chains at RTL freeze
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain
   * - Slice
     - 8 (ports 0 to 7)
     - ``clk_core``
     - 1,038 or 1,039
   * - Top
     - 8 (ports 0 to 7)
     - ``clk_core``
     - 988 to 993
   * - Top
     - 1 (port 8)
     - ``clk_csr``
     - 267
   * - Top, through the slices
     - 32 (ports 9 to 40)
     - ``clk_core``
     - 1,038 or 1,039

The clock-tree and routing stages time the shift paths as well as the
functional ones, so that hold repair reaches every scan input. The functional
modes hold ``scan_en`` at 0 and the shift mode times it at 10 ns, so the
stages drop the setup check of ``scan_en`` itself at the core clock.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Supplies
     - Contents
     - State
   * - PD_TOP
     - VDD, VSS
     - ``mds_top`` without the slices, including the clamps
     - Always on
   * - PD_SLICE
     - VDDS, VSS
     - ``u_slice0`` to ``u_slice3``
     - Switched off-chip by the board regulator

The kit has no isolation cells. Isolation is done by the clamps of
``iso_clamps``, built from ordinary kit gates in PD_TOP. The UPF describes the
two domains and their supplies and names these clamps as the isolation of
every slice output. The clamp enable of slice k is its isolate bit (the
``clk_core`` copies) and not ``test_mode``. While a slice is isolated its outputs
read 0 at the top, except ``idle``, which reads 1. The top also holds every
valid and ready that it drives into that slice low, so that no handshake is
completed on one side only.

The command and write data channels are the exception. A command or write
beat that the slice offers to the memory side when isolation acts must stay
offered until its transfer (interface specification, section Requests that
meet). Each of these channels therefore has open flops in place of isolate
copies. An open flop follows not isolate, and stays set while its channel's
valid is high and its ready low. Its channel's clamps, the matching ready into
the slice and the slice clock stay open while it is set, so the slice sees the
transfer, and the flop clears at that edge. The other channels and readies are
clamped at once. While the slice clock runs, the event outputs pass too, so
that a line decoded in that time is counted. An event of the last clocked
cycle stays on its flop and is counted when isolate is cleared. A closed
channel's flop reads no slice output, so unknown outputs of a slice with its
rail off reach no always-on state. In the power-down sequence nothing is
offered once IDLE reads 1111, so every channel closes at once.

Isolation is loss-free while the rail is up. The slice keeps its state, every
handshake with it stops on both sides once its offers are taken, and traffic continues when isolate is
cleared. A four-state simulation of the final netlist drives every slice
output unknown after isolation and shows that no top output and no always-on
state becomes unknown.

Resets and power sequences
--------------------------

At a cold start both resets are asserted. The slices are reset through
``rst_core_n``, with their clocks forced on, and leave reset with
``CTRL.SLICE_RESET`` at 0, every slice isolated and quiesce set. You then clear
``CTRL.ISOLATE`` and after it ``CTRL.QUIESCE`` to start traffic.

``rst_core_n`` alone clears every queue, buffer and counter in the core domain,
the slices included, and drops the requests in flight without a completion or
a response. The memory side is reset by the same signal, and no beat of a
command from before the reset arrives after it. The registers keep their
values. The ``clk_core`` copies of the control bits take their reset values
during the reset. They act with the register values at the fifth rising edge
of ``clk_core`` after the pin rises, and slice reset reaches the slice's
``rst_n`` at the sixth.

``rst_csr_n`` alone returns the registers to their reset values (quiesce set,
every slice isolated, no slice reset, ECC enabled). The core domain keeps its
state, and so do the slices while their rail is up. Traffic pauses without
loss, and you resume it by clearing ``CTRL.ISOLATE`` and then
``CTRL.QUIESCE``. ``CTRL.SLICE_RESET`` resets to 0 so that a register-port
reset never clears a running slice.

In either case no port is ready while the logic behind it is in reset, and the
exact behaviour at the ports is in the interface specification, section Resets.

To switch VDDS off you set quiesce, wait until ``STATUS.IDLE`` reads 1111, set
isolate and slice reset for every slice, and only then let the rail drop. A
slice reports idle only when quiesce has taken effect in ``clk_core``,
``request_dist`` holds no accepted request for it and the slice itself holds
nothing. Every write completed before quiesce is then in memory and every
accepted read has left the slices.

To bring VDDS back, you set isolate and slice reset for every slice and then
let the rail come up. The slice clocks run while the slices are held in reset,
and after at least 16 cycles of ``clk_core`` you clear slice reset, then
isolate, then quiesce. The bits are set again although the power-down left
them set, because a register-port reset while the rail is off returns slice
reset to 0 and releases ``rst_n`` with the slice clocks stopped. No slice
would then see a reset, and each would run from its power-up state once
isolate is cleared. The register-level steps are in the interface
specification, section Power-down and power-up.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice core is 48% utilised, counted as standard cells and macros over the
core, and 1.4 times as tall as wide, so the outline follows from the cell count
as derived under Sizes and margins. The planned 29,000 cells gave a core of
about 126.2 x 176.9 um (planned). The slice came out larger, and its final
count and outline are given in the run record of the slice's placement. The
slice routes signals and power on M1 to M6.

The two write-queue 64x256 SRAMs stand in a column on the west edge, mirrored
so that their pins face east. The two read-queue 64x256 SRAMs stand in a column
on the east edge with their pins facing west. Both columns start 12 um below
the north edge. A 64x256 blocks M1 to M4, and over one column of 33.25 um M5
gives 692 tracks, 519 after the routing adjustment, too few for the write
channel's 568 pins. The boundary flops sit in the 12 um strip, where no
host-side pin has to reach its flop across a macro. The 64x21 SRAMs stand at
the foot of their queue's column. A column is 12 + 2 x 46.8 um plus a gap,
and the height below the 64x256 pairs (about 70 um at the planned outline)
holds the encoder in the south-west and the syndrome unit in the south-east.
``kes`` and ``chien_forney`` sit in the centre, between the columns (59.7 um
apart at the planned width).

.. list-table:: Slice pins, on M5, from the west end of each edge
   :header-rows: 1

   * - Edge
     - Span
     - Pins
   * - North
     - 0 to 50%
     - ``wr_*`` (568)
   * - North
     - 50 to 56%
     - ``clk_core``, ``rst_n``, ``ecc_enable``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - North
     - 56 to 64%
     - ``rd_*`` (56), ``idle``, ``ev_*``
   * - North
     - 64 to 100%
     - ``rsp_*`` (287)
   * - South
     - 0 to 45%
     - ``wpull_*``, ``wdata_*`` (331)
   * - South
     - 45 to 55%
     - ``cmd_*`` (39)
   * - South
     - 55 to 100%
     - ``rdata_*`` (329)

The write pins use 568 of the 1,314 M5 tracks over the west half. The north
edge holds 935 pins and the south edge 699.

Top floorplan
~~~~~~~~~~~~~

The four slices stand in one row in orientation R0, over a south band and
under a north band. Each slice's origin lies on a 0.432 um grid, a common
multiple of the site width and the M5 pitch, so that its pins meet the top's
tracks, and this leaves channels of 11.988 um between the slices. Each
subchannel's ``memN_`` ports are on the south edge under slice N, and the
register port, resets, ``clk_csr`` and the test ports on the west edge. The
top routes signals on M1 to M7 and power on M8 and M9.

The host pins are packed towards the centre of the north edge, with the
response pins over the point between banks 1 and 2 where the two halves of
the response bus meet.

.. list-table:: Host pins, from the west end of the north edge
   :header-rows: 1

   * - Span of the die width
     - Pins
   * - 0.25 to 0.41
     - ``host_wr_*``
   * - 0.41 to 0.45
     - ``host_rd_*``, ``host_cpl_*``
   * - 0.45
     - ``clk_core``
   * - 0.46 to 0.60
     - ``host_rsp_*``, with ``host_rsp_ready`` between the two halves of the
       data

M7 runs north to south. Over the slices the top has no east-west layer, and
every east-west bus runs in the north band on M2, M4 and M6. The band holds the
host-side registers in its north part under their pins, ``request_dist``,
``csr`` at its west end, the four banks of ``response_merge`` along its south
edge and the drain-side clamps beside each slice.

Each bank stands 16 um above its slice. Its two 64x256 face each other across a
24 um channel that holds the bank's registers and lies over the slice's drain
pins (101.7 to 142.9 um from the slice's west edge). The 64x28 stands on the
east 64x256 with its pins facing the channel's top, and all three are turned
so that their read pins face north, towards the host-side registers. The drain
therefore rises straight into the channel, and only the response bus and the
broadcasts cross a bank. The router takes the broadcasts to the far slices
along the band's south edge, where a bank leaves them M6 alone, so the strip
of 16 um below the banks keeps M2, M4 and M6 free for them. With the banks
4 um above their slices the top's global route overflowed by 819 tracks at
that edge, and with 16 um by the figure in the run record "Top routing gate".

The band's height comes from the track count at its worst cut. With each bank
above its slice, a cut through a bank carries the write broadcast (568 nets),
the read broadcast (56) and the host response on the bus (540), 1,164 nets.
With the banks together at the centre, the drains of two slices (2 x 287)
would cross the cut instead of the response, 1,198 nets, and the longest way
from a bank to the output register would shrink by less than one bank's
width. The banks therefore sit above their slices.

.. list-table:: East-west tracks in the north band
   :header-rows: 1

   * - Layer
     - Track pitch
     - Tracks per um
     - 60% for the buses
     - Over a bank
   * - M2
     - 7 tracks in each 0.27 um row
     - 25.9
     - None
     - Blocked
   * - M4
     - 0.048 um
     - 20.8
     - 12.5
     - Blocked
   * - M6
     - 0.064 um
     - 15.6
     - 9.4
     - Free

A bank's 64x256 SRAMs with their 2 um halos block M1 to M4 over 50.8 um of the
band's height. The buses are given M4 and M6 only, because in the band M2
serves the cells' pin access and the short hops between repeaters. The
floorplan lets them take 60% of those tracks, below the 75% that the routing
adjustment leaves. A band of height H then holds
12.5 (H - 50.8) + 9.4 H tracks at the cut, and for 1,164 nets

   H = (1,164 + 12.5 x 50.8) / (12.5 + 9.4) = 82.2 um,

which is 82.35 um on the row grid, against the 71.8 um planned. The global
route of the final floorplan leaves 126 tracks of overflow (M6 120, M4 3,
M2 1), spread over single gcells of the bank rows, and uses 32.6% of M6 and
24.0% of M4. No detailed route has been run, and a lower band has not been
tried. The steps are in the run record of the top's bank floorplan.

The south band is 12 um tall and holds the memory-side clamps and port
buffers, about 370 of each for a slice. They take about 60 um2 of the band's
1,500 um2 under a slice. The band's height is set by the pin wiring and by
the VDD connection, not by cell area.

The PLL's 40 x 40 um keep-out is at the south-east corner of the die. It holds
no cells, no routing below M8 and no bumps. It lies in a 44.0 um strip east of
slice 3 that no slice enters, and the strip above it carries VDD bumps. No
memory pin is lost to the keep-out, because each slice's memory pins lie under
that slice.

The die is 681.2 x 304.8 um, against the 595 x 263 um planned. Across, it
holds the west margin, four slices, three channels of 11.988 um and the
44.0 um east strip. Up, it holds the 12 um south band, the slices and the
82.35 um north band, plus the core margins. Most of the growth is the slice's,
because its cell count came out at about twice the planned 29,000 (see Sizes
and margins), and the taller north band adds 10.5 um to the height.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 3% static drop on each rail at 1.25 times peak
power. Peak is all four subchannels at full rate, half reads, with one line in
eight corrected. The drops of the two levels add, and the limit is shared as
0.5% for the slice and 2.5% for the top. Static drop is linear in current,
so at the peak workload itself the shares are 0.4% and 2.0% (3% / 1.25 =
2.4%). The sign-off analysis runs at 0.7 V, so the shares are 2.8 mV and
14 mV. The SRAMs are counted at 3.5 mW for each 64x256, 0.8 mW for each 64x21
and 0.9 mW for each 64x28, which is 15.6 mW in each slice and 31.6 mW in the
top.

Bumps are on a 50 um grid. VDDS and VSS bumps stand over the slices only, and
VDD and VSS bumps over the north band and the east strip, none over the
keep-out. The grid is centred on the die, 13 columns by 6 rows from
(40.58, 27.41) um. A site whose centre lies over a slice takes VDDS or VSS, one
over the north band or the east strip VDD or VSS, supply and ground
alternating like a chess board, and a site whose 16 um pad touches the
keep-out takes none. That gives 24 VDDS, 14 VDD and 39 VSS bumps.
``flow/bumps.py`` writes the map as the drop analysis's feed points, three
points on each M9 strap of the bump's net under its pad
(``signoff/mds_top.sources.toml``, generated, and compared with the build by
the sign-off).

The rail currents follow from the powers of the sign-off runs slice_3 and
top_2 at the peak workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Current (mA)
     - Bumps
     - Current a bump (mA)
   * - VDD
     - 98.5 (31.6 of it in SRAMs)
     - 141
     - 14
     - 10.1
   * - VDDS
     - 4 x 54.7
     - 313
     - 24
     - 13.0
   * - VSS
     - 317
     - 453
     - 39
     - 11.6

The resistances come from the kit's wire and via values (``setRC.tcl``): a
wire's resistance per micron at its minimum width gives its sheet resistance.
M8 and M9 have no value in the kit, and are taken like M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Ohm per square
     - Via
     - Ohm per cut
   * - M1, M2
     - 1.27, 0.83
     - V1, V2, V3
     - 17.2
   * - M3, M4
     - 0.65, 0.49
     - V4, V5
     - 11.8
   * - M5, M6, M7
     - 0.46, 0.38, 0.40
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.40
     - V8
     - 6.3

The 18 nm rails are the weakest part of either grid. M1 and M2 together
give 28 ohm/um, so a leaf clock buffer's 20 uA costs 0.5 mV for every micron of
rail to the nearest via stack. Both levels therefore stand their M5 straps
2.7 um apart, and no cell sits more than 1.35 um of rail from a stack. The
slice's first grid had them 5.4 um apart, and its drop of 0.48% (run slice_3)
sat at such cells. Each stack from M2 to M5 has one cut a layer (46 ohm).

In the slice, M6 straps 5.4 um apart are the pins, and the drop analysis
feeds them whole. Over every SRAM of the slice, M5 straps stand 1.08 um
apart, so that each M4 supply bar of the macro has a via near every point; the
macro grid ends at the macro's edge, because a halo would cut the core's
straps beside it.

The top's M8 and M9 carry no signals, so their straps are 2.0 um wide (the
deck's maximum) with the 1.0 um spacing that wide metal needs. M8 runs east to
west like the rows, so its nets follow the regions. Over the slices three
straps in eight are VDDS, four VSS and one VDD, which feeds the cells of the
channels; the south band alternates VDD and VSS. In the north band a pair of
VDD and VSS straps stands every 12 um. Every M5 strap meets every M8 strap of
its net in a stack of two cuts a via (14.1 ohm), and the M6 pad of each stack
blocks M6 tracks, which carry the band's buses. Pairs every 6 um overflowed the
band's M6 by 1,000 to 1,900 tracks at global route, and so did three cuts a via.
Between the band's pairs, M8 straps of VDD and VSS in turn fill every gap at
the same spacing, 13 in all. They meet M9 only, so they carry current east and
west without a stack and block no M6 track. M9 runs north to south over both
regions and carries VDD, VSS and VDDS in equal shares over the slices, one
strap of each net every 9 um. Above the slices its VDDS straps are cut off and
given to VDD and VSS in turn, since no cell of the band draws VDDS, so each of
the band's nets has half its M9. Over the slices, M7 straps 0.544 um wide and
5.4 um apart take VDDS and VSS from M8 down to the slice's M6 pins. The banks'
64x256s meet the core's M5 straps with their M4 bars; M5 straps of their own
over them, with their stacks, blocked the M6 tracks that cross the banks.

The drop analysis feeds each SRAM's current into its M4 bars at the macro's
centre. A 64x28 draws 1.3 mA on 14.6 um, five times the current density of
the band's cells, and only five core M5 straps of each net cross it. The grid
stage therefore adds three M5 straps of each net between each pair of core
straps over every 64x28 (``flow/grid.tcl`` with ``flow/tag_grid.tcl``,
``tag_straps_between 3`` in the top's grid settings), so that the straps of
each net stand 0.675 um apart over the macro and VSS's 0.192 um east of
VDD's. Each new strap has vias to the bars of its net and stacks into the
VDD M8 strap that crosses the macro or into a VSS M8 strap over the macro's
upper half. No strap stands within 0.6 um of the macro's west edge, where its
pins are. The four 64x28s get 123 straps and 1,423 vias in all. The
placement, the clock tree and the routes are made around them. With them the
sign-off ``top_20`` reads 1.853% on VDD (13 mV, at bank 3's 64x28),
1.843% on VDDS and 1.876% on VSS (13.1 mV, at bank 1's 64x28) at peak.

The drop of each part of the top's VDD path in the north band follows, as
derived and as measured at the worst cell of release 1.0 (sign-off
``top_6``, by ``make drop-breakdown``, which walks up from the pin along the
largest current). The band draws 95.6 mA of logic current over about
43,300 um2 outside its SRAMs, 2.2 uA/um2 on average and about three times
that in the banks' channels, where the banks' registers and the drain clamps
sit.

.. list-table::
   :header-rows: 1

   * - Part
     - Current
     - Resistance
     - Derived (mV), band
     - Derived (mV), bank channel
     - Measured (mV), worst cell
   * - Rails to the nearest stack
     - 0.6 uA/um and 20 uA
     - 28 ohm/um
     - 0.8
     - 0.8
     - 6.5
   * - Stack M2 to M5
     - 22 uA
     - 46 ohm
     - 1.0
     - 1.0
     - 0.8
   * - M5 strap between M8 straps 12 um apart
     - 71 uA a segment (band)
     - 3.9 ohm/um
     - 0.4
     - 1.2
     - 2.0
   * - Stack M5 to M8, two cuts a via
     - 71 uA (band)
     - 14.1 ohm
     - 1.0
     - 3.0
     - 1.5
   * - M8 from the bump's M9 straps along the band
     - up to 4 mA a strap
     - 0.2 ohm/um
     - 0.05
     - 0.15
     - 5.0
   * - Bump feed and spreading in M9
     - 10.1 mA
     - 0.56 ohm
     - 5.7
     - 5.7
     - 0.2
   * - Sum
     -
     -
     - 8.9, 1.3%
     - 11.9, 1.7%
     - 15.9, 2.27%

The measured worst cell is a filler in the row just above bank 1's 64x28, and
two parts of the derivation were wrong. The current leaves a bump's M9 straps
within a few microns and runs east and west in M8, because M9 runs north to
south across a band only 82 um tall, so the spreading belongs to M8 and not
to M9. And the rails and M5 straps next to a 64x28 carry that SRAM's current
as well as the cells'. At the worst 64x28 itself the measured parts were
M4 bars and their cuts 5.5 mV (VSS 8.7), M5 straps 6.2 mV (VSS 11.1), stacks
2.7 mV, M8 6.5 mV and M9 1.3 mV, 22.1 mV in all (VSS 25.0 mV), none of it
derived before. The record "Top static drop" gives the breakdown of both
rails and the fixes: the band's M9 and extra M8 straps, and the 64x28 straps.

Under a 64x256, 12 straps of each net cross the 61 bars, and each carries
0.4 mA to stacks 12 um apart, which adds about 2 mV. The VDDS path of the top
adds, to the slice's own 0.36%, the M7 straps (0.1 mV), the M6 to M7 vias
(0.3 mV) and the spreading from a bump in 25% M8 and 22% M9 cover (13.0 mA,
1.7 ohm/sq, 41 um to the next bump, 6.4 mV), 1.0% in all. VSS carries the sum
of both supplies through 39 bumps, with the same spreading as VDDS over the
slices and as VDD over the band. The bank channels leave the least margin.
The first grid of the top had M8 and M9 straps 2 um wide every 20 um, M5
straps every 10.8 um and the banks' SRAMs on those M5 straps only, and read
12.5% VDD, 13.6% VSS and 4.33% VDDS (run top_2).

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
   * - ``mds_slice``
     - 149.148 x 208.170
     - 31,048
     - 146.988 x 206.010, from (1.08, 1.08)
   * - ``mds_top``
     - 681.156 x 304.830
     - 207,637
     - 678.996 x 302.670, from (1.08, 1.08)

The slices stand at x = 3.456, 164.592, 325.728 and 486.864 um, y = 13.104
um, 11.988 um apart. The north band runs from y = 221.274 um to the core's
top, and the keep-out covers x = 641.156 to 681.156 um, y = 0 to 40 um.

Sizes and margins
-----------------

Cells
~~~~~

The slice was estimated at about 29,000 cells at ``CHIEN_POSITIONS`` = 10 and
the top at about 15,000 cells of its own. The planned counts of the units below
rest on counts of their flops and XOR terms, with the XOR counts from a greedy
count of shared pairs on the constant matrices, and already added up to more
than 29,000.

The first synthesis of the slice, at ``CHIEN_POSITIONS`` = 10, gave 57,966
cells. About 11,600 of them are inverters behind flops that have only an
inverted output. The units in the table add up to 57,928, and the rest are
in ``mds_slice`` itself.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 12 14 56

   * - Unit
     - Planned
     - First synthesis, P = 10
     - Basis of the plan
   * - ``wq``
     - 1,300
     - 7,897
     - 567 input flops, free list, pull control
   * - ``encoder``
     - 6,800
     - 7,682
     - Step matrix of 24,577 ones, about 5,700 XOR2 when shared, 128-bit state,
       322-bit beat register
   * - ``syndrome``
     - 8,500
     - 10,561
     - Matrix M of 20,878 ones, about 6,700 XOR2 when shared, tag term,
       a^(-4j) step, zero test, about 420 flops
   * - ``read_context``
     - 2,600
     - 5,595
     - 1,536 flops and a 64-way read of 24 bits
   * - ``kes``
     - 8,500
     - 11,724
     - 1,072 FIFO flops, about 52 GF(2^8) multipliers, polynomial registers
   * - ``chien_forney``
     - 7,500
     - 7,809
     - For each of 10 positions the evaluation of Lambda, Lambda' and Omega
       and one division, 528-bit error vector
   * - ``corrector``
     - 1,000
     - 1,684
     - 528 XOR2 and control
   * - ``rq``
     - 1,100
     - 4,041
     - 328 input flops, free list, ready list
   * - ``slice_ctrl``
     - 1,000
     - 935
     - Command FIFO, 287-bit drain register, arbitration
   * - Slice
     - 38,300
     - 57,966
     - Against the estimate of 29,000

``CHIEN_POSITIONS`` is therefore set to 8, the lowest legal setting and so the
one nearest the planned 29,000 cells a slice. The slice's final count and
outline are given in the run record of the slice's placement.

The top came to 30,704 cells of its own at synthesis once its response path
had been restructured, against the 15,000 planned (the run record of the
top's response path). The table keeps the plan.

.. list-table:: Top units (planned)
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Cells
     - Basis
   * - ``request_dist``
     - 3,500
     - Two-entry skid registers of 569 bits (write) and 57 bits (read),
       completion FIFO, broadcast repeaters
   * - ``response_merge``
     - 6,000
     - Four banks with input, gather and 540-bit head registers, the OR-chain
       bus, output and skid registers, repeaters
   * - ``csr``
     - 1,200
     - Registers, synchronisers, counters and their copies
   * - ``iso_clamps``
     - 2,700
     - About 670 clamps and gates for each slice
   * - Port buffers
     - 1,500
     - Memory side, about 370 for each slice
   * - ``slice_clock``, ``reset_sync``
     - 50
     - Four ICGs, eight synchronisers and their copy flops, two reset
       synchronisers
   * - Top
     - 15,000
     -

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - In each slice
     - In the top
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 4
     - 8
   * - fakeram7_64x21
     - 5.51 x 11.2
     - 61.7
     - 2
     - 0
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 87.8
     - 0
     - 4

The SRAMs take 6,347.8 um2 in each slice and 12,799.9 um2 in the top, 36
macros in all. All three have their pins on one edge, on M4.

Slice outline
~~~~~~~~~~~~~

The average cell area is estimated from the library LEF at about 0.15 um2. A
scan flop (SDFHx1) is 0.36 um2, an XOR2 0.13 um2, a NAND2 0.058 um2 and an
INVx1 0.044 um2, and in the slice about one cell in six is a scan flop and most
of the rest are XOR2. The outline at the planned 29,000 cells is then:

   core area = (29,000 x 0.15 + 6,347.8) / 0.48 = 22,287 um2,

   width = sqrt(22,287 / 1.4) = 126.2 um, height = 176.9 um on the row grid.

The cells then fill about 27% of the 15,970 um2 that the macros leave, which
leaves room for the wiring of the XOR matrices. Each further 1,000 cells
adds about 310 um2. At the 38,300 cells of the unit estimates the core would be
about 134.2 x 187.9 um (planned). With ``CHIEN_POSITIONS`` at 8,
``chien_forney`` was planned to lose roughly 1,300 cells, and a corrected line
takes two cycles more than at 10, as the slice smoke test measures. The same
derivation with the count in the run record of the slice's placement gives the
slice's outline.

Port budgets
~~~~~~~~~~~~

The clock uncertainty for setup is 3% of the period. The port delays of both
levels are counted from the mean clock arrival at the level's registers, so the
clock tree's insertion delay is neither spent nor credited.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period, port delay, uncertainty
     - Left for the block
     - Path
   * - Host side
     - 1000 - 550 - 30 ps
     - 420 ps
     - Output registers beside the north pins, capture flops beside them
   * - Memory side
     - 1000 - 450 - 30 ps
     - 520 ps
     - Slice flop, clamp and port buffer, or port, gate and slice input flop
   * - Register port
     - 8000 - 3600 - 240 ps
     - 4160 ps
     - ``csr`` flops at the west end of the north band
   * - Top to slice
     - 1000 - 30 ps
     - 970 ps less setup
     - Flops at both ends, repeaters on M4 and M6, M7 down to the slice pins

The slice is signed off alone against the budgets below, each used as both
the input and the output delay of its ports. The top side's data ports get
600 ps, because the top's wires to a slice run up to 200 um through the north
band, and the slice keeps its request and response registers beside those
pins. Its memory side gets the
specification's 450 ps plus 120 ps for the top's clamp or gate and port
buffer. The top keeps its own memory-side budget of 520 ps from the slice flop
to the port.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Slice ports
     - Delay outside the slice
     - Left inside the slice
   * - Memory side
     - 570 ps (450 + 120)
     - 1000 - 570 - 30 = 400 ps
   * - Top side requests, drain and status (``wr_*``, ``rd_*``, ``rsp_*``,
       ``idle``, ``ev_*``), but ``rsp_ready``
     - 600 ps
     - 1000 - 600 - 30 = 370 ps
   * - ``rsp_ready``, ``ecc_enable``, ``rst_n`` and the scan ports
     - 400 ps
     - 1000 - 400 - 30 = 570 ps

The write broadcast from ``request_dist`` to slice 0 is about 200 um long. It
meets its budget at placement only after a setup repair. On the global routes
the request side still misses by up to 158 ps before the routing stage's own
repair (the run record of the top's setup repair).

Threshold voltage
~~~~~~~~~~~~~~~~~

The specification's limit is at most 35% SLVT cells at each level. Synthesis
and repair use LVT first and SLVT only where timing needs it. The likely
candidates are the syndrome matrix (about 9 XOR2 levels, about 400 ps at SS,
planned), the ``kes`` iteration and the Forney division.

Counter-clear ECO
-----------------

Release 1.4 added COUNTER_CLEAR (interface specification, section "Counter
clear") as a functional ECO on the routed top of release 1.3. The RTL now
holds the change, and ``make`` builds the top from it and runs no ECO step.
The ECO's patches of the register block (``rtl/top/csr.sv``) and of the
testbench, the scripts that derive the gate-level patch and apply it to the
layout, and its sign-off configuration (``eco/counter_clear/signoff.toml``)
stay in ``eco/counter_clear`` and run at commit 53cd4d4, which the
subsections below describe.

Logic
~~~~~

The register block gains 15 registers:

.. list-table:: Registers of the counter clear
   :header-rows: 1

   * - Register
     - Clock
     - Holds
   * - ``wdata_in[3:2]``
     - ``clk_csr``
     - Write data bits 3:2, which no register read before, so synthesis had
       dropped them
   * - ``clear_next[3:0]``
     - ``clk_csr``
     - Clears written since the outstanding request was sent
   * - ``clear_sent[3:0]``
     - ``clk_csr``
     - Clears riding the outstanding request, stable until its copy
   * - ``clear_landing[3:0]``
     - ``clk_csr``
     - Clears applied, waiting for a copy of a later capture, because the
       capture that applies a clear still holds the counts from before it
   * - ``holding_ack``
     - ``clk_core``
     - The request that the last capture answered, so that a copy which a
       core reset acknowledged without a capture is seen as stale

A slice's counters clear on ``counter_clear[k]``, which is ``rst_core`` or a
capture with ``clear_sent[k]`` set. The read data loads 0 on ``read_clear``,
which is ``rst_csr`` or an access to a counter of a slice with any of the
three masks set. A stale copy leaves ``clear_landing`` as it is and sends
``clear_sent`` again. Both terms are kept nets of the patched RTL, so they
keep their names through synthesis.

Gate-level patch
~~~~~~~~~~~~~~~~

``eco/counter_clear/patch.py`` reads the synthesized netlists of the patched
and the frozen RTL. It takes from the patched one the fan-in cones of the 15
new registers and of the five kept nets, back to registers and ports: 85
gates and 15 registers, 100 synthesized cells in all. The rest of the change
is joined to the existing logic rather than copied:

* In each counter's data cone, every pin that carries ``rst_core`` through
  buffers and inverters moves to ``counter_clear[k]``, or to its complement
  from one new inverter a slice. The counter logic is otherwise kept. The
  script checks that the gates with such pins feed only the counters of that
  slice.
* The read data's reset term shares gates with ``csr_ack`` and ``req_in``, so
  it can't be moved the same way. Bits 15:0 of the read data get an AND gate
  at their data input with the complement of ``read_clear`` (16 gates and an
  inverter). The register loads 0 whenever ``read_clear`` is set, which
  equals the patched RTL because ``rst_csr`` already loads 0 and bits 31:16
  of a counter read are 0.

That gives 121 new cells before any repair: 100 from the cones, 4 inverters
for the counters, 17 cells for the read data. No start cell is removed.
The sign-off's equivalence check proves the ECO's netlist against the patched
RTL's synthesis.

Place, clock and scan
~~~~~~~~~~~~~~~~~~~~~

Each new cell starts at the mean place of the start cells it connects to and
joins the register block's fence. Fill cells within 3 um of those places are
removed, and only the new cells are legalised, with every start cell locked.
Fill goes back into the empty sites once routing is done.

Each new register's clock pin joins the leaf net of the nearest register of
the block on the same clock. A new bit of an existing register
(``wdata_in[3:2]``) takes the leaf of its nearest sibling instead, so that the
port registers of one bus keep one clock arrival. The register then joins that clock's chain after
the nearest register whose scan output feeds exactly one scan input and
which is not a synchroniser's first stage, so no chain mixes clocks and no
chain ends on a first stage. The chain list is written again with the new
lengths.

Routing and timing
~~~~~~~~~~~~~~~~~~

Only the nets whose pins changed are routed. In a scratch session read from
the patched DEF, every other net is held as special wiring, the changed nets
are routed around it, and their routes are spliced into the patched DEF, so
no other net and no clock trunk moves. The clock leaf nets that gain a
register are among the routed nets and keep their wiring, which the router
extends to the new clock pin. Where the held wiring shuts in a new pin or
leaves the router with violations, the next attempt releases the held nets
with wiring on M1 to M3 over that cell or within 1 um of the violation, and
the router may move those. The whole top is then timed in every mode at SS and FF,
and each miss is repaired with new buffers only, followed by another routing
round of the same kind.

The bound on rerouted nets is derived from the patch, before the first
routing run:

.. list-table:: Bound on rerouted nets
   :header-rows: 1

   * - Source
     - Nets
   * - Nets whose pins the patch changes: new nets, the reset nets that lose
       pins, the scan nets, three clock leaves and two ports
     - 181
   * - Neighbours moved by the router, which holds every other net
     - 0
   * - Repair, at most 79 new buffers (200 added cells less 121) of two nets
       each
     - 158
   * - Nets whose wiring is removed to clear a pin-access failure of the
       router, a tenth of the patch's nets
     - 18
   * - Bound
     - 357

The ECO's own goals are no start cell moved, at most 200 cells added (twice
the patch's 100 synthesized cells) and at most 357 nets rerouted. The bound
was derived on the first version of the patch. Giving the new write data bits
their siblings' clock leaf later added a fourth clock leaf, so the patch
changes 182 nets. The run record "Counter-clear ECO" gives the measured
figures against the bound.
