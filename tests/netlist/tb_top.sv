// Four-state checks of the top netlist: isolation and reset

`timescale 1ns/1ps

`define SUBCHANNEL_PORTS(n) \
    .mem``n``_cmd_valid(mem_cmd_valid[n]), .mem``n``_cmd_ready(mem_cmd_ready[n]), \
    .mem``n``_cmd_write(mem_cmd_write[n]), .mem``n``_cmd_addr(mem_cmd_addr[n]), \
    .mem``n``_cmd_slot(mem_cmd_slot[n]), \
    .mem``n``_wpull_valid(mem_wpull_valid[n]), .mem``n``_wpull_ready(mem_wpull_ready[n]), \
    .mem``n``_wpull_slot(mem_wpull_slot[n]), \
    .mem``n``_wdata_valid(mem_wdata_valid[n]), .mem``n``_wdata_ready(mem_wdata_ready[n]), \
    .mem``n``_wdata_data(mem_wdata_data[n]), .mem``n``_wdata_last(mem_wdata_last[n]), \
    .mem``n``_rdata_valid(mem_rdata_valid[n]), .mem``n``_rdata_ready(mem_rdata_ready[n]), \
    .mem``n``_rdata_data(mem_rdata_data[n]), .mem``n``_rdata_slot(mem_rdata_slot[n]), \
    .mem``n``_rdata_last(mem_rdata_last[n])

module tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CSR_PERIOD = 8.0;
  localparam int RESET_CYCLES = 16;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam int CSR_TIMEOUT = 16;

  // Clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #(CSR_PERIOD / 2) clk_csr = ~clk_csr;
  end

  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [40:0] scan_in = '0;
  wire  [40:0] scan_out;

  logic         host_wr_valid = 1'b0;
  wire          host_wr_ready;
  logic [7:0]   host_wr_id = '0;
  logic [31:0]  host_wr_addr = '0;
  logic [15:0]  host_wr_tag = '0;
  logic [511:0] host_wr_data = '0;
  logic         host_rd_valid = 1'b0;
  wire          host_rd_ready;
  logic [7:0]   host_rd_id = '0;
  logic [31:0]  host_rd_addr = '0;
  logic [15:0]  host_rd_tag = '0;
  wire          host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  wire  [7:0]   host_rsp_id;
  wire  [511:0] host_rsp_data;
  wire  [15:0]  host_rsp_tag;
  wire  [3:0]   host_rsp_status;
  wire          host_cpl_valid;
  logic         host_cpl_ready = 1'b0;
  wire  [7:0]   host_cpl_id;

  wire  [3:0]   mem_cmd_valid;
  logic [3:0]   mem_cmd_ready;
  wire  [3:0]   mem_cmd_write;
  wire  [29:0]  mem_cmd_addr [4];
  wire  [5:0]   mem_cmd_slot [4];
  logic [3:0]   mem_wpull_valid;
  wire  [3:0]   mem_wpull_ready;
  logic [5:0]   mem_wpull_slot [4];
  wire  [3:0]   mem_wdata_valid;
  logic [3:0]   mem_wdata_ready;
  wire  [319:0] mem_wdata_data [4];
  wire  [3:0]   mem_wdata_last;
  logic [3:0]   mem_rdata_valid;
  wire  [3:0]   mem_rdata_ready;
  logic [319:0] mem_rdata_data [4];
  logic [5:0]   mem_rdata_slot [4];
  logic [3:0]   mem_rdata_last;

  logic         csr_req = 1'b0;
  wire          csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire  [31:0]  csr_rdata;

  mds_top dut (
    .clk_core, .clk_csr, .rst_core_n, .rst_csr_n, .scan_en, .test_mode, .scan_in, .scan_out,
    .host_wr_valid, .host_wr_ready, .host_wr_id, .host_wr_addr, .host_wr_tag, .host_wr_data,
    .host_rd_valid, .host_rd_ready, .host_rd_id, .host_rd_addr, .host_rd_tag,
    .host_rsp_valid, .host_rsp_ready, .host_rsp_id, .host_rsp_data, .host_rsp_tag, .host_rsp_status,
    .host_cpl_valid, .host_cpl_ready, .host_cpl_id,
    `SUBCHANNEL_PORTS(0),
    `SUBCHANNEL_PORTS(1),
    `SUBCHANNEL_PORTS(2),
    `SUBCHANNEL_PORTS(3),
    .csr_req, .csr_ack, .csr_write, .csr_addr, .csr_wdata, .csr_rdata
  );

  for (genvar index = 0; index < 4; index++) begin : subchannel
    memory_side memory (
      .clk(clk_core),
      .cmd_valid(mem_cmd_valid[index]), .cmd_ready(mem_cmd_ready[index]), .cmd_write(mem_cmd_write[index]),
      .cmd_addr(mem_cmd_addr[index]), .cmd_slot(mem_cmd_slot[index]),
      .wpull_valid(mem_wpull_valid[index]), .wpull_ready(mem_wpull_ready[index]),
      .wpull_slot(mem_wpull_slot[index]),
      .wdata_valid(mem_wdata_valid[index]), .wdata_ready(mem_wdata_ready[index]),
      .wdata_data(mem_wdata_data[index]), .wdata_last(mem_wdata_last[index]),
      .rdata_valid(mem_rdata_valid[index]), .rdata_ready(mem_rdata_ready[index]),
      .rdata_data(mem_rdata_data[index]), .rdata_slot(mem_rdata_slot[index]), .rdata_last(mem_rdata_last[index])
    );
  end

  state_view view ();

  int faults = 0;
  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  // Four-state noise: 0 every bit X, 1 random 0 and 1, 2 random 0, 1, X and Z, 3 all 0, 4 all 1
  function automatic logic [1023:0] four_state_noise(int width, int level);
    logic [1023:0] value;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      case (level)
        0: value[bit_index] = 1'bx;
        1: value[bit_index] = $urandom_range(1);
        2: case ($urandom_range(3))
             0: value[bit_index] = 1'b0;
             1: value[bit_index] = 1'b1;
             2: value[bit_index] = 1'bx;
             default: value[bit_index] = 1'bz;
           endcase
        3: value[bit_index] = 1'b0;
        default: value[bit_index] = 1'b1;
      endcase
    end
    return value;
  endfunction

  // Register port
  logic [31:0] control = 32'h0000_00f3;

  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_csr);
    #1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    do begin
      @(posedge clk_csr);
      #1;
      waited++;
    end while (csr_ack !== 1'b1 && waited <= CSR_TIMEOUT);
    if (csr_ack !== 1'b1) begin
      $display("%s: no csr_ack within %0d cycles of clk_csr (address %h)", `CHECK_NAME, CSR_TIMEOUT, address);
      faults++;
    end
    read_data = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_csr);
      #1;
      waited++;
    end while (csr_ack !== 1'b0 && waited <= CSR_TIMEOUT);
  endtask

  task automatic write_control(input logic [31:0] value);
    logic [31:0] unused;
    control = value;
    csr_access(1'b1, CTRL, value, unused);
    repeat (12) @(posedge clk_core);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    csr_access(1'b0, address, 32'd0, value);
  endtask

  // Host side: requests wait in queues, one line a cycle at most each way
  typedef struct {
    logic [7:0]   id;
    logic [31:0]  addr;
    logic [15:0]  tag;
    logic [511:0] data;
  } request_t;

  request_t write_queue [$];
  request_t read_queue [$];
  logic [511:0] written_data [logic [31:0]];
  logic [15:0]  written_tag [logic [31:0]];
  logic [31:0]  read_address [logic [7:0]];
  int writes_sent = 0;
  int reads_sent = 0;
  int completions = 0;
  int responses = 0;
  int next_id = 0;

  logic         wr_ready_seen = 1'b0;
  logic         rd_ready_seen = 1'b0;
  logic         rsp_valid_seen = 1'b0;
  logic [7:0]   rsp_id_seen;
  logic [511:0] rsp_data_seen;
  logic [15:0]  rsp_tag_seen;
  logic [3:0]   rsp_status_seen;
  logic         cpl_valid_seen = 1'b0;

  initial begin
    forever begin
      request_t request;
      @(posedge clk_core);
      #0.2;

      // Transfers of the edge just passed
      if (host_wr_valid && wr_ready_seen) begin
        host_wr_valid = 1'b0;
        writes_sent++;
      end
      if (host_rd_valid && rd_ready_seen) begin
        host_rd_valid = 1'b0;
        reads_sent++;
      end
      if (rsp_valid_seen && host_rsp_ready) begin
        responses++;
        if (!read_address.exists(rsp_id_seen)) begin
          $display("%s: response with unknown id %h", `CHECK_NAME, rsp_id_seen);
          faults++;
        end else if (rsp_data_seen !== written_data[read_address[rsp_id_seen]]
                     || rsp_tag_seen !== written_tag[read_address[rsp_id_seen]] || rsp_status_seen !== 4'd0) begin
          $display("%s: response %h for address %h wrong, status %b", `CHECK_NAME, rsp_id_seen,
                   read_address[rsp_id_seen], rsp_status_seen);
          faults++;
        end
      end
      if (cpl_valid_seen && host_cpl_ready) begin
        completions++;
      end

      // Next requests, and readies that drop now and then
      if (!host_wr_valid && write_queue.size() != 0 && $urandom_range(3) != 0) begin
        request = write_queue.pop_front();
        {host_wr_id, host_wr_addr, host_wr_tag, host_wr_data} = {request.id, request.addr, request.tag, request.data};
        host_wr_valid = 1'b1;
      end
      if (!host_rd_valid && read_queue.size() != 0 && $urandom_range(3) != 0) begin
        request = read_queue.pop_front();
        {host_rd_id, host_rd_addr, host_rd_tag} = {request.id, request.addr, request.tag};
        host_rd_valid = 1'b1;
      end
      host_rsp_ready = $urandom_range(3) != 0;
      host_cpl_ready = $urandom_range(3) != 0;

      wr_ready_seen = host_wr_ready;
      rd_ready_seen = host_rd_ready;
      rsp_valid_seen = host_rsp_valid;
      rsp_id_seen = host_rsp_id;
      rsp_data_seen = host_rsp_data;
      rsp_tag_seen = host_rsp_tag;
      rsp_status_seen = host_rsp_status;
      cpl_valid_seen = host_cpl_valid;
    end
  end

  function automatic request_t new_request(input logic [3:0] slices, input int turn = -1);
    request_t request;
    int slice;
    if (turn >= 0) begin
      slice = 3;
      for (int step = 0; step <= turn % $countones(slices); step++) begin
        do slice = (slice + 1) % 4; while (!slices[slice]);
      end
    end else begin
      do slice = $urandom_range(3); while (!slices[slice]);
    end
    request.id = 8'(next_id++);
    request.addr = {30'($urandom), 2'(slice)};
    request.tag = $urandom;
    for (int word = 0; word < 16; word++) begin
      request.data[32 * word +: 32] = $urandom;
    end
    return request;
  endfunction

  // Write lines to the given slices, read them back and wait for every answer
  task automatic traffic(input logic [3:0] slices, input int lines);
    request_t request;
    int expected_completions = completions + lines;
    int expected_responses = responses + lines;
    int waited = 0;
    request_t sent [$];

    for (int line = 0; line < lines; line++) begin
      request = new_request(slices, line);
      while (written_data.exists(request.addr)) request = new_request(slices, line);
      written_data[request.addr] = request.data;
      written_tag[request.addr] = request.tag;
      write_queue.push_back(request);
      sent.push_back(request);
    end
    while (completions < expected_completions && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    foreach (sent[line]) begin
      request = sent[line];
      request.id = 8'(next_id++);
      read_address[request.id] = request.addr;
      read_queue.push_back(request);
    end
    while (responses < expected_responses && waited < 8000) begin
      @(posedge clk_core);
      waited++;
    end
    if (completions < expected_completions || responses < expected_responses) begin
      $display("%s: traffic stalled with %0d of %0d completions and %0d of %0d responses", `CHECK_NAME,
               completions, expected_completions, responses, expected_responses);
      faults++;
    end
  endtask

  // Reset and bring-up
  task automatic reset_block();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_csr);
        #1;
        rst_csr_n = 1'b1;
      end
    join
  endtask

  task automatic open_slices();
    write_control(32'h0000_0003);
    write_control(32'h0000_0002);
  endtask

`ifdef CHECK_ISOLATION
  // Every top flop, clock gate output, SRAM pin and output port is watched from the isolation on
  bit checking = 1'b0;
  logic [`FLOP_BITS-1:0] flop_baseline;
  logic [`OUTPUT_BITS-1:0] output_baseline;
  logic [`GATE_BITS-1:0] gate_baseline;
  int new_unknown = 0;
  int checked_cycles = 0;
  int seen_forced [4] = '{0, 0, 0, 0};

  // Each value is reported once, at the first cycle in which it is unknown
  bit reported [string];

  task automatic report_unknown(string kind, string name);
    if (!reported.exists({kind, " ", name})) begin
      reported[{kind, " ", name}] = 1'b1;
      if (new_unknown < 20) begin
        $display("isolation: core cycle %0d: %s %s is unknown", core_cycle, kind, name);
      end
      new_unknown++;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      #0.45;
      if (checking) begin
        checked_cycles++;
        if ($isunknown(view.flop_q)) begin
          foreach (flop_baseline[index]) begin
            if ($isunknown(view.flop_q[index]) && !$isunknown(flop_baseline[index])) begin
              report_unknown("flop", view.flop_name[index]);
            end
          end
        end
        if ($isunknown(view.output_q)) begin
          foreach (output_baseline[index]) begin
            if ($isunknown(view.output_q[index]) && !$isunknown(output_baseline[index])) begin
              report_unknown("output", view.output_name[index]);
            end
          end
        end
        if ($isunknown(view.gate_q)) begin
          foreach (gate_baseline[index]) begin
            if ($isunknown(view.gate_q[index]) && !$isunknown(gate_baseline[index])) begin
              report_unknown("clock gate", view.gate_name[index]);
            end
          end
        end
        if (view.macro_faults() != 0) begin
          report_unknown("SRAM", "enable, address or write data");
        end
      end
    end
  end

  // Slice outputs: all X for 64 cycles, then a level drawn every 16 cycles, new values every cycle
  bit forcing = 1'b0;
  initial begin
    automatic int level = 0;
    automatic int cycles = 0;
    wait (forcing);
    for (int index = 0; index < 4; index++) begin
      if (`ISOLATED_SLICES >> index & 1) begin
        view.stir_slice(index, 0);
        view.force_slice(index);
      end
    end
    forever begin
      @(posedge clk_core);
      #0.2;
      cycles++;
      if (cycles >= 64 && cycles % 16 == 0) begin
        level = $urandom_range(4);
      end
      for (int index = 0; index < 4; index++) begin
        if (`ISOLATED_SLICES >> index & 1) begin
          view.stir_slice(index, level);
        end
      end
      #0.1;
      for (int index = 0; index < 4; index++) begin
        if (level == 0 && (`ISOLATED_SLICES >> index & 1)) begin
          seen_forced[index] = view.seen_unknown(index);
        end
      end
    end
  end

  initial begin
    logic [31:0] value;
    automatic logic [3:0] isolated = `ISOLATED_SLICES;
    automatic logic [3:0] running = ~isolated;
    automatic int flop_unknown = 0;
    automatic int output_unknown = 0;
    automatic int forced_bits = 0;
    automatic int shown = 0;

    $display("isolation: %0d top flops, %0d clock gates, %0d output bits watched; slices isolated %b",
             $bits(view.flop_q), $bits(view.gate_q), $bits(view.output_q), isolated);

    // Reset, open every slice and run traffic through all four
    reset_block();
    open_slices();
    $display("isolation: out of reset at core cycle %0d", core_cycle);
    traffic(4'b1111, 48);
    $display("isolation: %0d writes and %0d reads answered before the power-down", completions, responses);

    // Power-down: quiesce, wait for idle, isolate and hold the slices in reset
    write_control(control | 32'h1);
    for (int poll = 0; poll < 64; poll++) begin
      read_register(STATUS, value);
      if (value[3:0] === 4'b1111) break;
    end
    if (value[3:0] !== 4'b1111) begin
      $display("isolation: STATUS.IDLE reads %b after the quiesce", value[3:0]);
      faults++;
    end
    write_control(control | {20'd0, isolated, isolated, 4'd0});
    $display("isolation: slices %b isolated and held in reset at core cycle %0d", isolated, core_cycle);

    // Rail down: the slice outputs go unknown and keep changing from here on
    flop_baseline = view.flop_q;
    output_baseline = view.output_q;
    gate_baseline = view.gate_q;
    if ($bits(flop_baseline) != $bits(view.flop_q) || $bits(output_baseline) != $bits(view.output_q)
        || $bits(gate_baseline) != $bits(view.gate_q)) begin
      $display("isolation: the record of the state before the rail drops has the wrong size");
      faults++;
    end
    foreach (flop_baseline[index]) flop_unknown += $isunknown(flop_baseline[index]);
    foreach (output_baseline[index]) output_unknown += $isunknown(output_baseline[index]);
    $display("isolation: unknown before the rail drops: %0d flops, %0d output bits", flop_unknown, output_unknown);
    foreach (flop_baseline[index]) begin
      if ($isunknown(flop_baseline[index]) && shown++ < 20) begin
        $display("isolation:   flop %s", view.flop_name[index]);
      end
    end
    foreach (output_baseline[index]) begin
      if ($isunknown(output_baseline[index]) && shown++ < 40) begin
        $display("isolation:   output %s", view.output_name[index]);
      end
    end
    subchannel[0].memory.noise = isolated[0];
    subchannel[1].memory.noise = isolated[1];
    subchannel[2].memory.noise = isolated[2];
    subchannel[3].memory.noise = isolated[3];
    forcing = 1'b1;
    checking = 1'b1;

    if (running != 0) begin
      // The other slices carry on: lift the quiesce and run traffic to them
      write_control(control & ~32'h1);
      traffic(running, 64);
      $display("isolation: %0d writes and %0d reads answered in all", completions, responses);
    end else begin
      // Requests wait at the host port, first under quiesce, then in the request registers
      write_queue.push_back(new_request(4'b0001));
      read_queue.push_back(new_request(4'b0100));
      repeat (400) @(posedge clk_core);
      write_control(control & ~32'h1);
      write_queue.push_back(new_request(4'b0010));
      read_queue.push_back(new_request(4'b1000));
      repeat (400) @(posedge clk_core);
    end

    // Register traffic: ECC enable toggled, status and counters read
    for (int round = 0; round < 8; round++) begin
      write_control(control ^ 32'h2);
      read_register(STATUS, value);
      for (int slice = 0; slice < 4; slice++) begin
        read_register(8'h10 + 8'(4 * slice) + 8'(round % 3), value);
      end
    end
    repeat (200) @(posedge clk_core);
    checking = 1'b0;

    // The forced values must have reached the top's side of every slice port
    for (int index = 0; index < 4; index++) begin
      if (isolated[index]) begin
        forced_bits += seen_forced[index];
        if (seen_forced[index] != view.seen_width(index)) begin
          $display("isolation: only %0d of %0d port bits of slice %0d were unknown on the top's side",
                   seen_forced[index], view.seen_width(index), index);
          faults++;
        end
      end
    end
    faults += subchannel[0].memory.faults + subchannel[1].memory.faults
              + subchannel[2].memory.faults + subchannel[3].memory.faults;

    $display("isolation: %0d core cycles checked, %0d forced port bits seen unknown at the slice boundary",
             checked_cycles, forced_bits);
    $display("isolation: the host port took %0d writes and %0d reads, %0d completions and %0d responses returned",
             writes_sent, reads_sent, completions, responses);
    $display("isolation: %0d top flops, %0d clock gates, %0d SRAM macros and %0d output bits checked, %0d went unknown",
             $bits(view.flop_q), $bits(view.gate_q), view.MACROS, $bits(view.output_q), new_unknown);
    if (new_unknown == 0 && faults == 0 && checked_cycles > 0) begin
      $display("PASS isolation: slices %b isolated, nothing unknown in %0d cycles", isolated, checked_cycles);
    end else begin
      $display("FAIL isolation: %0d values went unknown, %0d other faults", new_unknown, faults);
      $error("isolation failed");
    end
    $finish;
  end
`endif

`ifdef CHECK_RESET
  // Control outputs: csr_ack on the register clock, the others on the core clock
  bit core_checking = 1'b0;
  bit csr_checking = 1'b0;
  int unknown_samples = 0;
  int checked_cycles = 0;
  bit reported [string];

  initial begin
    forever begin
      @(posedge clk_core);
      #0.45;
      if (core_checking) begin
        checked_cycles++;
        for (int index = 0; index < $bits(view.control_q); index++) begin
          if ($isunknown(view.control_q[index]) && (csr_checking || view.control_name[index] != "csr_ack")) begin
            if (!reported.exists(view.control_name[index])) begin
              $display("reset: core cycle %0d: %s is unknown", core_cycle, view.control_name[index]);
              reported[view.control_name[index]] = 1'b1;
            end
            unknown_samples++;
          end
        end
      end
    end
  end

  initial begin
    logic [31:0] value;
    automatic int payload_unknown = 0;
    int unknown_bits [string];
    string port;

    $display("reset: %0d control outputs checked:", $bits(view.control_q));
    for (int index = 0; index < $bits(view.control_q); index++) begin
      $display("reset:   %s", view.control_name[index]);
    end

    // Both resets held for the specification's 16 cycles of their own clock from an unknown start
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
        @(posedge clk_core);
        core_checking = 1'b1;
        $display("reset: rst_core_n released at core cycle %0d, core outputs checked from the next edge", core_cycle);
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_csr);
        #1;
        rst_csr_n = 1'b1;
        @(posedge clk_csr);
        csr_checking = 1'b1;
        $display("reset: rst_csr_n released at core cycle %0d, csr_ack checked from the next edge", core_cycle);
      end
    join

    // Idle, then a register read, the bring-up and a line through each slice
    repeat (300) @(posedge clk_core);
    read_register(STATUS, value);
    $display("reset: STATUS reads %h", value);
    open_slices();
    traffic(4'b1111, 8);
    $display("reset: %0d writes and %0d reads answered", completions, responses);
    repeat (50) @(posedge clk_core);

    // Name the outputs left unknown, which carry no valid data
    for (int index = 0; index < $bits(view.output_q); index++) begin
      if ($isunknown(view.output_q[index])) begin
        port = view.output_name[index];
        for (int character = 0; character < port.len(); character++) begin
          if (port[character] == "[") begin
            port = port.substr(0, character - 1);
            break;
          end
        end
        unknown_bits[port]++;
        payload_unknown++;
      end
    end
    foreach (unknown_bits[name]) begin
      $display("reset:   %s: %0d bits unknown", name, unknown_bits[name]);
    end
    $display("reset: %0d core cycles checked, %0d control outputs unknown in %0d samples, %0d output bits unknown at the end",
             checked_cycles, reported.num(), unknown_samples, payload_unknown);
    if (unknown_samples == 0 && faults == 0 && checked_cycles > 0) begin
      $display("PASS reset: %0d control outputs known from the first cycle after reset", $bits(view.control_q));
    end else begin
      $display("FAIL reset: %0d control outputs unknown after reset, %0d other faults", reported.num(), faults);
      $error("reset check failed");
    end
    $finish;
  end
`endif

endmodule
