// Memory side of one subchannel

`timescale 1ns/1ps

module memory_side (
  input  logic         clk,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [29:0]  cmd_addr,
  input  logic [5:0]   cmd_slot,

  output logic         wpull_valid,
  input  logic         wpull_ready,
  output logic [5:0]   wpull_slot,

  input  logic         wdata_valid,
  output logic         wdata_ready,
  input  logic [319:0] wdata_data,
  input  logic         wdata_last,

  output logic         rdata_valid,
  input  logic         rdata_ready,
  output logic [319:0] rdata_data,
  output logic [5:0]   rdata_slot,
  output logic         rdata_last
);

  // Random known values on every input of the block while noise is set, as from a channel that
  // is not in use. Otherwise commands are served one at a time, in order.
  bit noise = 1'b0;
  int commands = 0;
  int faults = 0;

  logic [319:0] store [logic [30:0]];
  logic [36:0]  queue [$];

  logic         cmd_valid_seen = 1'b0;
  logic         cmd_write_seen;
  logic [29:0]  cmd_addr_seen;
  logic [5:0]   cmd_slot_seen;
  logic         wpull_ready_seen = 1'b0;
  logic         wdata_valid_seen = 1'b0;
  logic [319:0] wdata_data_seen;
  logic         wdata_last_seen;
  logic         rdata_ready_seen = 1'b0;

  initial begin
    cmd_ready = 1'b0;
    wpull_valid = 1'b0;
    wpull_slot = '0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata_data = '0;
    rdata_slot = '0;
    rdata_last = 1'b0;
  end

  function automatic logic [319:0] random_beat();
    logic [319:0] beat;
    for (int word = 0; word < 10; word++) begin
      beat[32 * word +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Serve the commands. Each step runs just after a rising edge: a transfer happened at that edge
  // when valid and ready were both high in the cycle before it.
  initial begin
    logic        write;
    logic [29:0] address;
    logic [5:0]  slot;
    int          beat;

    forever begin
      @(posedge clk);
      #0.2;

      // Take the commands that the edge transferred
      if (cmd_valid_seen && cmd_ready && !noise) begin
        queue.push_back({cmd_write_seen, cmd_addr_seen, cmd_slot_seen});
        commands++;
      end

      if (noise) begin
        cmd_ready = $urandom_range(1);
        wpull_valid = $urandom_range(1);
        wpull_slot = $urandom;
        wdata_ready = $urandom_range(1);
        rdata_valid = $urandom_range(1);
        rdata_data = random_beat();
        rdata_slot = $urandom;
        rdata_last = $urandom_range(1);
      end else begin
        cmd_ready = $urandom_range(3) != 0;
        if (wpull_valid && wpull_ready_seen) begin
          wpull_valid = 1'b0;
          wdata_ready = 1'b1;
          beat = 0;
        end else if (wdata_ready && wdata_valid_seen) begin
          if (wdata_last_seen !== beat[0]) begin
            $display("isolation: subchannel beat %0d of a write came with last %b", beat, wdata_last_seen);
            faults++;
          end
          store[{address, beat[0]}] = wdata_data_seen;
          if (beat == 1) begin
            wdata_ready = 1'b0;
            void'(queue.pop_front());
          end
          beat++;
        end else if (rdata_valid && rdata_ready_seen) begin
          if (rdata_last) begin
            rdata_valid = 1'b0;
            void'(queue.pop_front());
          end else begin
            rdata_last = 1'b1;
            rdata_data = store.exists({address, 1'b1}) ? store[{address, 1'b1}] : '0;
          end
        end else if (!wpull_valid && !wdata_ready && !rdata_valid && queue.size() != 0) begin
          {write, address, slot} = queue[0];
          if (write) begin
            wpull_valid = 1'b1;
            wpull_slot = slot;
          end else begin
            rdata_valid = 1'b1;
            rdata_slot = slot;
            rdata_last = 1'b0;
            rdata_data = store.exists({address, 1'b0}) ? store[{address, 1'b0}] : '0;
          end
        end
      end

      // Sample the block's side for the next edge
      cmd_valid_seen = cmd_valid;
      cmd_write_seen = cmd_write;
      cmd_addr_seen = cmd_addr;
      cmd_slot_seen = cmd_slot;
      wpull_ready_seen = wpull_ready;
      wdata_valid_seen = wdata_valid;
      wdata_data_seen = wdata_data;
      wdata_last_seen = wdata_last;
      rdata_ready_seen = rdata_ready;
    end
  end

endmodule
