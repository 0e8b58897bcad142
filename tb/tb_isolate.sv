// Isolation with memory-side offers held

module tb_isolate;

  import tb_code_pkg::*;
  import tb_sb_pkg::*;

  localparam logic [31:0] CTRL_RUN = 32'h0000_0002;
  localparam logic [31:0] CTRL_QUIESCE = 32'h0000_0003;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_00F3;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0FF3;
  localparam int OFFER_LIMIT = 100;
  localparam int HOLD_CYCLES = 24;
  localparam int TAKE_LIMIT = 8;
  localparam int CLOSED_CYCLES = 60;

  // Count transfers by subchannel, and watch the channels that must offer nothing while their
  // slice is isolated. A closing channel closes at its next transfer.
  int commands [4] = '{default: 0};
  int beats [4] = '{default: 0};
  logic [36:0] command_taken [4];
  logic [320:0] beat_taken [4];
  bit command_closing [4] = '{default: 1'b0};
  bit beat_closing [4] = '{default: 1'b0};
  bit command_closed [4] = '{default: 1'b0};
  bit beat_closed [4] = '{default: 1'b0};
  bit isolated [4] = '{default: 1'b0};

  always @(posedge tb.clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (isolated[k] && (tb.mem_wpull_ready[k] !== 1'b0 || tb.mem_rdata_ready[k] !== 1'b0)) begin
        fail($sformatf("mem%0d_wpull_ready %b and mem%0d_rdata_ready %b while slice %0d is isolated",
                       k, tb.mem_wpull_ready[k], k, tb.mem_rdata_ready[k], k));
        isolated[k] = 1'b0;
      end
      if (command_closed[k] && tb.mem_cmd_valid[k] !== 1'b0)
        fail($sformatf("mem%0d_cmd_valid %b while slice %0d is isolated and owes no held command: write %b addr %08h slot %0d",
                       k, tb.mem_cmd_valid[k], k, tb.mem_cmd_write[k], tb.mem_cmd_addr[k], tb.mem_cmd_slot[k]));
      if (beat_closed[k] && tb.mem_wdata_valid[k] !== 1'b0)
        fail($sformatf("mem%0d_wdata_valid %b while slice %0d is isolated and owes no held beat: last %b data %h...",
                       k, tb.mem_wdata_valid[k], k, tb.mem_wdata_last[k], tb.mem_wdata_data[k][319:256]));
      if (tb.mem_cmd_valid[k] && tb.mem_cmd_ready[k]) begin
        commands[k]++;
        command_taken[k] = command_payload(k);
        if (command_closing[k]) begin
          command_closing[k] = 1'b0;
          command_closed[k] = 1'b1;
        end
      end
      if (tb.mem_wdata_valid[k] && tb.mem_wdata_ready[k]) begin
        beats[k]++;
        beat_taken[k] = beat_payload(k);
        if (beat_closing[k]) begin
          beat_closing[k] = 1'b0;
          beat_closed[k] = 1'b1;
        end
      end
    end
  end

  function automatic logic [36:0] command_payload(int slice);
    return {tb.mem_cmd_write[slice], tb.mem_cmd_addr[slice], tb.mem_cmd_slot[slice]};
  endfunction

  function automatic logic [320:0] beat_payload(int slice);
    return {tb.mem_wdata_last[slice], tb.mem_wdata_data[slice]};
  endfunction

  function automatic string command_text(logic [36:0] payload);
    string kind;
    kind = payload[36] ? "write" : "read";
    return $sformatf("%s addr %08h slot %0d", kind, payload[35:6], payload[5:0]);
  endfunction

  function automatic string beat_text(logic [320:0] payload);
    return $sformatf("beat %0d data %h...", payload[320], payload[319:256]);
  endfunction

  // Step on the falling edge, clear of the block's flops and the memory model
  task automatic cycles(int count);
    repeat (count) @(negedge tb.clk_core);
  endtask

  // Wait for an offer on a subchannel
  task automatic wait_command(int slice, output logic [36:0] payload);
    cycles(1);
    for (int i = 0; i < OFFER_LIMIT && tb.mem_cmd_valid[slice] !== 1'b1; i++) cycles(1);
    if (tb.mem_cmd_valid[slice] !== 1'b1) fail($sformatf("no command offered on mem%0d in %0d cycles", slice, OFFER_LIMIT));
    payload = command_payload(slice);
  endtask

  task automatic wait_beat(int slice, output logic [320:0] payload);
    cycles(1);
    for (int i = 0; i < OFFER_LIMIT && tb.mem_wdata_valid[slice] !== 1'b1; i++) cycles(1);
    if (tb.mem_wdata_valid[slice] !== 1'b1) fail($sformatf("no write beat offered on mem%0d in %0d cycles", slice, OFFER_LIMIT));
    payload = beat_payload(slice);
  endtask

  // Let the slices take every queued host request
  task automatic wait_host(string what);
    for (int i = 0; i < OFFER_LIMIT && (write_queue.size() != 0 || read_queue.size() != 0 || tb.host_wr_valid || tb.host_rd_valid); i++)
      cycles(1);
    if (write_queue.size() != 0 || read_queue.size() != 0 || tb.host_wr_valid || tb.host_rd_valid)
      fail($sformatf("%s: host requests not taken in %0d cycles", what, OFFER_LIMIT));
    cycles(8);
  endtask

  // Compare the port with a held offer
  task automatic expect_command(int slice, logic [36:0] payload, string what);
    if (tb.mem_cmd_valid[slice] !== 1'b1 || command_payload(slice) !== payload)
      fail($sformatf("%s: mem%0d_cmd_valid %b with %s, held command %s", what, slice, tb.mem_cmd_valid[slice],
                     command_text(command_payload(slice)), command_text(payload)));
  endtask

  task automatic expect_beat(int slice, logic [320:0] payload, string what);
    if (tb.mem_wdata_valid[slice] !== 1'b1 || beat_payload(slice) !== payload)
      fail($sformatf("%s: mem%0d_wdata_valid %b with %s, held %s", what, slice, tb.mem_wdata_valid[slice],
                     beat_text(beat_payload(slice)), beat_text(payload)));
  endtask

  // Raise the memory side's ready and wait for the held offer's transfer
  task automatic take_command(int slice, logic [36:0] payload, string what);
    int count_before;
    int waited;
    count_before = commands[slice];
    command_closing[slice] = 1'b1;
    mem_cmd_hold[slice] = 1'b0;
    waited = 0;
    while (commands[slice] == count_before && waited < TAKE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (commands[slice] == count_before)
      fail($sformatf("%s: held command on mem%0d not taken %0d cycles after cmd_ready was released", what, slice, TAKE_LIMIT));
    else if (command_taken[slice] !== payload)
      fail($sformatf("%s: mem%0d took %s, held %s", what, slice, command_text(command_taken[slice]), command_text(payload)));
    else
      $display("[tb] %s: held %s taken on mem%0d at cycle %0d", what, command_text(payload), slice, cycle);
  endtask

  task automatic take_beat(int slice, logic [320:0] payload, string what);
    int count_before;
    int waited;
    count_before = beats[slice];
    beat_closing[slice] = 1'b1;
    mem_wdata_hold[slice] = 1'b0;
    waited = 0;
    while (beats[slice] == count_before && waited < TAKE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (beats[slice] == count_before)
      fail($sformatf("%s: held write beat on mem%0d not taken %0d cycles after wdata_ready was released", what, slice, TAKE_LIMIT));
    else if (beat_taken[slice] !== payload)
      fail($sformatf("%s: mem%0d took %s, held %s", what, slice, beat_text(beat_taken[slice]), beat_text(payload)));
    else
      $display("[tb] %s: held write %s taken on mem%0d at cycle %0d", what, beat_text(payload), slice, cycle);
  endtask

  // Close the channels of isolated slices that hold no offer, once isolation has acted
  function automatic void close(logic [3:0] slices, logic [3:0] held_commands, logic [3:0] held_beats);
    for (int k = 0; k < 4; k++) begin
      if (slices[k]) isolated[k] = 1'b1;
      if (slices[k] && !held_commands[k]) command_closed[k] = 1'b1;
      if (slices[k] && !held_beats[k]) beat_closed[k] = 1'b1;
    end
  endfunction

  task automatic isolate(logic [3:0] slices, logic [3:0] held_commands, logic [3:0] held_beats, string what);
    tb.write_ctrl(CTRL_RUN | {24'h0, slices, 4'h0});
    $display("[tb] %s: ISOLATE %b acknowledged by cycle %0d", what, slices, cycle);
    cycles(4);
    close(slices, held_commands, held_beats);
  endtask

  // Write CTRL, and stop the checks of closed channels as the write is acknowledged. The
  // cleared bits act some cycles later, so nothing that they let through is missed.
  task automatic reopen(logic [31:0] value, string what);
    fork
      tb.write_ctrl(value);
      begin
        @(posedge tb.csr_ack);
        for (int k = 0; k < 4; k++) begin
          command_closing[k] = 1'b0;
          beat_closing[k] = 1'b0;
          command_closed[k] = 1'b0;
          beat_closed[k] = 1'b0;
          isolated[k] = 1'b0;
        end
      end
    join
    $display("[tb] %s: CTRL %08h written at cycle %0d", what, value, cycle);
  endtask

  // Check a step's transfers against what its requests need, each exactly once
  task automatic expect_transfers(int slice, int commands_before, int beats_before, int command_count, int beat_count,
                                  string what);
    if (commands[slice] - commands_before != command_count || beats[slice] - beats_before != beat_count)
      fail($sformatf("%s: mem%0d moved %0d commands and %0d write beats, want %0d and %0d", what, slice,
                     commands[slice] - commands_before, beats[slice] - beats_before, command_count, beat_count));
    else
      $display("[tb] %s: mem%0d moved %0d commands and %0d write beats, each once", what, slice, command_count, beat_count);
  endtask

  // Hold a command by cmd_ready low while ISOLATE is written, with a read and a write queued behind it
  task automatic command_held(int slice);
    string what;
    logic [36:0] offered;
    int commands_before;
    int beats_before;
    what = $sformatf("command held, slice %0d", slice);
    commands_before = commands[slice];
    beats_before = beats[slice];
    mem_cmd_hold[slice] = 1'b1;
    stimulus::push_random_write(pool[slice][0]);
    stimulus::push_read(pool[slice][0], 16'h0000, '0);
    stimulus::push_random_write(pool[slice][1]);
    wait_command(slice, offered);
    wait_host(what);
    $display("[tb] %s: %s offered at cycle %0d", what, command_text(offered), cycle);

    isolate(4'(1 << slice), 4'(1 << slice), 4'b0000, what);
    cycles(HOLD_CYCLES);
    expect_command(slice, offered, {what, ", isolated"});
    take_command(slice, offered, what);
    cycles(CLOSED_CYCLES);
    if (commands[slice] - commands_before != 1)
      fail($sformatf("%s: %0d commands taken on mem%0d while isolated, want 1", what, commands[slice] - commands_before, slice));

    reopen(CTRL_RUN, what);
    tb.drain(what);
    expect_transfers(slice, commands_before, beats_before, 3, 4, what);
  endtask

  // Hold a write beat by wdata_ready low while ISOLATE is written, with beat 1 and a second line behind it
  task automatic beat_held(int slice);
    string what;
    logic [320:0] offered;
    int commands_before;
    int beats_before;
    what = $sformatf("write beat held, slice %0d", slice);
    commands_before = commands[slice];
    beats_before = beats[slice];
    mem_wdata_hold[slice] = 1'b1;
    stimulus::push_random_write(pool[slice][2]);
    stimulus::push_random_write(pool[slice][3]);
    wait_beat(slice, offered);
    wait_host(what);
    if (commands[slice] - commands_before != 2) fail($sformatf("%s: write commands not taken before isolation", what));
    $display("[tb] %s: write %s offered at cycle %0d", what, beat_text(offered), cycle);

    isolate(4'(1 << slice), 4'b0000, 4'(1 << slice), what);
    cycles(HOLD_CYCLES);
    expect_beat(slice, offered, {what, ", isolated"});
    take_beat(slice, offered, what);
    cycles(CLOSED_CYCLES);
    if (beats[slice] - beats_before != 1)
      fail($sformatf("%s: %0d write beats taken on mem%0d while isolated, want 1", what, beats[slice] - beats_before, slice));

    reopen(CTRL_RUN, what);
    tb.drain(what);
    expect_transfers(slice, commands_before, beats_before, 2, 4, what);
  endtask

  // Hold both channels of one slice at once. The command is taken first, and the slice clock must
  // keep running for the write beat that still waits.
  task automatic both_held(int slice);
    string what;
    logic [36:0] command;
    logic [320:0] beat;
    int commands_before;
    int beats_before;
    what = $sformatf("command and write beat held, slice %0d", slice);
    commands_before = commands[slice];
    beats_before = beats[slice];
    mem_wdata_hold[slice] = 1'b1;
    stimulus::push_random_write(pool[slice][4]);
    wait_beat(slice, beat);
    mem_cmd_hold[slice] = 1'b1;
    stimulus::push_read(pool[slice][4], 16'h0000, '0);
    stimulus::push_random_write(pool[slice][5]);
    wait_command(slice, command);
    wait_host(what);
    $display("[tb] %s: %s and write %s offered at cycle %0d", what, command_text(command), beat_text(beat), cycle);

    isolate(4'(1 << slice), 4'(1 << slice), 4'(1 << slice), what);
    cycles(HOLD_CYCLES);
    expect_command(slice, command, {what, ", isolated"});
    expect_beat(slice, beat, {what, ", isolated"});
    take_command(slice, command, what);
    cycles(HOLD_CYCLES);
    expect_beat(slice, beat, {what, ", after the command"});
    take_beat(slice, beat, what);
    cycles(CLOSED_CYCLES);
    if (commands[slice] - commands_before != 2 || beats[slice] - beats_before != 1)
      fail($sformatf("%s: %0d commands and %0d write beats taken on mem%0d, want 2 and 1", what,
                     commands[slice] - commands_before, beats[slice] - beats_before, slice));

    reopen(CTRL_RUN, what);
    tb.drain(what);
    expect_transfers(slice, commands_before, beats_before, 3, 4, what);
  endtask

  // Pulse rst_csr_n alone, with a read command held on one subchannel and a write beat on another.
  // ISOLATE returns to 1111 and QUIESCE to 1, and the core keeps its state.
  task automatic register_reset_held(int command_slice, int beat_slice);
    string what;
    logic [36:0] command;
    logic [320:0] beat;
    int commands_before [4];
    int beats_before [4];
    what = $sformatf("register reset, command held on slice %0d, write beat on slice %0d", command_slice, beat_slice);
    commands_before = commands;
    beats_before = beats;
    mem_cmd_hold[command_slice] = 1'b1;
    mem_wdata_hold[beat_slice] = 1'b1;
    stimulus::push_read(pool[command_slice][0], 16'h0000, '0);
    stimulus::push_read(pool[command_slice][1], 16'h0000, '0);
    stimulus::push_random_write(pool[beat_slice][6]);
    stimulus::push_random_write(pool[beat_slice][7]);
    wait_command(command_slice, command);
    wait_beat(beat_slice, beat);
    wait_host(what);
    $display("[tb] %s: %s and write %s offered at cycle %0d", what, command_text(command), beat_text(beat), cycle);

    // pulse rst_csr_n alone, out of phase with both clocks
    #(0.53);
    tb.rst_csr_n = 1'b0;
    $display("[tb] %s: rst_csr_n low at cycle %0d", what, cycle);
    repeat (4) @(posedge tb.clk_csr);
    cycles(4);
    close(4'b1111, 4'(1 << command_slice), 4'(1 << beat_slice));
    repeat (16) @(posedge tb.clk_csr);
    #(1.1);
    tb.rst_csr_n = 1'b1;
    $display("[tb] %s: rst_csr_n high at cycle %0d", what, cycle);
    tb.expect_register(8'h00, CTRL_MASK, CTRL_DEFAULT, {what, ": CTRL in the first access"});
    cycles(1);
    expect_command(command_slice, command, {what, ", isolated"});
    expect_beat(beat_slice, beat, {what, ", isolated"});
    take_command(command_slice, command, what);
    take_beat(beat_slice, beat, what);
    cycles(CLOSED_CYCLES);
    if (commands[command_slice] - commands_before[command_slice] != 1)
      fail($sformatf("%s: %0d commands taken on mem%0d while isolated, want 1", what,
                     commands[command_slice] - commands_before[command_slice], command_slice));
    if (beats[beat_slice] - beats_before[beat_slice] != 1)
      fail($sformatf("%s: %0d write beats taken on mem%0d while isolated, want 1", what,
                     beats[beat_slice] - beats_before[beat_slice], beat_slice));

    // clear ISOLATE, then QUIESCE
    reopen(CTRL_QUIESCE, what);
    tb.write_ctrl(CTRL_RUN);
    tb.drain(what);
    expect_transfers(command_slice, commands_before[command_slice], beats_before[command_slice], 2, 0, what);
    expect_transfers(beat_slice, commands_before[beat_slice], beats_before[beat_slice], 2, 4, what);
  endtask

  // Read back every line written in the run, and find each in memory
  task automatic read_back();
    logic [29:0] line;
    int lines;
    lines = 0;
    foreach (write_version[addr]) begin
      line = addr[31:2];
      if (scoreboard::read_memory(addr[1:0], line).version != write_version[addr])
        fail($sformatf("write to %08h: version %0d in memory, want %0d", addr,
                       scoreboard::read_memory(addr[1:0], line).version, write_version[addr]));
      stimulus::push_read(addr, 16'h0000, '0);
      lines++;
    end
    tb.drain("read back");
    $display("[tb] read back: %0d lines", lines);
  endtask

  task automatic run();
    stimulus::make_pool(8);
    stimulus::knobs_ideal();
    tb.preload(1);
    command_held(1);
    beat_held(2);
    both_held(1);
    register_reset_held(0, 3);
    read_back();
  endtask

endmodule
