// Slice stub for the top-level test

module mds_slice #(
  parameter int CHIEN_POSITIONS = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         ecc_enable,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_id,
  input  logic [29:0]  wr_addr,
  input  logic [15:0]  wr_tag,
  input  logic [511:0] wr_data,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_id,
  input  logic [29:0]  rd_addr,
  input  logic [15:0]  rd_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_last,
  output logic [255:0] rsp_data,
  output logic [7:0]   rsp_id,
  output logic [15:0]  rsp_tag,
  output logic [3:0]   rsp_status,

  output logic         idle,
  output logic         ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_tag_mismatch,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_write,
  output logic [29:0]  cmd_addr,
  output logic [5:0]   cmd_slot,

  input  logic         wpull_valid,
  output logic         wpull_ready,
  input  logic [5:0]   wpull_slot,

  output logic         wdata_valid,
  input  logic         wdata_ready,
  output logic [319:0] wdata_data,
  output logic         wdata_last,

  input  logic         rdata_valid,
  output logic         rdata_ready,
  input  logic [319:0] rdata_data,
  input  logic [5:0]   rdata_slot,
  input  logic         rdata_last,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The stub keeps the port rules of the real slice: outputs from flops, inputs
  // captured in flops, and an incoming ready loads its output register directly. The
  // read status is made from the stored line: UNCHECKED with ECC off, UNCORRECTABLE when
  // data[1:0] is 10, else TAG_MISMATCH when the stored tag differs and CORRECTED when
  // data[1:0] is 11.

  assign scan_out = 8'd0;

  // Transfers seen at this side of each port
  int unsigned count_wr;
  int unsigned count_rd;
  int unsigned count_rsp;
  int unsigned count_cmd;
  int unsigned count_wpull;
  int unsigned count_wdata;
  int unsigned count_rdata;

  // Input registers
  logic         wr_in_valid;
  logic [29:0]  wr_in_addr;
  logic [15:0]  wr_in_tag;
  logic [511:0] wr_in_data;
  logic         rd_in_valid;
  logic [7:0]   rd_in_id;
  logic [29:0]  rd_in_addr;
  logic [15:0]  rd_in_tag;
  logic         pull_in_valid;
  logic [5:0]   pull_in_slot;
  logic         beat_in_valid;
  logic [319:0] beat_in_data;
  logic [5:0]   beat_in_slot;
  logic         beat_in_last;

  // Write queue and read queue
  logic [63:0]  wq_used;
  logic [511:0] wq_data [64];
  logic [15:0]  wq_tag [64];
  logic [63:0]  rq_used;
  logic [7:0]   rq_id [64];
  logic [15:0]  rq_tag [64];
  logic [255:0] rq_half [64][2];
  logic [15:0]  rq_stored_tag [64];

  // Command, pull and drain queues
  logic [36:0]  cmd_queue [$];
  logic [5:0]   pull_queue [$];
  logic [5:0]   drain_queue [$];

  logic         wdata_beat;
  logic [5:0]   wdata_current;
  logic         rsp_beat;
  logic [5:0]   rsp_current;

  function automatic int first_free(input logic [63:0] used);
    for (int i = 0; i < 64; i++) begin
      if (!used[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int free_count(input logic [63:0] used);
    int n = 0;
    for (int i = 0; i < 64; i++) begin
      if (!used[i]) begin
        n++;
      end
    end
    return n;
  endfunction

  // Tell whether the stub holds nothing at all, for the testbench
  function automatic bit holds_nothing();
    return wq_used == '0 && rq_used == '0 && cmd_queue.size() == 0 && pull_queue.size() == 0
           && drain_queue.size() == 0 && !wr_in_valid && !rd_in_valid && !pull_in_valid && !beat_in_valid
           && !cmd_valid && !wdata_valid && !rsp_valid && !wdata_beat && !rsp_beat;
  endfunction

  function automatic bit chance(input int percent);
    return tb_control::full_speed || ($urandom_range(99) < percent);
  endfunction

  always_ff @(posedge clk_core) begin
    int slot;
    logic [63:0] wq_next;
    logic [63:0] rq_next;
    logic [5:0]  line;

    if (!rst_n) begin
      wr_ready <= 1'b0;
      rd_ready <= 1'b0;
      rsp_valid <= 1'b0;
      cmd_valid <= 1'b0;
      wpull_ready <= 1'b0;
      wdata_valid <= 1'b0;
      rdata_ready <= 1'b0;
      idle <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_tag_mismatch <= 1'b0;
      wr_in_valid <= 1'b0;
      rd_in_valid <= 1'b0;
      pull_in_valid <= 1'b0;
      beat_in_valid <= 1'b0;
      wq_used <= '0;
      rq_used <= '0;
      cmd_queue.delete();
      pull_queue.delete();
      drain_queue.delete();
      wdata_beat <= 1'b0;
      rsp_beat <= 1'b0;
      count_wr <= 0;
      count_rd <= 0;
      count_rsp <= 0;
      count_cmd <= 0;
      count_wpull <= 0;
      count_wdata <= 0;
      count_rdata <= 0;
    end else begin
      wq_next = wq_used;
      rq_next = rq_used;

      // Capture the inputs
      wr_in_valid <= wr_valid & wr_ready;
      wr_in_addr <= wr_addr;
      wr_in_tag <= wr_tag;
      wr_in_data <= wr_data;
      rd_in_valid <= rd_valid & rd_ready;
      rd_in_id <= rd_id;
      rd_in_addr <= rd_addr;
      rd_in_tag <= rd_tag;
      pull_in_valid <= wpull_valid & wpull_ready;
      pull_in_slot <= wpull_slot;
      beat_in_valid <= rdata_valid & rdata_ready;
      beat_in_data <= rdata_data;
      beat_in_slot <= rdata_slot;
      beat_in_last <= rdata_last;

      if (wr_valid && wr_ready) count_wr <= count_wr + 1;
      if (rd_valid && rd_ready) count_rd <= count_rd + 1;
      if (wpull_valid && wpull_ready) count_wpull <= count_wpull + 1;
      if (rdata_valid && rdata_ready) count_rdata <= count_rdata + 1;
      if (cmd_valid && cmd_ready) count_cmd <= count_cmd + 1;
      if (wdata_valid && wdata_ready) count_wdata <= count_wdata + 1;
      if (rsp_valid && rsp_ready) count_rsp <= count_rsp + 1;

      // Take a write, then a read, into the queues
      if (wr_in_valid) begin
        slot = first_free(wq_next);
        assert (slot >= 0) else $error("stub write queue overflow");
        wq_next[slot] = 1'b1;
        wq_data[slot] <= wr_in_data;
        wq_tag[slot] <= wr_in_tag;
        cmd_queue.push_back({1'b1, wr_in_addr, 6'(slot)});
      end
      if (rd_in_valid) begin
        slot = first_free(rq_next);
        assert (slot >= 0) else $error("stub read queue overflow");
        rq_next[slot] = 1'b1;
        rq_id[slot] <= rd_in_id;
        rq_tag[slot] <= rd_in_tag;
        cmd_queue.push_back({1'b0, rd_in_addr, 6'(slot)});
      end

      // Send the commands in order
      if (!cmd_valid || cmd_ready) begin
        if (cmd_queue.size() != 0) begin
          {cmd_write, cmd_addr, cmd_slot} <= cmd_queue.pop_front();
          cmd_valid <= 1'b1;
        end else begin
          cmd_valid <= 1'b0;
        end
      end

      // Answer pulls with two beats
      if (pull_in_valid) begin
        pull_queue.push_back(pull_in_slot);
      end
      if (!wdata_valid || wdata_ready) begin
        if (wdata_beat) begin
          wdata_data <= {wq_data[wdata_current][511:256], wq_tag[wdata_current], 48'd0};
          wdata_last <= 1'b1;
          wdata_valid <= 1'b1;
          wdata_beat <= 1'b0;
          wq_next[wdata_current] = 1'b0;
        end else if (pull_queue.size() != 0) begin
          line = pull_queue.pop_front();
          wdata_current <= line;
          wdata_data <= {wq_data[line][255:0], wq_tag[line], 48'd0};
          wdata_last <= 1'b0;
          wdata_valid <= 1'b1;
          wdata_beat <= 1'b1;
        end else begin
          wdata_valid <= 1'b0;
        end
      end

      // Land the read beats
      if (beat_in_valid) begin
        rq_half[beat_in_slot][beat_in_last] <= beat_in_data[319:64];
        rq_stored_tag[beat_in_slot] <= beat_in_data[63:48];
        if (beat_in_last) begin
          drain_queue.push_back(beat_in_slot);
        end
      end

      // Drain the lines, half 0 with its status first
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_tag_mismatch <= 1'b0;
      if (!rsp_valid || rsp_ready) begin
        if (rsp_beat) begin
          rsp_data <= rq_half[rsp_current][1];
          rsp_last <= 1'b1;
          rsp_valid <= 1'b1;
          rsp_beat <= 1'b0;
          rq_next[rsp_current] = 1'b0;
        end else if (drain_queue.size() != 0 && chance(80)) begin
          logic [3:0]  status;
          logic [15:0] tag;
          logic [1:0]  mark;
          line = drain_queue.pop_front();
          mark = rq_half[line][0][1:0];
          tag = rq_tag[line];
          status = 4'b0000;
          if (!ecc_enable) begin
            status = 4'b1000;
          end else if (mark == 2'b10) begin
            status = 4'b0010;
          end else begin
            if (rq_stored_tag[line] != rq_tag[line]) begin
              status[2] = 1'b1;
              tag = rq_stored_tag[line];
            end
            if (mark == 2'b11) begin
              status[0] = 1'b1;
            end
          end
          ev_corrected <= status[0];
          ev_uncorrectable <= status[1];
          ev_tag_mismatch <= status[2];
          rsp_current <= line;
          rsp_data <= rq_half[line][0];
          rsp_id <= rq_id[line];
          rsp_tag <= tag;
          rsp_status <= status;
          rsp_last <= 1'b0;
          rsp_valid <= 1'b1;
          rsp_beat <= 1'b1;
        end else begin
          rsp_valid <= 1'b0;
        end
      end

      // Keep room for the request in flight and the one that ready lets in
      wr_ready <= chance(70) && free_count(wq_next) >= 3 && cmd_queue.size() < 120;
      rd_ready <= chance(70) && free_count(rq_next) >= 3 && cmd_queue.size() < 120;
      wpull_ready <= chance(80);
      rdata_ready <= chance(80);

      wq_used <= wq_next;
      rq_used <= rq_next;

      idle <= wq_next == '0 && rq_next == '0 && cmd_queue.size() == 0 && pull_queue.size() == 0
              && drain_queue.size() == 0 && !wr_in_valid && !rd_in_valid && !pull_in_valid && !beat_in_valid
              && !(wr_valid && wr_ready) && !(rd_valid && rd_ready)
              && !cmd_valid && !wdata_valid && !rsp_valid && !wdata_beat && !rsp_beat;
    end
  end

endmodule
