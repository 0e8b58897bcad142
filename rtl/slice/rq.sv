// Read queue

module rq (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         ecc_enable,

  input  logic         read_take,
  output logic [5:0]   read_slot,
  output logic         accept_next,

  output logic [5:0]   tag_lookup_slot,
  input  logic [15:0]  tag_lookup,
  output logic [5:0]   id_lookup_slot,
  input  logic [7:0]   id_lookup,

  input  logic         rdata_valid,
  output logic         rdata_ready,
  input  logic [319:0] rdata_data,
  input  logic [5:0]   rdata_slot,
  input  logic         rdata_last,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [319:0] beat_data,
  output logic [5:0]   beat_slot,
  output logic [15:0]  req_tag,
  input  logic         synd_valid,
  input  logic [5:0]   synd_slot,
  input  logic         synd_zero,

  output logic         kes_push,
  input  logic         kes_ready,
  input  logic [3:0]   kes_queue_count,

  input  logic         fix_half0_ce,
  input  logic         fix_half0_we,
  input  logic         fix_half1_ce,
  input  logic         fix_half1_we,
  input  logic         fix_status_ce,
  input  logic         fix_status_we,
  input  logic [5:0]   fix_slot,
  input  logic [255:0] fix_wdata,
  input  logic [20:0]  fix_status_wdata,
  output logic         fix_grant,
  output logic [255:0] half0_rdata,
  output logic [255:0] half1_rdata,
  output logic [20:0]  status_rdata,
  input  logic         fix_done,
  input  logic [5:0]   fix_done_slot,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_last,
  output logic [255:0] rsp_data,
  output logic [7:0]   rsp_id,
  output logic [15:0]  rsp_tag,
  output logic [3:0]   rsp_status,

  output logic         empty
);

  // Slot map, with the slot reserved for the next read marked busy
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

  // Beat input register
  logic         in_valid;
  logic         in_last;
  logic [5:0]   in_slot;
  logic [319:0] in_data;
  logic         land_half0;
  logic         land_half1;
  logic         last_take;
  logic [2:0]   untested;
  logic [4:0]   queue_load;

  // Tag and status
  logic         ecc_on;
  logic [15:0]  line_tag;
  logic [15:0]  tag_delay2;
  logic [15:0]  tag_delay3;
  logic [15:0]  tag_delay4;
  logic [20:0]  status_word;
  logic         line_clean;

  // SRAM ports
  logic         fix_any;
  logic         fix_half0;
  logic         fix_half1;
  logic         fix_status;
  logic         half0_ce;
  logic         half0_we;
  logic [5:0]   half0_addr;
  logic [255:0] half0_wdata;
  logic         half1_ce;
  logic         half1_we;
  logic [5:0]   half1_addr;
  logic [255:0] half1_wdata;
  logic         status_ce;
  logic         status_we;
  logic [5:0]   status_addr;
  logic [20:0]  status_wdata;

  // Drain
  logic [63:0]  line_ready;
  logic [63:0]  pick_upper;
  logic         upper_found;
  logic [5:0]   upper_slot;
  logic [63:0]  upper_onehot;
  logic         lower_found;
  logic [5:0]   lower_slot;
  logic [63:0]  lower_onehot;
  logic         pick_found;
  logic [5:0]   pick_found_slot;
  logic [63:0]  pick_found_onehot;
  logic         pick_load;
  logic         pick_valid;
  logic [5:0]   pick_slot;
  logic         pick_take;
  logic         displaced;
  logic         point_valid;
  logic [5:0]   point_slot;
  logic         point_half;
  logic         held_valid;
  logic [5:0]   held_slot;
  logic         flight_valid;
  logic [5:0]   flight_slot;
  logic         flight_half;
  logic         current_valid;
  logic [5:0]   current_slot;
  logic         current_half;
  logic         port_free;
  logic         issue;
  logic         next_line;
  logic         rsp_load;
  logic         accept;
  logic         fail;

  // Reserve a free slot ahead of the read
  slot_pick u_free_pick (
    .candidates (~slot_busy),
    .found      (free_found),
    .slot       (free_found_slot),
    .onehot     (free_found_onehot)
  );

  assign reserve = (!free_valid || read_take) && free_found;
  assign free_valid_next = (free_valid && !read_take) || free_found;
  assign accept_next = free_valid_next;
  assign read_slot = free_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!free_valid || read_take) begin
      free_slot <= free_found_slot;
    end
  end

  // Mark slots reserved and drained
  assign release_line = accept && flight_half;
  assign release_slot = flight_slot;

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

  // Capture beats
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rdata_valid && rdata_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= rdata_data;
    in_slot <= rdata_slot;
    in_last <= rdata_last;
  end

  assign land_half0 = in_valid && !in_last;
  assign land_half1 = in_valid && in_last;

  assign beat_valid = in_valid;
  assign beat_last  = in_last;
  assign beat_data  = in_data;
  assign beat_slot  = in_slot;

  // Look up the requested tag on beat 0, for use with beat 1
  assign tag_lookup_slot = in_slot;

  always_ff @(posedge clk_core) begin
    if (land_half0) begin
      line_tag <= tag_lookup;
    end
  end

  assign req_tag = line_tag;

  // Delay the tag to the syndrome result in cycle 4
  always_ff @(posedge clk_core) begin
    tag_delay2 <= line_tag;
    tag_delay3 <= tag_delay2;
    tag_delay4 <= tag_delay3;
    ecc_on     <= ecc_enable;
  end

  // Write the status of every tested line; a clean or unchecked line is then ready
  assign status_word = {1'b0, ecc_on ? 4'b0000 : 4'b1000, tag_delay4};
  assign line_clean  = synd_valid && (synd_zero || !ecc_on);
  assign kes_push    = synd_valid && ecc_on && !synd_zero;

  // Hold beats back while the solver queue could fill
  assign last_take  = rdata_valid && rdata_ready && rdata_last;
  assign queue_load = {1'b0, kes_queue_count} + {2'd0, untested};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      untested    <= '0;
      rdata_ready <= 1'b0;
    end else begin
      untested    <= untested + {2'd0, last_take} - {2'd0, synd_valid};
      rdata_ready <= last_take ? (queue_load <= 5'd6) : (queue_load <= 5'd7);
    end
  end

  // Grant the corrector what landing beats and status writes leave
  assign fix_any   = fix_half0_ce || fix_half1_ce || fix_status_ce;
  assign fix_grant = fix_any && !(fix_half0_ce && land_half0) && !(fix_half1_ce && land_half1)
                     && !(fix_status_ce && synd_valid);
  assign fix_half0  = fix_grant && fix_half0_ce;
  assign fix_half1  = fix_grant && fix_half1_ce;
  assign fix_status = fix_grant && fix_status_ce;

  // Drain reads take what remains; an idle drain starts on the picked line at once
  assign current_valid = point_valid || pick_valid;
  assign current_slot  = point_valid ? point_slot : pick_slot;
  assign current_half  = point_valid && point_half;
  assign port_free = current_half ? !land_half1 && !fix_half1
                                  : !land_half0 && !fix_half0 && !synd_valid && !fix_status;
  assign issue = current_valid && port_free;

  // Half 0
  assign half0_ce    = land_half0 || fix_half0 || (issue && !current_half);
  assign half0_we    = land_half0 || (fix_half0 && fix_half0_we);
  assign half0_addr  = land_half0 ? in_slot : fix_half0 ? fix_slot : current_slot;
  assign half0_wdata = land_half0 ? in_data[319:64] : fix_wdata;

  sram_64x256 u_half0 (
    .clk   (clk_core),
    .ce    (half0_ce),
    .we    (half0_we),
    .addr  (half0_addr),
    .wdata (half0_wdata),
    .rdata (half0_rdata)
  );

  // Half 1
  assign half1_ce    = land_half1 || fix_half1 || (issue && current_half);
  assign half1_we    = land_half1 || (fix_half1 && fix_half1_we);
  assign half1_addr  = land_half1 ? in_slot : fix_half1 ? fix_slot : current_slot;
  assign half1_wdata = land_half1 ? in_data[319:64] : fix_wdata;

  sram_64x256 u_half1 (
    .clk   (clk_core),
    .ce    (half1_ce),
    .we    (half1_we),
    .addr  (half1_addr),
    .wdata (half1_wdata),
    .rdata (half1_rdata)
  );

  // Stored tag and status
  assign status_ce    = synd_valid || fix_status || (issue && !current_half);
  assign status_we    = synd_valid || (fix_status && fix_status_we);
  assign status_addr  = synd_valid ? synd_slot : fix_status ? fix_slot : current_slot;
  assign status_wdata = synd_valid ? status_word : fix_status_wdata;

  sram_64x21 u_status (
    .clk   (clk_core),
    .ce    (status_ce),
    .we    (status_we),
    .addr  (status_addr),
    .wdata (status_wdata),
    .rdata (status_rdata)
  );

  // Pick ready lines round robin, starting after the last pick; a picked line leaves the map
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pick_upper[i] = 6'(i) > pick_slot;
    end
  end

  slot_pick u_upper_pick (
    .candidates (line_ready & pick_upper),
    .found      (upper_found),
    .slot       (upper_slot),
    .onehot     (upper_onehot)
  );

  slot_pick u_lower_pick (
    .candidates (line_ready),
    .found      (lower_found),
    .slot       (lower_slot),
    .onehot     (lower_onehot)
  );

  assign pick_found        = lower_found;
  assign pick_found_slot   = upper_found ? upper_slot : lower_slot;
  assign pick_found_onehot = upper_found ? upper_onehot : lower_onehot;
  assign pick_load         = (!pick_valid || pick_take) && pick_found;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slot  <= '0;
    end else begin
      pick_valid <= (pick_valid && !pick_take) || pick_found;
      if (pick_load) begin
        pick_slot <= pick_found_slot;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      line_ready <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if ((line_clean && synd_slot == 6'(i)) || (fix_done && fix_done_slot == 6'(i))) begin
          line_ready[i] <= 1'b1;
        end else if (pick_load && pick_found_onehot[i]) begin
          line_ready[i] <= 1'b0;
        end
      end
    end
  end

  // Capture the beat read last cycle, or rewind to it when the output register is full.
  // The read issued in the same cycle is then dropped, and a line that the pointer had
  // moved on to, or had just picked, waits in the held register.
  assign rsp_load  = !rsp_valid || rsp_ready;
  assign accept    = flight_valid && rsp_load;
  assign fail      = flight_valid && !rsp_load;
  assign next_line = !point_valid || (issue && point_half);
  assign pick_take = next_line && !held_valid && pick_valid;
  assign displaced = point_valid && !point_half && flight_half;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      point_valid  <= 1'b0;
      point_half   <= 1'b0;
      held_valid   <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue && !fail;
      if (fail) begin
        point_valid <= 1'b1;
        point_half  <= flight_half;
        if (displaced || pick_take) begin
          held_valid <= 1'b1;
        end
      end else if (issue && !current_half) begin
        point_valid <= 1'b1;
        point_half  <= 1'b1;
      end else if (next_line) begin
        point_valid <= held_valid || pick_valid;
        point_half  <= 1'b0;
        held_valid  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fail) begin
      point_slot <= flight_slot;
    end else if (issue && !current_half) begin
      point_slot <= current_slot;
    end else if (next_line) begin
      point_slot <= held_valid ? held_slot : pick_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fail && displaced) begin
      held_slot <= point_slot;
    end else if (fail && pick_take) begin
      held_slot <= pick_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    flight_slot <= current_slot;
    flight_half <= current_half;
  end

  // Load the drain output register
  assign id_lookup_slot = flight_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (rsp_load) begin
      rsp_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      rsp_data <= flight_half ? half1_rdata : half0_rdata;
      rsp_last <= flight_half;
    end
    if (accept && !flight_half) begin
      rsp_id     <= id_lookup;
      rsp_tag    <= status_rdata[15:0];
      rsp_status <= status_rdata[19:16];
    end
  end

  assign empty = (slot_busy & ~(free_valid ? 64'd1 << free_slot : 64'd0)) == '0 && !rsp_valid && !in_valid;

  // Hazard checks
  logic       beat_open;
  logic [5:0] beat_open_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat_open <= 1'b0;
    end else if (in_valid) begin
      beat_open <= !in_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (land_half0) begin
      beat_open_slot <= in_slot;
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

  read_slot_reserved: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    read_take |-> free_valid)
    else $error("read taken without a free slot");

  read_slot_free: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    reserve |-> !slot_busy[free_found_slot])
    else $error("read slot %0d allocated twice", free_found_slot);

  beat_slot_busy: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    in_valid |-> slot_busy[in_slot] && !(free_valid && free_slot == in_slot))
    else $error("beat for read slot %0d, which is free", in_slot);

  beat_order: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    in_valid |-> (beat_open ? in_last && in_slot == beat_open_slot : !in_last))
    else $error("beats of read slot %0d out of order", in_slot);

  syndrome_timing: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    synd_valid |-> $past(land_half1, 3) && $past(in_slot, 3) == synd_slot)
    else $error("syndrome of slot %0d not in cycle 4", synd_slot);

  kes_room: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    kes_push |-> kes_ready)
    else $error("syndrome queue overflow");

  ready_once: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    fix_done |-> slot_busy[fix_done_slot] && !line_ready[fix_done_slot] && !(line_clean && synd_slot == fix_done_slot)
    && !(pick_valid && pick_slot == fix_done_slot))
    else $error("read slot %0d made ready twice", fix_done_slot);

  release_busy: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    release_line |-> slot_busy[release_slot] && !(free_valid && free_slot == release_slot))
    else $error("read slot %0d released while free", release_slot);
`endif

endmodule
