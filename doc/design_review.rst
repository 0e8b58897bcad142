Design review
=============

The design plan was reviewed against the requirements before design work
began. Each case was worked through the plan step by step with concrete lines,
cycles, track counts and budgets, and only faults shown by a failing case were
kept. The plan was then fixed, and a second review of the fixed plan found
DR-11 and DR-12. Every fix is part of the Ortolan-MDS design specification and
the interface specification. For release 1.3 the top's clock was redesigned
from the floorplan. DR-13 and DR-14 are the faults of release 1.2's clock tree
that the new structure must answer, and DR-15 to DR-22 come from a review of
the new clocking section (specification, section "Clocks") against the
requirements alone, done the same way before the structure's first layout.
Flow runs are named as in the run list, and the run record "Top clock trunk"
holds their figures. The model tests are in ``model/tests`` (pytest),
``test=NAME`` names a run of the top-level testbench, and the top smoke test
in ``tests/top`` runs the top with a stand-in for each slice.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - One matrix over beat 0's positions, with a^(4j) applied to the running
       sum, computes a^(4j) M(beat 0) + M(beat 1). A correctly encoded line
       with tag 5A C3 gave 15 of 16 syndromes nonzero, and all 300 clean lines
       tried ended uncorrectable.
     - The matrix is built over beat 1's positions and a^(-4j) multiplies beat
       0's result.
     - ``test_clean_syndromes_are_zero``,
       ``test_beatwise_syndromes_equal_direct``,
       ``test_running_syndrome_variant_fails_on_clean_lines`` and
       ``test_matrix_masks_match_matrix`` (model). Clean lines in every
       testbench run return status 0.
   * - DR-2
     - High
     - Roots a^0 to a^15 with the Forney form Omega / Lambda', which holds only
       for a first root a^1. A single error 0x01 at position 20 was found as
       0xEB, a failed device 5 stayed wrong in all eight symbols with status
       CORRECTED, and a stored tag 1234 read with 1235 came back as 12C4. The
       paper's published parity also needs roots a^1 to a^16.
     - The paper's generator, roots a^1 to a^16.
     - ``test_paper_parity``, ``test_roots_from_a0_miss_paper_parity``,
       ``test_generator_roots``, ``test_single_error_every_position``,
       ``test_failed_device`` and ``test_stored_tag_returned_on_mismatch``
       (model). ``test=sweep``, ``test=device``, and the check of the
       testbench's own code against the published parity at the start of
       every run.
   * - DR-3
     - High
     - A failed device with beats back to back. A four-entry syndrome FIFO
       fills at cycle 14 and ready falls at 15, but two lines already accepted
       reach the full FIFO at cycles 16 and 18 and are dropped. Their slots
       leak and their reads are never answered.
     - Eight entries, and ``rdata_ready`` counts the FIFO, the lines accepted
       but not yet tested and one cycle of ready latency.
     - ``test=device``, 20 reads a device with a failed device at each of
       the ten devices, beats back to back and every response checked. The
       assertion ``queue_overflow`` in ``kes``.
   * - DR-4
     - High
     - With every slice port registered, ``memN_wdata_ready`` reaches the
       output register a cycle late. When the memory side drops ready, beat 0
       is lost or sent twice, and the only safe rule halves the rate to
       16 GB/s. The command channel and the drain have the same fault.
     - A transfer is valid and ready high at the port, judged alike at both
       ends, and an incoming ready drives its output register's load enable
       directly.
     - ``test=random``, with random ready and valid on every host and memory
       channel, each write beat checked against the encoder and each response
       against the model. The saturation figure ``slice_gbps`` of
       ``test=workload``.
   * - DR-5
     - High
     - All flops reset synchronously and isolate gated the slice clock. At
       power-up, slice reset was released with no clock edge, isolate was
       cleared, and the free lists, never reset, raised ``rsp_valid`` and
       ``cmd_valid``. A four-state simulation showed X on ``host_rsp``.
     - The slice clock runs while slice reset is held, ``rst_core_n`` forces
       it on, and slice reset is held for at least 16 cycles. There is no
       separate clock-enable bit.
     - ``test=power``, no top output unknown while the slices are isolated,
       and the power-up sequence. The RTL run keeps the slices' state through
       the rail drop, so a slice that starts unknown is covered only by the
       four-state isolation simulation of the final netlist.
   * - DR-6
     - High
     - (a) A write completed to the host but not yet pulled is lost when
       isolate is set and the rail drops, and the memory side's pull later
       takes garbage. (b) ``rst_core_n`` alone with a read outstanding at the
       memory side. Its stale beats land in a reused slot and return wrong
       data with no error.
     - The quiesce bit, an idle condition that includes nothing owed to the
       memory side, the rail dropped only when every slice is idle, and the
       memory side reset with ``rst_core_n``.
     - ``test=power``, a power-down in mid-traffic through quiesce and idle,
       every completed write found in memory at idle and read back after
       power-up. ``test=resets``, ``rst_core_n`` alone in mid-traffic and
       host requests offered in the first cycle after it.
   * - DR-7
     - Medium
     - "Positions 16 to 79 are data bytes" read as byte k at position 16 + k
       puts position 20 (beat 1) at byte 4 (half 0). A single error at
       position 20 then flips byte 4, leaves two bytes wrong and reports
       CORRECTED.
     - One mapping: position 8d + 4b + q holds data byte 32b + 4(d - 2) + q.
     - ``test_position_mapping_formula``,
       ``test_error_at_position_20_flips_one_byte`` and ``test_beat_layout``
       (model). ``test=sweep``, a single error at each stored position with
       a random value and with a single bit.
   * - DR-8
     - Medium
     - A 64x256 blocks M1 to M4. Over a 33.25 um SRAM column, M5 has 692
       tracks, 519 after the routing adjustment, for the write channel's 568
       pins.
     - Both SRAM columns start about 12 um below the north edge, with the
       boundary flops in that strip and the write pins over the west half.
     - The run record of the slice's first placement (global-route
       overflow). The closure record: with M5 straps every 2.7 um the slice
       routes with 96 tracks of global-route overflow and no router violation
       (runs slice-7, slice-8 and slice-9, the layouts of releases 1.0 to
       1.2).
   * - DR-9
     - Medium
     - M7 runs north to south, so the top has no east-west layer over the
       slices. A cut through bank 1 carries about 1,157 nets, and M4 and M6
       in a 64 um band give 1,018 tracks after the adjustment.
     - The north band's height comes from the track count at its worst cut,
       the buses run on M2, M4 and M6, and the bank placement is chosen by
       that count.
     - The run record of the top's bank floorplan, with a north band of
       82.35 um from the count of 1,164 nets and the global-route overflow
       down from 3,390 tracks to 126. The closure record: every stack of the
       power grid puts a pad on the band's M6, which limits the grid; the
       routed top has 1,508 tracks of global-route overflow and no router
       violation (runs top-26, top-41 and top-44, the layouts of releases
       1.0 to 1.2). The band straps that release 1.1 adds on M8 and M9 have
       no stack. The stacks of the 64x28 straps of release 1.2 stand over
       the four 64x28s only, and the 2,591 nets that cross them are routed
       again in the ECO stage with no router violation.
   * - DR-10
     - Medium
     - At 29,000 cells and 48% utilisation, about 5,000 scan flops and the XOR
       matrices already take 88% of the cell area. Splitting the syndrome
       tree over two cycles would add 1,239 flops.
     - The matrix is done in one cycle (about 9 XOR2 levels, about 400 ps at
       SS), and the first synthesis sets the outline.
     - The run record of the slice's first synthesis (cell count and area by
       unit). The run record of the slice's first placement (placed slack of
       the syndrome stage).
   * - DR-11
     - High
     - A register-port reset alone wipes the running slices and loses
       completed writes. The slice reset bit used to reset to 1, and the slice
       clock runs while it is held. ``rst_csr_n`` alone therefore cleared the
       write queues, read context and free lists, while the memory side and
       ``response_merge`` kept their state.
     - ``CTRL.SLICE_RESET`` resets to 0. A cold start resets the slices
       through ``rst_core_n``, and software sets ``CTRL.SLICE_RESET`` only
       when the rail has been off.
     - ``test=resets``, ``rst_csr_n`` alone in mid-traffic, CTRL back at its
       reset value, no transfer until the block is reopened, then the traffic
       continues with no request lost. The top smoke test's case "register
       reset alone in mid-traffic". The first CTRL read after reset in every
       run.
   * - DR-12
     - High
     - Idle ignores requests held in ``request_dist``, so power-down can lose
       a completed write. A write accepted at the host port just before
       quiesce takes effect waits in ``request_dist`` while its slice is
       empty. The slice reports idle, the slice then takes the write and its
       completion goes to the host, and the rail drop loses it.
     - IDLE is reported only when quiesce has taken effect in ``clk_core``
       and ``request_dist`` holds no accepted request for that slice, in
       addition to the slice's own conditions. Nothing new can then reach the
       slice, so a late read of IDLE stays true.
     - ``test=power``, quiesce set in mid-traffic, and every write completed
       by the time IDLE reads 1111 found in memory. ``test=csr``, IDLE while
       isolated, quiesced and open. The top smoke test's case "idle rule",
       which holds a read for an isolated slice in ``request_dist`` with
       quiesce set, checks that IDLE reads 1011 while the read waits (0 for
       that slice, although its clamp gives idle) and waits for 1111 once
       isolate is cleared and the read has reached the slice. A monitor in
       the same test fails any cycle in which a slice that is not isolated
       is reported idle in ``clk_core`` while it holds a request.

   * - DR-13
     - High
     - The common-path credit covers only paths between two registers of the
       top. A host input is timed from the mean clock arrival with none:
       ``host_wr_data[51]`` has its reference at 344.4 ps (early) and its
       capture at 387.4 ps (late) at FF in release 1.2, so it needs about 0.1
       L + 8 ps plus the register's hold, with L the top registers' latency at
       FF, and its 35 ps path keeps buffers unless L is about 210 ps or less.
       Across the slice boundary only the trunk above the split between the
       slice's branch and the top's is shared, so the spread is at least 0.1
       (S + I), with I the slice's own insertion delay (172.6 ps at FF). These
       classes held 5,849 hold buffers.
     - The top's clock is a trunk from the port to the slices' clock gates and
       to one band tap and one south tap a slice column, and the delay that
       balances the band against the slices stands at the head of the band's
       branch, shared by every band register. The slice's tree was made
       shallower and stronger: I is 132.8 ps at FF. L stays at about 300 ps at
       FF (DR-15), so the 210 ps aim is not met.
     - Flow run slice-12 (I). Flow runs top-47 and top-48: groups within 10 ps
       of each other at 301 to 311 ps at FF on the global routes, 5,417 hold
       buffers in the top against 12,303 (register data of ``request_dist``
       436, of ``response_merge`` 1,810). The release 1.3 sign-off's hold
       slack at FF. The pending rows ``hold_buffers_top`` and
       ``clock_latency_top``.
   * - DR-14
     - High
     - The tree builder ignores latencies set on pins, does not balance trees
       built per net against each other, and prices every clock wire on one
       layer. A tap whose arrival is fixed before its leaves exist comes out
       early or late: the south band's 48 clamp copies arrived about 60 ps
       early in release 1.0 (port skew 50.8 ps).
     - The leaves are built first, below taps placed at the centres of their
       sinks. Each tap's latency is then measured at FF and SS on the built
       leaves, and delay buffers at the tap or at a branch head balance the
       groups, at the tree stage and again on the global routes ahead of hold
       repair. The port-register balance runs after it.
     - Flow run top-48: on the placement's estimates the south taps read 65 to
       100 ps later than on the global routes, where they got 3 to 6 more
       steps and stood within 10 ps of the band at FF. The release 1.3
       sign-off's port-register skew.
   * - DR-15
     - High
     - The target of about 210 ps at FF cannot be reached by the top's trunk.
       The top's registers must meet the slices', so L is at least the latest
       slice clock pin's arrival plus I. The far slice pins lie about 250 um of
       trunk from the port (about 155 to 170 ps at FF), and I is 132.8 ps, so L
       is about 290 ps or more; the band's registers alone, with I taken as 0,
       come to about 245 ps through the band branch and a tap's leaf tree.
     - The clocking section derives the floor and keeps the target; the
       figure stands in the pending list with its best value and attempts.
     - Flow runs top-48 to top-53: balanced groups at 266 to 314 ps at FF on
       the global routes. The pending row ``clock_latency_top``.
   * - DR-16
     - High
     - The balance only adds delay buffers. The tree stage balances on the
       placement's estimates, which read the slices 25 to 45 ps and the south
       taps 65 to 100 ps late at FF against the global routes (top-48), so the
       band branch carries 4 steps that the global-route balance can't take
       back, and the slices are then brought up to the band.
     - Tried: the global-route balance first takes out the tree stage's delay
       buffers and balances afresh. The groups come 15 ps lower, but the hold
       repair added up to 70% more buffers, so the add-only balance stays.
     - Flow runs top-49, top-50, top-52 and top-53 against top-48 (run record
       "Top clock trunk"). Open.
   * - DR-17
     - Medium
     - The trunk's layers are not set. The tree stage prices clock wires on M5,
       while the trunk runs on M6 and M7, and the router may move any trunk
       wire to another layer.
     - No layer is forced. The balance on the global routes times the trunk on
       the layers that the router gives it, and the ECO stage times it on the
       extracted wires.
     - Flow run top-48 (route and ECO stage logs). The release 1.3 sign-off's
       clock checks. Open as to the layers themselves.
   * - DR-18
     - Medium
     - The groups are balanced at FF only. The trunk's wire and the leaf trees
       scale differently between corners, so groups level at FF can stand
       apart at SS, where the port-register skew is judged.
     - The balance prints every group's latency at SS beside FF, and the
       sign-off judges the port-register skew at SS.
     - Flow run top-48: at SS the balanced groups lie at 430.5 to 463.1 ps
       (33 ps apart) on the global routes. The release 1.3 sign-off's
       port-register skew at SS.
   * - DR-19
     - Medium
     - Scan chains are stitched by location before the tree, so a chain can
       hop between registers of different taps, whose clocks differ by the
       groups' spread at FF, and shift-mode hold then needs buffers.
     - Shift paths are timed and repaired with the rest (the flow times scan
       paths at every stage). Ordering the chains after the tree was not done.
     - Flow run top-48: 248 hold buffers end at scan inputs and 52 at a scan
       input and logic. Open as to the chain order.
   * - DR-20
     - Medium
     - A slice's latency is taken from the timing model's latest register
       (``max_clock_tree_path``), while a tap's is the mean of its sinks, so a
       balance of the two sets the slices' mean register ahead of the band's
       by the slice's own spread.
     - Kept as it is. The hold of the slice-to-band paths is repaired, and
       flow runs top-52 and top-53 tried a deliberate lead of the band over
       the slices instead (12 and 24 ps).
     - Flow runs top-48, top-52 and top-53 (run record "Top clock trunk").
       Open.
   * - DR-21
     - Low
     - A host input's need of data delay was given as 0.1 L + 8 ps plus the
       register's hold. The capturing register's own distance from the mean
       arrival comes on top, and at the derived L the need stays above the
       35 ps of the shortest host input paths. The section also stated that
       the same holds for a host output with the sign reversed, which no case
       showed.
     - The clocking section counts the capturing register's distance from the
       mean into the input's need and no longer states the output case.
     - Flow run top-48: 436 hold buffers end at ``request_dist`` registers.
   * - DR-22
     - Low
     - The SRAMs' early clock (one buffer above the nearest register leaf) is
       set by the tree stage's own script, not by the trunk, and the SRAM
       power and drop figures are estimates.
     - Kept: the SRAMs hang on the leaf trees below the taps, one buffer above
       the leaf, as before.
     - Flow run top-48: 1,457 hold buffers end at SRAM inputs.
   * - DR-23
     - Medium
     - CORRECTED_0 reads 500. ``rst_core_n`` falls, the counters clear and
       captures stop, while the holding registers keep 500. A clear of slice 0
       written and acknowledged during the reset leaves every read of 0x10
       at 500 until the reset ends. Without a reset, a clear written on the
       same ``clk_csr`` edge as a copy, crossing on a synchroniser of its own,
       lets the core capture the old count one cycle before it clears, and
       the first copy after the clear still carries it.
     - The clear rides the refresh handshake: its mask is held while the
       request is outstanding and applied at the capture that answers it.
       Pending masks make the slice's counters read 0 until a copy of a
       capture after the clear has landed, also during a core reset, and the
       copy registers are never written by the clear. A copy that a core
       reset acknowledged without a capture is told apart by the answered
       request held beside the counts. The core-reset row of the interface
       specification is amended.
     - Bench run ``clear`` of the ECO's testbench: clear during a core reset,
       clear swept over the phase of the copy, read in the first cycle after
       the acknowledge.
   * - DR-24
     - Medium
     - A new ``clk_core`` flop placed beside the ``clk_csr`` copy registers
       and stitched into the nearest chain mixes clocks in one chain, and a
       synchroniser's first stage at a chain's end fails the crossings check.
     - Each new flop joins the nearest register of its own clock, in its
       chain, and never follows a synchroniser's first stage. The chain list
       is written again with the new lengths.
     - The scan shift simulation of the ECO's netlist through every chain;
       the crossings check of the ECO's sign-off configuration.
   * - DR-25
     - Medium
     - The register block lies under the west end of the clock trunk. The
       incremental router also moves neighbouring wires and trunks, so a
       tap's latency shifts by a few ps and host-input hold, with no
       common-path credit, fails at FF on endpoints the change never touched.
       Routing workarounds that destroy more wires break a bound on rerouted
       nets taken from the patch alone.
     - Only the changed nets are routed, every other net held as special
       wiring in a scratch session and the routes spliced back. The whole
       top is timed in every mode at both corners after routing and repaired
       with new cells only. The bound on rerouted nets counts the repair and
       any workaround.
     - The ``[frozen]`` clock-tree and rerouted-net figures and the
       sign-off of the ECO's configuration at SS and FF in every mode; port
       skew beside release 1.3's 40.8 ps.
   * - DR-26
     - High
     - The memory side holds ``mem2_cmd_ready`` low while slice 2 offers a
       read command, and software sets ISOLATE bit 2 (or pulses ``rst_csr_n``
       alone). Three ``clk_core`` edges after the acknowledge the clamps take
       ``mem2_cmd_valid`` and its payload to 0 and the slice clock stops, so
       the offer is withdrawn before its transfer and offered again after
       isolate is cleared. The same holds for a write beat.
     - The command and write data channels close at their transfer: open
       flops in ``iso_clamps`` keep the channel's clamps, its ready into the
       slice and the slice clock open while its valid waits for its ready,
       and read no slice output once closed. The event outputs pass while the
       clock runs.
     - Bench run ``isolate_hold`` and the bench's valid/ready check on every
       ``memN_cmd`` and ``memN_wdata`` channel in every run; the isolation
       four-state simulation of the final netlist.
   * - DR-27
     - High
     - ``rst_csr_n`` pulsed while the slices' rail is off returns SLICE_RESET
       to 0000, so the slice clocks stop with ``rst_n`` released. The rail
       then comes up with no slice reset, and each slice runs from its
       power-up state once isolate is cleared.
     - The power-up sequence sets ISOLATE and SLICE_RESET itself before the
       rail comes up.
     - Specification only (interface specification, section Power-down and
       power-up). No bench run switches the rail.

Smaller points were fixed in the plan as well. Only the ``clk_core`` copies of
isolate drive the clamps, gates and handshakes. The status is 4 bits at both
levels. The throughput window of the workload run is defined. A tag mismatch on
top of a failed device is stated to be uncorrectable.
