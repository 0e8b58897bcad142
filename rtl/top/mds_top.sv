// Ortolan-MDS top level

module mds_top (
  input  logic         clk_core,
  input  logic         clk_csr,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,

  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [7:0]   host_wr_id,
  input  logic [31:0]  host_wr_addr,
  input  logic [15:0]  host_wr_tag,
  input  logic [511:0] host_wr_data,

  input  logic         host_rd_valid,
  output logic         host_rd_ready,
  input  logic [7:0]   host_rd_id,
  input  logic [31:0]  host_rd_addr,
  input  logic [15:0]  host_rd_tag,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [7:0]   host_rsp_id,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic [3:0]   host_rsp_status,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [7:0]   host_cpl_id,

  output logic         mem0_cmd_valid,
  input  logic         mem0_cmd_ready,
  output logic         mem0_cmd_write,
  output logic [29:0]  mem0_cmd_addr,
  output logic [5:0]   mem0_cmd_slot,
  input  logic         mem0_wpull_valid,
  output logic         mem0_wpull_ready,
  input  logic [5:0]   mem0_wpull_slot,
  output logic         mem0_wdata_valid,
  input  logic         mem0_wdata_ready,
  output logic [319:0] mem0_wdata_data,
  output logic         mem0_wdata_last,
  input  logic         mem0_rdata_valid,
  output logic         mem0_rdata_ready,
  input  logic [319:0] mem0_rdata_data,
  input  logic [5:0]   mem0_rdata_slot,
  input  logic         mem0_rdata_last,

  output logic         mem1_cmd_valid,
  input  logic         mem1_cmd_ready,
  output logic         mem1_cmd_write,
  output logic [29:0]  mem1_cmd_addr,
  output logic [5:0]   mem1_cmd_slot,
  input  logic         mem1_wpull_valid,
  output logic         mem1_wpull_ready,
  input  logic [5:0]   mem1_wpull_slot,
  output logic         mem1_wdata_valid,
  input  logic         mem1_wdata_ready,
  output logic [319:0] mem1_wdata_data,
  output logic         mem1_wdata_last,
  input  logic         mem1_rdata_valid,
  output logic         mem1_rdata_ready,
  input  logic [319:0] mem1_rdata_data,
  input  logic [5:0]   mem1_rdata_slot,
  input  logic         mem1_rdata_last,

  output logic         mem2_cmd_valid,
  input  logic         mem2_cmd_ready,
  output logic         mem2_cmd_write,
  output logic [29:0]  mem2_cmd_addr,
  output logic [5:0]   mem2_cmd_slot,
  input  logic         mem2_wpull_valid,
  output logic         mem2_wpull_ready,
  input  logic [5:0]   mem2_wpull_slot,
  output logic         mem2_wdata_valid,
  input  logic         mem2_wdata_ready,
  output logic [319:0] mem2_wdata_data,
  output logic         mem2_wdata_last,
  input  logic         mem2_rdata_valid,
  output logic         mem2_rdata_ready,
  input  logic [319:0] mem2_rdata_data,
  input  logic [5:0]   mem2_rdata_slot,
  input  logic         mem2_rdata_last,

  output logic         mem3_cmd_valid,
  input  logic         mem3_cmd_ready,
  output logic         mem3_cmd_write,
  output logic [29:0]  mem3_cmd_addr,
  output logic [5:0]   mem3_cmd_slot,
  input  logic         mem3_wpull_valid,
  output logic         mem3_wpull_ready,
  input  logic [5:0]   mem3_wpull_slot,
  output logic         mem3_wdata_valid,
  input  logic         mem3_wdata_ready,
  output logic [319:0] mem3_wdata_data,
  output logic         mem3_wdata_last,
  input  logic         mem3_rdata_valid,
  output logic         mem3_rdata_ready,
  input  logic [319:0] mem3_rdata_data,
  input  logic [5:0]   mem3_rdata_slot,
  input  logic         mem3_rdata_last,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  logic rst_core;
  logic rst_csr;

  // Synchronise the resets
  reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_csr_reset (
    .clk   (clk_csr),
    .rst_n (rst_csr_n),
    .rst   (rst_csr)
  );

  // Control and status
  logic       quiesce;
  logic       ecc_enable;
  logic [3:0] isolate_csr;
  logic [3:0] slice_reset_csr;
  logic [3:0] isolate;
  logic [3:0] slice_ecc_enable;
  logic       stopped;
  logic [3:0] pending;
  logic [3:0] idle;
  logic [3:0] ev_corrected;
  logic [3:0] ev_uncorrectable;
  logic [3:0] ev_tag_mismatch;

  csr u_csr (
    .clk_csr          (clk_csr),
    .rst_csr          (rst_csr),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .quiesce          (quiesce),
    .ecc_enable       (ecc_enable),
    .isolate_csr      (isolate_csr),
    .slice_reset_csr  (slice_reset_csr),
    .stopped          (stopped),
    .pending          (pending),
    .slice_idle       (idle),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_tag_mismatch  (ev_tag_mismatch)
  );

  // Host requests
  logic [3:0]   wr_valid;
  logic [3:0]   wr_ready;
  logic [7:0]   wr_id;
  logic [29:0]  wr_addr;
  logic [15:0]  wr_tag;
  logic [511:0] wr_data;
  logic [3:0]   rd_valid;
  logic [3:0]   rd_ready;
  logic [7:0]   rd_id;
  logic [29:0]  rd_addr;
  logic [15:0]  rd_tag;

  request_dist u_request_dist (
    .clk_core       (clk_core),
    .rst            (rst_core),
    .quiesce        (quiesce),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_id     (host_wr_id),
    .host_wr_addr   (host_wr_addr),
    .host_wr_tag    (host_wr_tag),
    .host_wr_data   (host_wr_data),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_id     (host_rd_id),
    .host_rd_addr   (host_rd_addr),
    .host_rd_tag    (host_rd_tag),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_id    (host_cpl_id),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_id          (wr_id),
    .wr_addr        (wr_addr),
    .wr_tag         (wr_tag),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_id          (rd_id),
    .rd_addr        (rd_addr),
    .rd_tag         (rd_tag),
    .stopped        (stopped),
    .pending        (pending)
  );

  // Host responses
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0]        rsp_last;
  logic [3:0][255:0] rsp_data;
  logic [3:0][7:0]   rsp_id;
  logic [3:0][15:0]  rsp_tag;
  logic [3:0][3:0]   rsp_status;

  response_merge u_response_merge (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_last        (rsp_last),
    .rsp_data        (rsp_data),
    .rsp_id          (rsp_id),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_id     (host_rsp_id),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_status (host_rsp_status)
  );

  // Slice clocks and resets
  logic [3:0] slice_clk;
  logic [3:0] slice_rst_n;
  logic [3:0] channel_open;

  slice_clock u_slice_clock (
    .clk_core         (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .isolate_csr      (isolate_csr),
    .slice_reset_csr  (slice_reset_csr),
    .ecc_enable       (ecc_enable),
    .channel_open     (channel_open),
    .isolate          (isolate),
    .slice_ecc_enable (slice_ecc_enable),
    .slice_clk        (slice_clk),
    .slice_rst_n      (slice_rst_n)
  );

  // Slice pins
  logic [3:0]          slice_wr_valid;
  logic [3:0]          slice_wr_ready;
  logic [3:0]          slice_rd_valid;
  logic [3:0]          slice_rd_ready;
  logic [3:0]          slice_rsp_valid;
  logic [3:0]          slice_rsp_ready;
  logic [3:0]          slice_rsp_last;
  logic [3:0][255:0]   slice_rsp_data;
  logic [3:0][7:0]     slice_rsp_id;
  logic [3:0][15:0]    slice_rsp_tag;
  logic [3:0][3:0]     slice_rsp_status;
  logic [3:0]          slice_idle;
  logic [3:0]          slice_ev_corrected;
  logic [3:0]          slice_ev_uncorrectable;
  logic [3:0]          slice_ev_tag_mismatch;
  logic [3:0]          slice_cmd_valid;
  logic [3:0]          slice_cmd_ready;
  logic [3:0]          slice_cmd_write;
  logic [3:0][29:0]    slice_cmd_addr;
  logic [3:0][5:0]     slice_cmd_slot;
  logic [3:0]          slice_wpull_valid;
  logic [3:0]          slice_wpull_ready;
  logic [3:0]          slice_wdata_valid;
  logic [3:0]          slice_wdata_ready;
  logic [3:0][319:0]   slice_wdata_data;
  logic [3:0]          slice_wdata_last;
  logic [3:0]          slice_rdata_valid;
  logic [3:0]          slice_rdata_ready;
  logic [3:0][7:0]     slice_scan_out;

  // Slice 0
  iso_clamps u_clamps0 (
    .clk_core               (clk_core),
    .rst                    (rst_core),
    .isolate                (isolate[0]),
    .test_mode              (test_mode),
    .slice_wr_ready         (slice_wr_ready[0]),
    .slice_rd_ready         (slice_rd_ready[0]),
    .slice_rsp_valid        (slice_rsp_valid[0]),
    .slice_rsp_last         (slice_rsp_last[0]),
    .slice_rsp_data         (slice_rsp_data[0]),
    .slice_rsp_id           (slice_rsp_id[0]),
    .slice_rsp_tag          (slice_rsp_tag[0]),
    .slice_rsp_status       (slice_rsp_status[0]),
    .slice_idle             (slice_idle[0]),
    .slice_ev_corrected     (slice_ev_corrected[0]),
    .slice_ev_uncorrectable (slice_ev_uncorrectable[0]),
    .slice_ev_tag_mismatch  (slice_ev_tag_mismatch[0]),
    .slice_cmd_valid        (slice_cmd_valid[0]),
    .slice_cmd_write        (slice_cmd_write[0]),
    .slice_cmd_addr         (slice_cmd_addr[0]),
    .slice_cmd_slot         (slice_cmd_slot[0]),
    .slice_wpull_ready      (slice_wpull_ready[0]),
    .slice_wdata_valid      (slice_wdata_valid[0]),
    .slice_wdata_data       (slice_wdata_data[0]),
    .slice_wdata_last       (slice_wdata_last[0]),
    .slice_rdata_ready      (slice_rdata_ready[0]),
    .slice_scan_out         (slice_scan_out[0]),
    .wr_ready               (wr_ready[0]),
    .rd_ready               (rd_ready[0]),
    .rsp_valid              (rsp_valid[0]),
    .rsp_last               (rsp_last[0]),
    .rsp_data               (rsp_data[0]),
    .rsp_id                 (rsp_id[0]),
    .rsp_tag                (rsp_tag[0]),
    .rsp_status             (rsp_status[0]),
    .idle                   (idle[0]),
    .ev_corrected           (ev_corrected[0]),
    .ev_uncorrectable       (ev_uncorrectable[0]),
    .ev_tag_mismatch        (ev_tag_mismatch[0]),
    .cmd_valid              (mem0_cmd_valid),
    .cmd_write              (mem0_cmd_write),
    .cmd_addr               (mem0_cmd_addr),
    .cmd_slot               (mem0_cmd_slot),
    .wpull_ready            (mem0_wpull_ready),
    .wdata_valid            (mem0_wdata_valid),
    .wdata_data             (mem0_wdata_data),
    .wdata_last             (mem0_wdata_last),
    .rdata_ready            (mem0_rdata_ready),
    .scan_out               (scan_out[16:9]),
    .wr_valid               (wr_valid[0]),
    .rd_valid               (rd_valid[0]),
    .rsp_ready              (rsp_ready[0]),
    .cmd_ready              (mem0_cmd_ready),
    .wpull_valid            (mem0_wpull_valid),
    .wdata_ready            (mem0_wdata_ready),
    .rdata_valid            (mem0_rdata_valid),
    .slice_wr_valid         (slice_wr_valid[0]),
    .slice_rd_valid         (slice_rd_valid[0]),
    .slice_rsp_ready        (slice_rsp_ready[0]),
    .slice_cmd_ready        (slice_cmd_ready[0]),
    .slice_wpull_valid      (slice_wpull_valid[0]),
    .slice_wdata_ready      (slice_wdata_ready[0]),
    .slice_rdata_valid      (slice_rdata_valid[0]),
    .channel_open           (channel_open[0])
  );

  mds_slice u_slice0 (
    .clk_core         (slice_clk[0]),
    .rst_n            (slice_rst_n[0]),
    .ecc_enable       (slice_ecc_enable[0]),
    .wr_valid         (slice_wr_valid[0]),
    .wr_ready         (slice_wr_ready[0]),
    .wr_id            (wr_id),
    .wr_addr          (wr_addr),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .rd_valid         (slice_rd_valid[0]),
    .rd_ready         (slice_rd_ready[0]),
    .rd_id            (rd_id),
    .rd_addr          (rd_addr),
    .rd_tag           (rd_tag),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_ready        (slice_rsp_ready[0]),
    .rsp_last         (slice_rsp_last[0]),
    .rsp_data         (slice_rsp_data[0]),
    .rsp_id           (slice_rsp_id[0]),
    .rsp_tag          (slice_rsp_tag[0]),
    .rsp_status       (slice_rsp_status[0]),
    .idle             (slice_idle[0]),
    .ev_corrected     (slice_ev_corrected[0]),
    .ev_uncorrectable (slice_ev_uncorrectable[0]),
    .ev_tag_mismatch  (slice_ev_tag_mismatch[0]),
    .cmd_valid        (slice_cmd_valid[0]),
    .cmd_ready        (slice_cmd_ready[0]),
    .cmd_write        (slice_cmd_write[0]),
    .cmd_addr         (slice_cmd_addr[0]),
    .cmd_slot         (slice_cmd_slot[0]),
    .wpull_valid      (slice_wpull_valid[0]),
    .wpull_ready      (slice_wpull_ready[0]),
    .wpull_slot       (mem0_wpull_slot),
    .wdata_valid      (slice_wdata_valid[0]),
    .wdata_ready      (slice_wdata_ready[0]),
    .wdata_data       (slice_wdata_data[0]),
    .wdata_last       (slice_wdata_last[0]),
    .rdata_valid      (slice_rdata_valid[0]),
    .rdata_ready      (slice_rdata_ready[0]),
    .rdata_data       (mem0_rdata_data),
    .rdata_slot       (mem0_rdata_slot),
    .rdata_last       (mem0_rdata_last),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16:9]),
    .scan_out         (slice_scan_out[0])
  );

  // Slice 1
  iso_clamps u_clamps1 (
    .clk_core               (clk_core),
    .rst                    (rst_core),
    .isolate                (isolate[1]),
    .test_mode              (test_mode),
    .slice_wr_ready         (slice_wr_ready[1]),
    .slice_rd_ready         (slice_rd_ready[1]),
    .slice_rsp_valid        (slice_rsp_valid[1]),
    .slice_rsp_last         (slice_rsp_last[1]),
    .slice_rsp_data         (slice_rsp_data[1]),
    .slice_rsp_id           (slice_rsp_id[1]),
    .slice_rsp_tag          (slice_rsp_tag[1]),
    .slice_rsp_status       (slice_rsp_status[1]),
    .slice_idle             (slice_idle[1]),
    .slice_ev_corrected     (slice_ev_corrected[1]),
    .slice_ev_uncorrectable (slice_ev_uncorrectable[1]),
    .slice_ev_tag_mismatch  (slice_ev_tag_mismatch[1]),
    .slice_cmd_valid        (slice_cmd_valid[1]),
    .slice_cmd_write        (slice_cmd_write[1]),
    .slice_cmd_addr         (slice_cmd_addr[1]),
    .slice_cmd_slot         (slice_cmd_slot[1]),
    .slice_wpull_ready      (slice_wpull_ready[1]),
    .slice_wdata_valid      (slice_wdata_valid[1]),
    .slice_wdata_data       (slice_wdata_data[1]),
    .slice_wdata_last       (slice_wdata_last[1]),
    .slice_rdata_ready      (slice_rdata_ready[1]),
    .slice_scan_out         (slice_scan_out[1]),
    .wr_ready               (wr_ready[1]),
    .rd_ready               (rd_ready[1]),
    .rsp_valid              (rsp_valid[1]),
    .rsp_last               (rsp_last[1]),
    .rsp_data               (rsp_data[1]),
    .rsp_id                 (rsp_id[1]),
    .rsp_tag                (rsp_tag[1]),
    .rsp_status             (rsp_status[1]),
    .idle                   (idle[1]),
    .ev_corrected           (ev_corrected[1]),
    .ev_uncorrectable       (ev_uncorrectable[1]),
    .ev_tag_mismatch        (ev_tag_mismatch[1]),
    .cmd_valid              (mem1_cmd_valid),
    .cmd_write              (mem1_cmd_write),
    .cmd_addr               (mem1_cmd_addr),
    .cmd_slot               (mem1_cmd_slot),
    .wpull_ready            (mem1_wpull_ready),
    .wdata_valid            (mem1_wdata_valid),
    .wdata_data             (mem1_wdata_data),
    .wdata_last             (mem1_wdata_last),
    .rdata_ready            (mem1_rdata_ready),
    .scan_out               (scan_out[24:17]),
    .wr_valid               (wr_valid[1]),
    .rd_valid               (rd_valid[1]),
    .rsp_ready              (rsp_ready[1]),
    .cmd_ready              (mem1_cmd_ready),
    .wpull_valid            (mem1_wpull_valid),
    .wdata_ready            (mem1_wdata_ready),
    .rdata_valid            (mem1_rdata_valid),
    .slice_wr_valid         (slice_wr_valid[1]),
    .slice_rd_valid         (slice_rd_valid[1]),
    .slice_rsp_ready        (slice_rsp_ready[1]),
    .slice_cmd_ready        (slice_cmd_ready[1]),
    .slice_wpull_valid      (slice_wpull_valid[1]),
    .slice_wdata_ready      (slice_wdata_ready[1]),
    .slice_rdata_valid      (slice_rdata_valid[1]),
    .channel_open           (channel_open[1])
  );

  mds_slice u_slice1 (
    .clk_core         (slice_clk[1]),
    .rst_n            (slice_rst_n[1]),
    .ecc_enable       (slice_ecc_enable[1]),
    .wr_valid         (slice_wr_valid[1]),
    .wr_ready         (slice_wr_ready[1]),
    .wr_id            (wr_id),
    .wr_addr          (wr_addr),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .rd_valid         (slice_rd_valid[1]),
    .rd_ready         (slice_rd_ready[1]),
    .rd_id            (rd_id),
    .rd_addr          (rd_addr),
    .rd_tag           (rd_tag),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_ready        (slice_rsp_ready[1]),
    .rsp_last         (slice_rsp_last[1]),
    .rsp_data         (slice_rsp_data[1]),
    .rsp_id           (slice_rsp_id[1]),
    .rsp_tag          (slice_rsp_tag[1]),
    .rsp_status       (slice_rsp_status[1]),
    .idle             (slice_idle[1]),
    .ev_corrected     (slice_ev_corrected[1]),
    .ev_uncorrectable (slice_ev_uncorrectable[1]),
    .ev_tag_mismatch  (slice_ev_tag_mismatch[1]),
    .cmd_valid        (slice_cmd_valid[1]),
    .cmd_ready        (slice_cmd_ready[1]),
    .cmd_write        (slice_cmd_write[1]),
    .cmd_addr         (slice_cmd_addr[1]),
    .cmd_slot         (slice_cmd_slot[1]),
    .wpull_valid      (slice_wpull_valid[1]),
    .wpull_ready      (slice_wpull_ready[1]),
    .wpull_slot       (mem1_wpull_slot),
    .wdata_valid      (slice_wdata_valid[1]),
    .wdata_ready      (slice_wdata_ready[1]),
    .wdata_data       (slice_wdata_data[1]),
    .wdata_last       (slice_wdata_last[1]),
    .rdata_valid      (slice_rdata_valid[1]),
    .rdata_ready      (slice_rdata_ready[1]),
    .rdata_data       (mem1_rdata_data),
    .rdata_slot       (mem1_rdata_slot),
    .rdata_last       (mem1_rdata_last),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24:17]),
    .scan_out         (slice_scan_out[1])
  );

  // Slice 2
  iso_clamps u_clamps2 (
    .clk_core               (clk_core),
    .rst                    (rst_core),
    .isolate                (isolate[2]),
    .test_mode              (test_mode),
    .slice_wr_ready         (slice_wr_ready[2]),
    .slice_rd_ready         (slice_rd_ready[2]),
    .slice_rsp_valid        (slice_rsp_valid[2]),
    .slice_rsp_last         (slice_rsp_last[2]),
    .slice_rsp_data         (slice_rsp_data[2]),
    .slice_rsp_id           (slice_rsp_id[2]),
    .slice_rsp_tag          (slice_rsp_tag[2]),
    .slice_rsp_status       (slice_rsp_status[2]),
    .slice_idle             (slice_idle[2]),
    .slice_ev_corrected     (slice_ev_corrected[2]),
    .slice_ev_uncorrectable (slice_ev_uncorrectable[2]),
    .slice_ev_tag_mismatch  (slice_ev_tag_mismatch[2]),
    .slice_cmd_valid        (slice_cmd_valid[2]),
    .slice_cmd_write        (slice_cmd_write[2]),
    .slice_cmd_addr         (slice_cmd_addr[2]),
    .slice_cmd_slot         (slice_cmd_slot[2]),
    .slice_wpull_ready      (slice_wpull_ready[2]),
    .slice_wdata_valid      (slice_wdata_valid[2]),
    .slice_wdata_data       (slice_wdata_data[2]),
    .slice_wdata_last       (slice_wdata_last[2]),
    .slice_rdata_ready      (slice_rdata_ready[2]),
    .slice_scan_out         (slice_scan_out[2]),
    .wr_ready               (wr_ready[2]),
    .rd_ready               (rd_ready[2]),
    .rsp_valid              (rsp_valid[2]),
    .rsp_last               (rsp_last[2]),
    .rsp_data               (rsp_data[2]),
    .rsp_id                 (rsp_id[2]),
    .rsp_tag                (rsp_tag[2]),
    .rsp_status             (rsp_status[2]),
    .idle                   (idle[2]),
    .ev_corrected           (ev_corrected[2]),
    .ev_uncorrectable       (ev_uncorrectable[2]),
    .ev_tag_mismatch        (ev_tag_mismatch[2]),
    .cmd_valid              (mem2_cmd_valid),
    .cmd_write              (mem2_cmd_write),
    .cmd_addr               (mem2_cmd_addr),
    .cmd_slot               (mem2_cmd_slot),
    .wpull_ready            (mem2_wpull_ready),
    .wdata_valid            (mem2_wdata_valid),
    .wdata_data             (mem2_wdata_data),
    .wdata_last             (mem2_wdata_last),
    .rdata_ready            (mem2_rdata_ready),
    .scan_out               (scan_out[32:25]),
    .wr_valid               (wr_valid[2]),
    .rd_valid               (rd_valid[2]),
    .rsp_ready              (rsp_ready[2]),
    .cmd_ready              (mem2_cmd_ready),
    .wpull_valid            (mem2_wpull_valid),
    .wdata_ready            (mem2_wdata_ready),
    .rdata_valid            (mem2_rdata_valid),
    .slice_wr_valid         (slice_wr_valid[2]),
    .slice_rd_valid         (slice_rd_valid[2]),
    .slice_rsp_ready        (slice_rsp_ready[2]),
    .slice_cmd_ready        (slice_cmd_ready[2]),
    .slice_wpull_valid      (slice_wpull_valid[2]),
    .slice_wdata_ready      (slice_wdata_ready[2]),
    .slice_rdata_valid      (slice_rdata_valid[2]),
    .channel_open           (channel_open[2])
  );

  mds_slice u_slice2 (
    .clk_core         (slice_clk[2]),
    .rst_n            (slice_rst_n[2]),
    .ecc_enable       (slice_ecc_enable[2]),
    .wr_valid         (slice_wr_valid[2]),
    .wr_ready         (slice_wr_ready[2]),
    .wr_id            (wr_id),
    .wr_addr          (wr_addr),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .rd_valid         (slice_rd_valid[2]),
    .rd_ready         (slice_rd_ready[2]),
    .rd_id            (rd_id),
    .rd_addr          (rd_addr),
    .rd_tag           (rd_tag),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_ready        (slice_rsp_ready[2]),
    .rsp_last         (slice_rsp_last[2]),
    .rsp_data         (slice_rsp_data[2]),
    .rsp_id           (slice_rsp_id[2]),
    .rsp_tag          (slice_rsp_tag[2]),
    .rsp_status       (slice_rsp_status[2]),
    .idle             (slice_idle[2]),
    .ev_corrected     (slice_ev_corrected[2]),
    .ev_uncorrectable (slice_ev_uncorrectable[2]),
    .ev_tag_mismatch  (slice_ev_tag_mismatch[2]),
    .cmd_valid        (slice_cmd_valid[2]),
    .cmd_ready        (slice_cmd_ready[2]),
    .cmd_write        (slice_cmd_write[2]),
    .cmd_addr         (slice_cmd_addr[2]),
    .cmd_slot         (slice_cmd_slot[2]),
    .wpull_valid      (slice_wpull_valid[2]),
    .wpull_ready      (slice_wpull_ready[2]),
    .wpull_slot       (mem2_wpull_slot),
    .wdata_valid      (slice_wdata_valid[2]),
    .wdata_ready      (slice_wdata_ready[2]),
    .wdata_data       (slice_wdata_data[2]),
    .wdata_last       (slice_wdata_last[2]),
    .rdata_valid      (slice_rdata_valid[2]),
    .rdata_ready      (slice_rdata_ready[2]),
    .rdata_data       (mem2_rdata_data),
    .rdata_slot       (mem2_rdata_slot),
    .rdata_last       (mem2_rdata_last),
    .scan_en          (scan_en),
    .scan_in          (scan_in[32:25]),
    .scan_out         (slice_scan_out[2])
  );

  // Slice 3
  iso_clamps u_clamps3 (
    .clk_core               (clk_core),
    .rst                    (rst_core),
    .isolate                (isolate[3]),
    .test_mode              (test_mode),
    .slice_wr_ready         (slice_wr_ready[3]),
    .slice_rd_ready         (slice_rd_ready[3]),
    .slice_rsp_valid        (slice_rsp_valid[3]),
    .slice_rsp_last         (slice_rsp_last[3]),
    .slice_rsp_data         (slice_rsp_data[3]),
    .slice_rsp_id           (slice_rsp_id[3]),
    .slice_rsp_tag          (slice_rsp_tag[3]),
    .slice_rsp_status       (slice_rsp_status[3]),
    .slice_idle             (slice_idle[3]),
    .slice_ev_corrected     (slice_ev_corrected[3]),
    .slice_ev_uncorrectable (slice_ev_uncorrectable[3]),
    .slice_ev_tag_mismatch  (slice_ev_tag_mismatch[3]),
    .slice_cmd_valid        (slice_cmd_valid[3]),
    .slice_cmd_write        (slice_cmd_write[3]),
    .slice_cmd_addr         (slice_cmd_addr[3]),
    .slice_cmd_slot         (slice_cmd_slot[3]),
    .slice_wpull_ready      (slice_wpull_ready[3]),
    .slice_wdata_valid      (slice_wdata_valid[3]),
    .slice_wdata_data       (slice_wdata_data[3]),
    .slice_wdata_last       (slice_wdata_last[3]),
    .slice_rdata_ready      (slice_rdata_ready[3]),
    .slice_scan_out         (slice_scan_out[3]),
    .wr_ready               (wr_ready[3]),
    .rd_ready               (rd_ready[3]),
    .rsp_valid              (rsp_valid[3]),
    .rsp_last               (rsp_last[3]),
    .rsp_data               (rsp_data[3]),
    .rsp_id                 (rsp_id[3]),
    .rsp_tag                (rsp_tag[3]),
    .rsp_status             (rsp_status[3]),
    .idle                   (idle[3]),
    .ev_corrected           (ev_corrected[3]),
    .ev_uncorrectable       (ev_uncorrectable[3]),
    .ev_tag_mismatch        (ev_tag_mismatch[3]),
    .cmd_valid              (mem3_cmd_valid),
    .cmd_write              (mem3_cmd_write),
    .cmd_addr               (mem3_cmd_addr),
    .cmd_slot               (mem3_cmd_slot),
    .wpull_ready            (mem3_wpull_ready),
    .wdata_valid            (mem3_wdata_valid),
    .wdata_data             (mem3_wdata_data),
    .wdata_last             (mem3_wdata_last),
    .rdata_ready            (mem3_rdata_ready),
    .scan_out               (scan_out[40:33]),
    .wr_valid               (wr_valid[3]),
    .rd_valid               (rd_valid[3]),
    .rsp_ready              (rsp_ready[3]),
    .cmd_ready              (mem3_cmd_ready),
    .wpull_valid            (mem3_wpull_valid),
    .wdata_ready            (mem3_wdata_ready),
    .rdata_valid            (mem3_rdata_valid),
    .slice_wr_valid         (slice_wr_valid[3]),
    .slice_rd_valid         (slice_rd_valid[3]),
    .slice_rsp_ready        (slice_rsp_ready[3]),
    .slice_cmd_ready        (slice_cmd_ready[3]),
    .slice_wpull_valid      (slice_wpull_valid[3]),
    .slice_wdata_ready      (slice_wdata_ready[3]),
    .slice_rdata_valid      (slice_rdata_valid[3]),
    .channel_open           (channel_open[3])
  );

  mds_slice u_slice3 (
    .clk_core         (slice_clk[3]),
    .rst_n            (slice_rst_n[3]),
    .ecc_enable       (slice_ecc_enable[3]),
    .wr_valid         (slice_wr_valid[3]),
    .wr_ready         (slice_wr_ready[3]),
    .wr_id            (wr_id),
    .wr_addr          (wr_addr),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .rd_valid         (slice_rd_valid[3]),
    .rd_ready         (slice_rd_ready[3]),
    .rd_id            (rd_id),
    .rd_addr          (rd_addr),
    .rd_tag           (rd_tag),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_ready        (slice_rsp_ready[3]),
    .rsp_last         (slice_rsp_last[3]),
    .rsp_data         (slice_rsp_data[3]),
    .rsp_id           (slice_rsp_id[3]),
    .rsp_tag          (slice_rsp_tag[3]),
    .rsp_status       (slice_rsp_status[3]),
    .idle             (slice_idle[3]),
    .ev_corrected     (slice_ev_corrected[3]),
    .ev_uncorrectable (slice_ev_uncorrectable[3]),
    .ev_tag_mismatch  (slice_ev_tag_mismatch[3]),
    .cmd_valid        (slice_cmd_valid[3]),
    .cmd_ready        (slice_cmd_ready[3]),
    .cmd_write        (slice_cmd_write[3]),
    .cmd_addr         (slice_cmd_addr[3]),
    .cmd_slot         (slice_cmd_slot[3]),
    .wpull_valid      (slice_wpull_valid[3]),
    .wpull_ready      (slice_wpull_ready[3]),
    .wpull_slot       (mem3_wpull_slot),
    .wdata_valid      (slice_wdata_valid[3]),
    .wdata_ready      (slice_wdata_ready[3]),
    .wdata_data       (slice_wdata_data[3]),
    .wdata_last       (slice_wdata_last[3]),
    .rdata_valid      (slice_rdata_valid[3]),
    .rdata_ready      (slice_rdata_ready[3]),
    .rdata_data       (mem3_rdata_data),
    .rdata_slot       (mem3_rdata_slot),
    .rdata_last       (mem3_rdata_last),
    .scan_en          (scan_en),
    .scan_in          (scan_in[40:33]),
    .scan_out         (slice_scan_out[3])
  );

  // Leave the top's own chains open until scan insertion
  assign scan_out[8:0] = 9'd0;

endmodule
