// Counter clear tests

module tb_clear;

  import tb_code_pkg::*;
  import tb_sb_pkg::*;

  localparam logic [7:0] ADDR_CLEAR = 8'h02;
  localparam logic [31:0] CTRL_RUN = 32'h0000_0002;
  localparam logic [31:0] CTRL_QUIESCE = 32'h0000_0003;
  localparam real CSR_NS = 8.0;
  localparam int ACK_LIMIT = 8;
  localparam int APPLY_LIMIT = 8;
  localparam int LAND_LIMIT = 16;
  localparam int REFRESH_LIMIT = 40;
  localparam int QUIET_STEPS = 8;
  localparam int QUIET_PERIOD = 17;
  localparam int QUIET_READS = 12;
  localparam int SWEEP_STEPS = 4;
  localparam int SWEEP_PERIOD = 29;
  localparam int STREAM_BACKLOG = 12;
  localparam int SATURATION_LINES = 65540;

  typedef struct {
    realtime returned;
    realtime answered;
    logic [3:0] status;
  } line_event_t;

  typedef struct {
    int slice;
    int kind;
    logic [31:0] value;
    realtime sampled;
    realtime clear_from;
  } counter_read_t;

  // Lines of each slice as seen at the ports, and the window of each slice's last clear: the clear
  // acts after clear_from and no later than clear_until
  line_event_t events [4][$];
  realtime clear_from [4] = '{default: 0.0};
  realtime clear_until [4] = '{default: 0.0};
  realtime core_reset_at = 0.0;
  counter_read_t reads [$];

  realtime raised_at;
  realtime acked_at;
  bit stream_on = 1'b0;
  int stream_weight [4] = '{default: 0};
  realtime lift_worst = 0.0;
  realtime drained_at = 0.0;

  function automatic string counter_name(int slice, int kind);
    string names [3] = '{"CORRECTED", "UNCORRECTABLE", "TAG_MISMATCH"};
    return $sformatf("%s_%0d", names[kind], slice);
  endfunction

  function automatic real csr_cycles(realtime span);
    return span / CSR_NS;
  endfunction

  // Follow each read from the host port through the memory side to its response
  logic [1:0] id_slice [256];
  realtime id_returned [256];
  logic [7:0] slot_id [4][64];
  logic [7:0] waiting [4][$];

  always @(posedge tb.clk_core) begin
    if (!tb.rst_core_n) begin
      for (int k = 0; k < 4; k++) waiting[k].delete();
    end else begin
      if (tb.host_rd_valid && tb.host_rd_ready) begin
        id_slice[tb.host_rd_id] = tb.host_rd_addr[1:0];
        waiting[tb.host_rd_addr[1:0]].push_back(tb.host_rd_id);
      end
      for (int k = 0; k < 4; k++) begin
        if (tb.mem_cmd_valid[k] && tb.mem_cmd_ready[k] && !tb.mem_cmd_write[k] && waiting[k].size() != 0)
          slot_id[k][tb.mem_cmd_slot[k]] = waiting[k].pop_front();
        if (tb.mem_rdata_valid[k] && tb.mem_rdata_ready[k] && tb.mem_rdata_last[k])
          id_returned[slot_id[k][tb.mem_rdata_slot[k]]] = $realtime;
      end
      if (tb.host_rsp_valid && tb.host_rsp_ready)
        events[id_slice[tb.host_rsp_id]].push_back('{id_returned[tb.host_rsp_id], $realtime, tb.host_rsp_status});
    end
  end

  always @(negedge tb.rst_core_n) core_reset_at = $realtime;

  int csr_edges = 0;
  always @(posedge tb.clk_csr) csr_edges++;

  // Counter bounds. A line counts once its last beat has arrived and before its response leaves,
  // so its count falls between the two times.
  function automatic int saturated(int count);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  function automatic int lines_after(int slice, int kind, realtime returned_after, realtime answered_after,
                                     realtime returned_before);
    int count = 0;
    foreach (events[slice][i])
      if (events[slice][i].status[kind] && events[slice][i].returned > returned_after
          && events[slice][i].answered > answered_after && events[slice][i].returned < returned_before)
        count++;
    return count;
  endfunction

  function automatic int settled_low(int slice, int kind);
    realtime after = clear_until[slice] > core_reset_at ? clear_until[slice] : core_reset_at;
    return saturated(lines_after(slice, kind, after, 0.0, $realtime));
  endfunction

  function automatic int settled_high(int slice, int kind);
    realtime after = clear_from[slice] > core_reset_at ? clear_from[slice] : core_reset_at;
    return saturated(lines_after(slice, kind, 0.0, after, $realtime));
  endfunction

  // Register port, driven and sampled on the falling edge like the port driver. With now set, the
  // request rises at once, which right after an access is the first cycle in which the port is
  // free. A register reset ends the access without an acknowledge.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit now = 1'b0);
    int waited;
    if (!now) @(negedge tb.clk_csr);
    tb.u_csr.csr_req = 1'b1;
    tb.u_csr.csr_write = write;
    tb.u_csr.csr_addr = addr;
    tb.u_csr.csr_wdata = wdata;
    raised_at = $realtime;
    acked_at = 0.0;
    rdata = 32'hx;
    waited = 0;
    do begin
      @(negedge tb.clk_csr);
      waited++;
    end while (tb.csr_ack !== 1'b1 && tb.rst_csr_n && waited <= ACK_LIMIT);
    if (tb.rst_csr_n) begin
      if (tb.csr_ack !== 1'b1)
        fail($sformatf("csr %s of %02h: no acknowledge in %0d cycles", write ? "write" : "read", addr, ACK_LIMIT));
      acked_at = $realtime - CSR_NS / 2.0;
      rdata = tb.csr_rdata;
    end
    tb.u_csr.csr_req = 1'b0;
    waited = 0;
    while (tb.csr_ack !== 1'b0 && tb.rst_csr_n && waited <= ACK_LIMIT) begin
      @(negedge tb.clk_csr);
      waited++;
    end
    if (tb.csr_ack !== 1'b0 && tb.rst_csr_n) fail($sformatf("csr access of %02h: acknowledge stays high", addr));
    tb.u_csr.csr_write = 1'b0;
    tb.u_csr.csr_addr = 8'(random32());
    tb.u_csr.csr_wdata = random32();
  endtask

  // Write a clear and note its window. A clear written during a core reset acts before the
  // first line after the reset.
  task automatic clear(input logic [3:0] slices, input bit now = 1'b0, input logic [27:0] upper = '0);
    logic [31:0] unused;
    bit core_reset;
    core_reset = !tb.rst_core_n;
    access(1'b1, ADDR_CLEAR, {upper, slices}, unused, now);
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        clear_from[k] = raised_at;
        clear_until[k] = core_reset ? raised_at : acked_at + APPLY_LIMIT * CSR_NS;
      end
  endtask

  task automatic read_counter(input int slice, input int kind, output logic [31:0] value, input bit now = 1'b0);
    access(1'b0, 8'(8'h10 + 4 * slice + kind), 32'h0, value, now);
    reads.push_back('{slice, kind, value, acked_at, clear_from[slice]});
  endtask

  // Every read since the last check against the lines counted after the slice's last clear. A
  // count from before the clear shows as more lines than arrived since.
  function automatic void check_reads(string what);
    int most;
    int checked = 0;
    foreach (reads[i]) begin
      most = saturated(lines_after(reads[i].slice, reads[i].kind, 0.0, reads[i].clear_from, reads[i].sampled));
      if (reads[i].value[31:16] !== '0 || reads[i].value[15:0] > most)
        fail($sformatf("%s: %s read %08h at %0t, %0.1f register cycles after its clear was raised; at most %0d lines since",
                       what, counter_name(reads[i].slice, reads[i].kind), reads[i].value, reads[i].sampled,
                       csr_cycles(reads[i].sampled - reads[i].clear_from), most));
      checked++;
    end
    reads.delete();
    $display("[tb] %s: %0d counter reads within the lines counted since their clear", what, checked);
  endfunction

  // Read the counters of the named slices until each shows its settled count
  task automatic expect_settled(string what, input logic [3:0] slices = 4'b1111, input logic [2:0] kinds = 3'b111);
    logic [31:0] value;
    int low;
    int high;
    int polls;
    for (int k = 0; k < 4; k++)
      for (int kind = 0; kind < 3; kind++) begin
        if (!slices[k] || !kinds[kind]) continue;
        low = settled_low(k, kind);
        high = settled_high(k, kind);
        polls = 0;
        do begin
          read_counter(k, kind, value);
          polls++;
        end while (!(value[31:16] === '0 && value[15:0] >= low && value[15:0] <= high) && polls < REFRESH_LIMIT / 4);
        if (!(value[31:16] === '0 && value[15:0] >= low && value[15:0] <= high)) begin
          if (low == high) fail($sformatf("%s: %s reads %0d, want %0d", what, counter_name(k, kind), value, low));
          else fail($sformatf("%s: %s reads %0d, want %0d to %0d", what, counter_name(k, kind), value, low, high));
        end
      end
    $display("[tb] %s: counters settled (CORRECTED %0d %0d %0d %0d, UNCORRECTABLE %0d %0d %0d %0d, TAG_MISMATCH %0d %0d %0d %0d)",
             what, settled_high(0, 0), settled_high(1, 0), settled_high(2, 0), settled_high(3, 0),
             settled_high(0, 1), settled_high(1, 1), settled_high(2, 1), settled_high(3, 1),
             settled_high(0, 2), settled_high(1, 2), settled_high(2, 2), settled_high(3, 2));
  endtask

  // Bracket the cycle that applied the last clear of a slice from its settled count: the lines
  // it lost arrived before that cycle, and those it kept answered after it
  task automatic bracket_clear(int slice, string what);
    realtime returned [$];
    realtime answered [$];
    int kept;
    int lost;
    logic [31:0] value;
    realtime earliest;
    realtime latest;
    realtime acked;
    acked = clear_until[slice] - APPLY_LIMIT * CSR_NS;
    foreach (events[slice][i])
      if (events[slice][i].status[0] && events[slice][i].answered > clear_from[slice]) begin
        returned.push_back(events[slice][i].returned);
        answered.push_back(events[slice][i].answered);
      end
    returned.sort();
    answered.rsort();
    while ($realtime < drained_at + REFRESH_LIMIT * CSR_NS) @(posedge tb.clk_csr);
    read_counter(slice, 0, value);
    kept = value[15:0];
    lost = returned.size() - kept;
    if (lost < 0 || kept == 0) begin
      fail($sformatf("%s: CORRECTED_%0d reads %0d of %0d lines since the clear", what, slice, kept, returned.size()));
      return;
    end
    earliest = lost > 0 ? returned[lost - 1] : clear_from[slice];
    latest = answered[kept - 1];
    $display("[tb] %s: clear of slice %0d applied %0.1f to %0.1f register cycles after its acknowledge (%0d lines lost, %0d kept)",
             what, slice, csr_cycles(earliest - acked), csr_cycles(latest - acked), lost, kept);
    if (earliest > clear_until[slice])
      fail($sformatf("%s: clear of slice %0d applied at least %0.1f register cycles after its acknowledge, bound %0d",
                     what, slice, csr_cycles(earliest - acked), APPLY_LIMIT));
  endtask

  // Lines of known status
  task automatic push_lines(int slice, int corrected, int uncorrectable, int mismatched);
    logic [31:0] addr;
    for (int i = 0; i < corrected + uncorrectable + mismatched; i++) begin
      addr = written[slice][i % written[slice].size()];
      if (i < corrected) stimulus::push_read(addr, 16'h0000, stimulus::random_errors(random_range(1, 3)));
      else if (i < corrected + uncorrectable) stimulus::push_read(addr, stimulus::both_tag_bytes(), stimulus::device_errors(random_range(0, 9)));
      else stimulus::push_read(addr, stimulus::one_tag_byte(), '0);
    end
  endtask

  // Reads for the slices in proportion to their weight, mostly corrected. The backlog stays short,
  // so that the stream drains quickly.
  task automatic stream();
    int total;
    int pick;
    int step = 0;
    stream_on = 1'b1;
    while (stream_on) begin
      @(posedge tb.clk_core);
      while (read_queue.size() < 2 && scoreboard::outstanding() < STREAM_BACKLOG) begin
        total = stream_weight[0] + stream_weight[1] + stream_weight[2] + stream_weight[3];
        pick = random_range(0, total - 1);
        for (int k = 0; k < 4; k++) begin
          if (pick < stream_weight[k]) begin
            push_lines(k, step % 8 < 6, step % 8 == 6, step % 8 == 7);
            break;
          end
          pick -= stream_weight[k];
        end
        step++;
      end
    end
  endtask

  task automatic drain(string what);
    stream_on = 1'b0;
    tb.drain(what);
    drained_at = $realtime;
  endtask

  task automatic csr_cycles_wait(int count);
    repeat (count) @(posedge tb.clk_csr);
  endtask

  // One write naming slices 0 and 2, after a read of slice 0 and more lines of it
  task automatic one_write();
    logic [31:0] value;
    for (int k = 0; k < 4; k++) push_lines(k, 2 + k, 1 + k % 2, 2);
    drain("lines before the clear");
    read_counter(0, 0, value);
    push_lines(0, 3, 1, 1);
    drain("lines between a read and the clear");

    // unnamed bits of the write are ignored
    clear(4'b0101, 1'b0, 28'hFFF_FFFF);
    read_counter(0, 0, value, 1'b1);
    if (value !== 32'h0) fail($sformatf("CORRECTED_0 reads %08h in the first cycle after its clear", value));
    access(1'b0, ADDR_CLEAR, 32'h0, value);
    if (value !== 32'h0) fail($sformatf("COUNTER_CLEAR reads %08h", value));
    expect_settled("one write naming slices 0 and 2");
    check_reads("one write");
  endtask

  // Clears with no line in flight, each slice in turn, written at every phase of the counter
  // refresh. Every read from the acknowledge on must be 0, including one of a copy captured as the
  // clear was applied.
  task automatic quiet_sweep();
    logic [31:0] value;
    realtime acked;
    int start;
    int slice;
    for (int step = 0; step < QUIET_STEPS; step++) begin
      slice = step % 4;
      if (slice == 0) begin
        for (int k = 0; k < 4; k++) push_lines(k, 3, 1, 1);
        drain("lines before a quiet clear");
        start = csr_edges;
      end
      while (csr_edges < start + QUIET_PERIOD * slice) @(posedge tb.clk_csr);
      clear(4'(1 << slice));
      acked = acked_at;
      do begin
        read_counter(slice, 0, value, 1'b1);
        if (value !== 32'h0)
          fail($sformatf("quiet step %0d: CORRECTED_%0d reads %08h %0.1f register cycles after its clear's acknowledge",
                         step, slice, value, csr_cycles(raised_at - acked)));
      end while (raised_at < acked + QUIET_READS * CSR_NS);
    end
    check_reads("quiet clears");
  endtask

  // Clears of slice 1 in a stream of its lines and some of slice 3, written at every phase of the
  // counter refresh. The writes start a prime number of register cycles apart, so that they step
  // through the refresh period. Every third write is followed at once by another, and the last by
  // one a few cycles later, after the first has been sent.
  task automatic clear_sweep();
    logic [31:0] value;
    realtime acked;
    realtime lifted;
    int start;
    stream_weight = '{0, 6, 0, 1};
    fork
      stream();
    join_none
    csr_cycles_wait(6);
    start = csr_edges;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (csr_edges > start + SWEEP_PERIOD * step) fail($sformatf("sweep step %0d starts late", step));
      while (csr_edges < start + SWEEP_PERIOD * step) @(posedge tb.clk_csr);
      clear(4'b0010);
      if (step % 3 == 2) clear(4'b0010, 1'b1);
      acked = acked_at;
      read_counter(1, step % 3, value, 1'b1);
      if (step == SWEEP_STEPS - 1) begin
        csr_cycles_wait(3);
        clear(4'b0010);
        acked = acked_at;
      end

      // read until the first count after the clear, which must show by the landing bound
      lifted = 0.0;
      do begin
        read_counter(1, 0, value, 1'b1);
        if (value[15:0] != 0) lifted = raised_at;
      end while (lifted == 0.0 && raised_at < acked + LAND_LIMIT * CSR_NS);
      if (lifted == 0.0)
        fail($sformatf("sweep step %0d: CORRECTED_1 reads 0 %0.1f register cycles after the clear's acknowledge, with corrected lines arriving throughout",
                       step, csr_cycles(raised_at - acked)));
      else if (lifted - acked > lift_worst) lift_worst = lifted - acked;
    end
    drain("clear sweep");
    check_reads("clear sweep");
    expect_settled("after the clear sweep", 4'b1011, 3'b001);
    bracket_clear(1, "last clear of the sweep");
    $display("[tb] clear sweep: counts read again at most %0.1f register cycles after an acknowledge", csr_cycles(lift_worst));
  endtask

  // A clear of slice 2 written during a core reset, and one of slice 0 in the first register cycle
  // after the reset, in a stream that starts as the reset ends
  task automatic core_reset_clears();
    logic [31:0] value;
    logic [31:0] copied;
    realtime released;
    read_counter(3, 0, copied);
    @(posedge tb.clk_csr);
    #(0.3);
    tb.rst_core_n = 1'b0;
    $display("[tb] core reset asserted at cycle %0d", cycle);
    csr_cycles_wait(2);

    // counters show their last copy, and 0 once a clear of their slice is acknowledged
    read_counter(3, 0, value);
    if (value !== copied && value !== 32'h0)
      fail($sformatf("CORRECTED_3 reads %08h during a core reset, copied %08h before it", value, copied));
    clear(4'b0100);
    read_counter(2, 0, value, 1'b1);
    if (value !== 32'h0) fail($sformatf("CORRECTED_2 reads %08h after a clear during a core reset", value));
    read_counter(2, 1, value, 1'b1);
    read_counter(2, 2, value, 1'b1);

    stream_weight = '{4, 1, 4, 1};
    @(posedge tb.clk_csr);
    #(0.4);
    tb.rst_core_n = 1'b1;
    released = $realtime;
    $display("[tb] core reset released at cycle %0d", cycle);
    fork
      stream();
    join_none
    clear(4'b0001);
    if (raised_at - released > CSR_NS) fail("clear after the core reset not raised in the first register cycle");
    repeat (3) read_counter(0, 0, value);
    read_counter(2, 0, value);
    csr_cycles_wait(8);
    drain("stream after a core reset");
    check_reads("clears around a core reset");
    expect_settled("after the core reset", 4'b1111, 3'b001);
    expect_settled("after the core reset, slices 0 and 2", 4'b0101, 3'b110);
    bracket_clear(0, "clear in the first register cycle after a core reset");
  endtask

  // A register reset alone, asserted at swept times after a clear's request: the clear is either
  // applied to all three counters of its slice or withdrawn, and no other counter changes. After
  // the first reset, a clear is written in the first register cycle.
  task automatic register_reset_clears();
    int offsets [5] = '{1, 2, 3, 5, 12};
    int slice;
    int probe;
    int first;
    bit applied;
    bit refill;
    realtime saved_from;
    realtime saved_until;
    realtime fell;
    realtime acked;
    logic [31:0] value;
    logic [31:0] kept [3];
    string outcome;
    first = 3;
    for (int step = 0; step < 5; step++) begin
      slice = step % 4;
      refill = 1'b0;
      for (int kind = 0; kind < 3; kind++) if (settled_high(slice, kind) == 0) refill = 1'b1;
      if (refill) begin
        access(1'b1, 8'h00, CTRL_QUIESCE, value);
        access(1'b1, 8'h00, CTRL_RUN, value);
        push_lines(slice, 1, 1, 1);
        drain("lines before a register reset");
      end
      for (int kind = 0; kind < 3; kind++) kept[kind] = settled_high(slice, kind);
      probe = -1;
      for (int k = 0; k < 4; k++) if (k != slice && k != first && settled_high(k, 0) != 0) probe = k;

      saved_from = clear_from[slice];
      saved_until = clear_until[slice];
      fork
        clear(4'(1 << slice));
        begin
          @(negedge tb.clk_csr);
          #(offsets[step] * CSR_NS + 0.3);
          tb.rst_csr_n = 1'b0;
          fell = $realtime;
        end
      join
      acked = acked_at;
      csr_cycles_wait(16);
      #(0.5);
      tb.rst_csr_n = 1'b1;
      if (step == 0) clear(4'(1 << first));

      // wait for the first refresh through a counter that no clear names
      do read_counter(probe, 0, value);
      while (value === 32'h0 && csr_cycles($realtime - fell) < 16 + REFRESH_LIMIT);
      if (value !== settled_high(probe, 0))
        fail($sformatf("register reset: CORRECTED_%0d reads %0d, want %0d", probe, value, settled_high(probe, 0)));
      reads.delete();
      read_counter(slice, 0, value);
      applied = value === 32'h0;
      for (int kind = 0; kind < 3; kind++) begin
        if (kind != 0) read_counter(slice, kind, value);
        if (value !== (applied ? 32'h0 : kept[kind]))
          fail($sformatf("register reset %0d cycles after a clear's request: %s reads %0d, CORRECTED_%0d %0d, before the clear %0d",
                         offsets[step], counter_name(slice, kind), value, slice, applied ? 0 : kept[0], kept[kind]));
      end
      reads.delete();
      if (acked != 0.0 && fell > acked + APPLY_LIMIT * CSR_NS && !applied)
        fail($sformatf("register reset %0.1f cycles after the acknowledge withdrew an applied clear of slice %0d",
                       csr_cycles(fell - acked), slice));
      outcome = applied ? "cleared" : "left as it was";
      if (acked == 0.0) $display("[tb] register reset before the clear's acknowledge: slice %0d %s", slice, outcome);
      else $display("[tb] register reset %0.1f register cycles after the clear's acknowledge: slice %0d %s",
                    csr_cycles(fell - acked), slice, outcome);
      if (applied) begin
        clear_from[slice] = fell;
        clear_until[slice] = fell;
      end else begin
        clear_from[slice] = saved_from;
        clear_until[slice] = saved_until;
      end
    end
    expect_settled("after the register resets");
    check_reads("register resets");
  endtask

  // A counter held at 0xFFFF, cleared in a stream of its lines
  task automatic saturation();
    logic [31:0] value;
    for (int i = 0; i < SATURATION_LINES; i++) begin
      push_lines(0, 1, 0, 0);
      while (read_queue.size() > 8) @(posedge tb.clk_core);
      if (i % 8192 == 0) $display("[tb] saturation: %0d lines queued at cycle %0d", i, cycle);
    end
    drain("saturation");
    expect_settled("CORRECTED_0 saturated", 4'b0001, 3'b001);
    stream_weight = '{1, 0, 0, 0};
    fork
      stream();
    join_none
    csr_cycles_wait(4);
    clear(4'b0001);
    repeat (5) read_counter(0, 0, value, 1'b1);
    csr_cycles_wait(8);
    drain("stream at saturation");
    check_reads("clear at saturation");
    expect_settled("after the clear at saturation", 4'b0001, 3'b001);
    bracket_clear(0, "clear at saturation");
  endtask

  task automatic run();
    stimulus::make_pool(8);
    stimulus::knobs_ideal();
    tb.preload(1);
    if ($test$plusargs("saturate")) begin
      saturation();
      return;
    end
    one_write();
    quiet_sweep();
    clear_sweep();
    core_reset_clears();
    register_reset_clears();
    $display("[tb] counts read again at most %0.1f register cycles after a clear's acknowledge", csr_cycles(lift_worst));
  endtask

endmodule
