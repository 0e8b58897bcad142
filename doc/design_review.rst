Design review
=============

The design plan was reviewed against the requirements before design work
began. Each case was worked through the plan step by step with concrete lines,
cycles, track counts and budgets, and only faults shown by a failing case were
kept. The plan was then fixed, and a second review of the fixed plan found
DR-11 and DR-12. Every fix is part of the Ortolan-MDS design specification and
the interface specification. The model tests are in ``model/tests`` (pytest),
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

Smaller points were fixed in the plan as well. Only the ``clk_core`` copies of
isolate drive the clamps, gates and handshakes. The status is 4 bits at both
levels. The throughput window of the workload run is defined. A tag mismatch on
top of a failed device is stated to be uncorrectable.
