// Slice control

module slice_ctrl (
  input  logic         clk_core,
  input  logic         rst,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [29:0]  wr_addr,
  input  logic [5:0]   write_slot,
  input  logic         write_accept_next,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_id,
  input  logic [29:0]  rd_addr,
  input  logic [15:0]  rd_tag,
  output logic         read_take,
  input  logic [5:0]   read_slot,
  input  logic         read_accept_next,

  output logic         context_write,
  output logic [5:0]   context_slot,
  output logic [15:0]  context_tag,
  output logic [7:0]   context_id,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [29:0]  cmd_addr,
  output logic [5:0]   cmd_slot,

  input  logic         write_empty,
  input  logic         read_empty,
  output logic         idle
);

  localparam int DEPTH = 4;

  // Request registers
  logic         write_take;
  logic         write_new;
  logic [29:0]  write_addr;
  logic         read_new;
  logic [29:0]  read_addr;
  logic [7:0]   read_id;
  logic [15:0]  read_tag;
  logic [5:0]   read_slot_held;

  // Command queue
  logic [36:0]  queue [DEPTH];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   push_count;
  logic [36:0]  write_entry;
  logic [36:0]  read_entry;
  logic         cmd_load;
  logic         pop;
  logic [2:0]   held_after;
  logic [1:0]   take_count;
  logic         room_kept;
  logic         room_popped;
  logic         room_next;

  // Accept requests
  assign write_take = wr_valid && wr_ready;
  assign read_take  = rd_valid && rd_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_new <= 1'b0;
      read_new  <= 1'b0;
    end else begin
      write_new <= write_take;
      read_new  <= read_take;
    end
  end

  // Capture request fields every cycle; each is used only in the cycle after its transfer
  always_ff @(posedge clk_core) begin
    write_addr     <= wr_addr;
    read_addr      <= rd_addr;
    read_id        <= rd_id;
    read_tag       <= rd_tag;
    read_slot_held <= read_slot;
  end

  // Record the read's tag and id under its slot
  assign context_write = read_new;
  assign context_slot  = read_slot_held;
  assign context_tag   = read_tag;
  assign context_id    = read_id;

  // Queue commands in acceptance order, a write ahead of a read taken with it
  assign write_entry = {1'b1, write_addr, write_slot};
  assign read_entry  = {1'b0, read_addr, read_slot_held};
  assign push_count  = {1'b0, write_new} + {1'b0, read_new};
  assign cmd_load    = !cmd_valid || cmd_ready;
  assign pop         = cmd_load && count != 3'd0;

  always_ff @(posedge clk_core) begin
    if (write_new) begin
      queue[tail] <= write_entry;
    end else if (read_new) begin
      queue[tail] <= read_entry;
    end
    if (write_new && read_new) begin
      queue[tail + 2'd1] <= read_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      tail  <= tail + push_count;
      count <= count_next;
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  // Load the command output register
  always_ff @(posedge clk_core) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      cmd_valid <= count != 3'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_load) begin
      {cmd_write, cmd_addr, cmd_slot} <= queue[head];
    end
  end

  // Offer requests only while two more commands would fit after those already taken.
  // Both outcomes of the pop are formed first, so that cmd_ready only selects between them.
  assign held_after  = count + {1'b0, push_count};
  assign count_next  = pop ? held_after - 3'd1 : held_after;
  assign take_count  = {1'b0, write_take} + {1'b0, read_take};
  assign room_kept   = ({1'b0, held_after} + {2'd0, take_count}) <= 4'(DEPTH - 2);
  assign room_popped = ({1'b0, held_after} + {2'd0, take_count}) <= 4'(DEPTH - 1);
  assign room_next   = pop ? room_popped : room_kept;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      wr_ready <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      wr_ready <= write_accept_next && room_next;
      rd_ready <= read_accept_next && room_next;
    end
  end

  // Report the slice empty, counting a request taken in this cycle so that no idle cycle
  // follows its transfer
  always_ff @(posedge clk_core) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= write_empty && read_empty && count == 3'd0 && !cmd_valid && !write_new && !read_new
              && !write_take && !read_take;
    end
  end

`ifndef SYNTHESIS
  // Checks after the first reset of eight cycles or more. The slice's reset comes through flops
  // of the top, so the first cycles after power-up run on arbitrary state.
  int reset_cycles = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst === 1'b1) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
    if (rst === 1'b1 && reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  // Hazard checks
  command_room: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    count + {1'b0, push_count} <= 3'(DEPTH))
    else $error("command queue overflow");
`endif

endmodule
