// Write queue

module wq (
  input  logic         clk_core,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [15:0]  wr_tag,
  input  logic [511:0] wr_data,
  output logic [5:0]   write_slot,
  output logic         accept_next,

  input  logic         wpull_valid,
  output logic         wpull_ready,
  input  logic [5:0]   wpull_slot,

  output logic         wdata_valid,
  input  logic         wdata_ready,
  output logic [319:0] wdata_data,
  output logic         wdata_last,

  output logic         encoder_step,
  output logic         encoder_first,
  output logic [511:0] encoder_data,
  output logic [15:0]  encoder_tag,
  input  logic [127:0] encoder_parity,

  output logic         empty
);

  localparam int PULL_DEPTH = 4;

  // Write input register
  logic         take;
  logic         incoming_valid;
  logic         incoming_valid_next;
  logic [5:0]   incoming_slot;
  logic [511:0] incoming_data;
  logic [15:0]  incoming_tag;

  // Slot map, with the slot reserved for the next write marked busy
  logic [63:0]  slot_busy;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         free_found;
  logic [5:0]   free_found_slot;
  logic [63:0]  free_found_onehot;
  logic         free_valid_next;
  logic         reserve;
  logic         release_line;
  logic [5:0]   release_slot;

  // Pull queue
  logic         pull_take;
  logic         pull_in_valid;
  logic [5:0]   pull_in_slot;
  logic [5:0]   pull_queue [PULL_DEPTH];
  logic [1:0]   pull_head;
  logic [1:0]   pull_tail;
  logic [2:0]   pull_count;
  logic [2:0]   pull_count_next;
  logic [5:0]   pull_head_slot;

  // SRAM access
  logic         read_issue;
  logic         read_issue_next;
  logic         read_pending;
  logic         capture;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] half0_rdata;
  logic [255:0] half1_rdata;
  logic [20:0]  tag_rdata;

  // Encode stage
  logic         encode_valid;
  logic         encode_valid_next;
  logic [1:0]   encode_steps;
  logic         encode_fresh_next;
  logic [511:0] encode_data;
  logic [15:0]  encode_tag;
  logic [5:0]   encode_slot;
  logic         first_pending;
  logic         step_one;
  logic         step_two;
  logic         encode_move;
  logic         parity_held;

  // Send stage
  logic         send_valid;
  logic         send_beat;
  logic [511:0] send_data;
  logic [5:0]   send_slot;
  logic [63:0]  send_parity;
  logic         send_free;
  logic         beat_push;
  logic         first_beat_push;
  logic         last_beat_push;
  logic [319:0] beat_data;

  // Output register and spare beat
  logic         out_load;
  logic [5:0]   wdata_slot;
  logic         spare_valid;
  logic [319:0] spare_data;
  logic         spare_last;
  logic [5:0]   spare_slot;

  // Accept a write
  assign take = wr_valid && wr_ready;

  // Keep a write until the SRAMs are free of a pull read
  assign incoming_valid_next = take || (incoming_valid && read_issue);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= incoming_valid_next;
    end
  end

  // Load the write data whenever the port is ready, because the register is then free
  always_ff @(posedge clk_core) begin
    if (wr_ready) begin
      incoming_data <= wr_data;
      incoming_tag  <= wr_tag;
      incoming_slot <= free_slot;
    end
  end

  assign write_slot = incoming_slot;

  // Reserve a free slot ahead of the write
  slot_pick u_free_pick (
    .candidates (~slot_busy),
    .found      (free_found),
    .slot       (free_found_slot),
    .onehot     (free_found_onehot)
  );

  assign reserve = (!free_valid || take) && free_found;
  assign free_valid_next = (free_valid && !take) || free_found;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!free_valid || take) begin
      free_slot <= free_found_slot;
    end
  end

  // Mark slots reserved and released
  assign release_line = wdata_valid && wdata_ready && wdata_last;
  assign release_slot = wdata_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (reserve && free_found_onehot[i]) begin
          slot_busy[i] <= 1'b1;
        end else if (release_line && release_slot == 6'(i)) begin
          slot_busy[i] <= 1'b0;
        end
      end
    end
  end

  // Offer a write slot when both a slot and the input register are free next cycle
  assign accept_next = free_valid_next && (!incoming_valid_next || !read_issue_next);

  // Capture pulls
  assign pull_take = wpull_valid && wpull_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pull_in_valid <= 1'b0;
    end else begin
      pull_in_valid <= pull_take;
    end
  end

  always_ff @(posedge clk_core) begin
    pull_in_slot <= wpull_slot;
  end

  // Queue pulls in order
  assign pull_count_next = pull_count + {2'd0, pull_in_valid} - {2'd0, capture};
  assign pull_head_slot = pull_queue[pull_head];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pull_head   <= '0;
      pull_tail   <= '0;
      pull_count  <= '0;
      wpull_ready <= 1'b0;
    end else begin
      if (pull_in_valid) begin
        pull_tail <= pull_tail + 2'd1;
      end
      if (capture) begin
        pull_head <= pull_head + 2'd1;
      end
      pull_count  <= pull_count_next;
      wpull_ready <= ({1'b0, pull_count_next} + {3'd0, pull_take}) < 4'(PULL_DEPTH);
    end
  end

  always_ff @(posedge clk_core) begin
    if (pull_in_valid) begin
      pull_queue[pull_tail] <= pull_in_slot;
    end
  end

  // Read the head pull when the encode stage should be free by the capture.
  // The read is repeated when the capture finds the stage still busy.
  assign read_issue_next = !read_issue && pull_count_next != 3'd0 && (!encode_valid_next || encode_fresh_next);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_issue   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_issue   <= read_issue_next;
      read_pending <= read_issue;
    end
  end

  // Share the SRAM port, pull reads first
  assign sram_ce   = read_issue || incoming_valid;
  assign sram_we   = !read_issue;
  assign sram_addr = read_issue ? pull_head_slot : incoming_slot;

  sram_64x256 u_half0 (
    .clk   (clk_core),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (incoming_data[255:0]),
    .rdata (half0_rdata)
  );

  sram_64x256 u_half1 (
    .clk   (clk_core),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (incoming_data[511:256]),
    .rdata (half1_rdata)
  );

  sram_64x21 u_tag (
    .clk   (clk_core),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({5'd0, incoming_tag}),
    .rdata (tag_rdata)
  );

  // Step the encoder
  assign step_one = encode_valid && encode_steps == 2'd0 && (!parity_held || first_beat_push);
  assign step_two = encode_valid && encode_steps == 2'd1;
  assign encode_move = encode_valid && (encode_steps == 2'd2 || step_two) && send_free;
  assign capture = read_pending && (!encode_valid || encode_move);
  assign encode_valid_next = capture || (encode_valid && !encode_move);
  assign encode_fresh_next = capture || step_one || step_two;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      encode_valid <= 1'b0;
      encode_steps <= 2'd0;
      parity_held  <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      encode_valid <= encode_valid_next;
      if (capture) begin
        encode_steps <= 2'd0;
      end else if (step_one) begin
        encode_steps <= 2'd1;
      end else if (step_two) begin
        encode_steps <= 2'd2;
      end
      parity_held <= step_two || (parity_held && !first_beat_push);
      first_pending <= capture || (first_pending && !step_one);
    end
  end

  // Register the SRAM words before the encoder
  always_ff @(posedge clk_core) begin
    if (capture) begin
      encode_data <= {half1_rdata, half0_rdata};
      encode_tag  <= tag_rdata[15:0];
      encode_slot <= pull_head_slot;
    end
  end

  assign encoder_step  = step_one || step_two;
  // Select the first step's positions from a flop, because the select fans out widely
  assign encoder_first = first_pending;
  assign encoder_data  = encode_data;
  assign encoder_tag   = encode_tag;

  // Send beats from the held line
  assign beat_push       = send_valid && !spare_valid;
  assign first_beat_push = beat_push && !send_beat;
  assign last_beat_push  = beat_push && send_beat;
  assign send_free       = !send_valid || last_beat_push;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      send_valid <= 1'b0;
      send_beat  <= 1'b0;
    end else begin
      if (encode_move) begin
        send_valid <= 1'b1;
        send_beat  <= 1'b0;
      end else if (last_beat_push) begin
        send_valid <= 1'b0;
      end else if (first_beat_push) begin
        send_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (encode_move) begin
      send_data <= encode_data;
      send_slot <= encode_slot;
    end
  end

  // Keep the check symbols of beat 1 once beat 0 has left
  always_ff @(posedge clk_core) begin
    if (first_beat_push) begin
      send_parity <= {encoder_parity[127:96], encoder_parity[63:32]};
    end
  end

  // Form a beat: data half, then check symbols 8+4b.. and 4b..
  assign beat_data = send_beat ? {send_data[511:256], send_parity}
                               : {send_data[255:0], encoder_parity[95:64], encoder_parity[31:0]};

  // Drive the output register, with a spare beat so that wdata_ready loads only this register
  assign out_load = !wdata_valid || wdata_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      wdata_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        wdata_valid <= spare_valid || beat_push;
      end
      spare_valid <= !out_load && (spare_valid || beat_push);
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load) begin
      wdata_data <= spare_valid ? spare_data : beat_data;
      wdata_last <= spare_valid ? spare_last : send_beat;
      wdata_slot <= spare_valid ? spare_slot : send_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!spare_valid) begin
      spare_data <= beat_data;
      spare_last <= send_beat;
      spare_slot <= send_slot;
    end
  end

  assign empty = (slot_busy & ~(free_valid ? 64'd1 << free_slot : 64'd0)) == '0 && !pull_in_valid && pull_count == 3'd0;

  // Hazard checks
  logic [63:0] slot_pulled;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_pulled <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (pull_in_valid && pull_in_slot == 6'(i)) begin
          slot_pulled[i] <= 1'b1;
        end else if (release_line && release_slot == 6'(i)) begin
          slot_pulled[i] <= 1'b0;
        end
      end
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

  write_slot_reserved: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    take |-> free_valid)
    else $error("write taken without a free slot");

  write_slot_free: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    reserve |-> !slot_busy[free_found_slot])
    else $error("write slot %0d allocated twice", free_found_slot);

  write_register_free: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    wr_ready |-> !incoming_valid || !read_issue)
    else $error("write accepted while the input register waits");

  release_slot_busy: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    release_line |-> slot_busy[release_slot] && !(free_valid && free_slot == release_slot))
    else $error("write slot %0d released while free", release_slot);

  pull_slot_written: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    pull_in_valid |-> slot_busy[pull_in_slot] && !(free_valid && free_slot == pull_in_slot) && !slot_pulled[pull_in_slot])
    else $error("pull of slot %0d without a write", pull_in_slot);

  pull_after_write: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    read_issue |-> !(incoming_valid && incoming_slot == pull_head_slot))
    else $error("pull read of slot %0d before its write", pull_head_slot);

  pull_queue_room: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    pull_in_valid |-> pull_count < 3'(PULL_DEPTH) || capture)
    else $error("pull queue overflow");

  parity_ready: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    send_valid && !send_beat |-> parity_held)
    else $error("beat 0 without its check symbols");
`endif

endmodule
