// Scan shift through every chain

`timescale 1ns/1ps

module tb;
  import scan_setup::*;

  localparam real PERIOD = 10.0;
  localparam int RUNS = 56;
  localparam int SHIFTS = 2 * LONGEST + RUNS + 64;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  bit   pattern [CHAINS][SHIFTS + 1];
  logic observed [CHAINS][SHIFTS + 1];

  // Both clocks in phase, so that every chain shifts at the same time
  always begin
    #(PERIOD / 2);
    clk_core = ~clk_core;
    clk_csr = ~clk_csr;
  end

`ifdef SCAN_TOP
  mds_top dut (
    .clk_core(clk_core), .clk_csr(clk_csr), .rst_core_n(1'b1), .rst_csr_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .host_wr_valid(1'b0), .host_wr_ready(), .host_wr_id(8'd0), .host_wr_addr(32'd0),
    .host_wr_tag(16'd0), .host_wr_data(512'd0),
    .host_rd_valid(1'b0), .host_rd_ready(), .host_rd_id(8'd0), .host_rd_addr(32'd0), .host_rd_tag(16'd0),
    .host_rsp_valid(), .host_rsp_ready(1'b0), .host_rsp_id(), .host_rsp_data(), .host_rsp_tag(),
    .host_rsp_status(),
    .host_cpl_valid(), .host_cpl_ready(1'b0), .host_cpl_id(),
    .mem0_cmd_valid(), .mem0_cmd_ready(1'b0), .mem0_cmd_write(), .mem0_cmd_addr(), .mem0_cmd_slot(),
    .mem0_wpull_valid(1'b0), .mem0_wpull_ready(), .mem0_wpull_slot(6'd0),
    .mem0_wdata_valid(), .mem0_wdata_ready(1'b0), .mem0_wdata_data(), .mem0_wdata_last(),
    .mem0_rdata_valid(1'b0), .mem0_rdata_ready(), .mem0_rdata_data(320'd0), .mem0_rdata_slot(6'd0),
    .mem0_rdata_last(1'b0),
    .mem1_cmd_valid(), .mem1_cmd_ready(1'b0), .mem1_cmd_write(), .mem1_cmd_addr(), .mem1_cmd_slot(),
    .mem1_wpull_valid(1'b0), .mem1_wpull_ready(), .mem1_wpull_slot(6'd0),
    .mem1_wdata_valid(), .mem1_wdata_ready(1'b0), .mem1_wdata_data(), .mem1_wdata_last(),
    .mem1_rdata_valid(1'b0), .mem1_rdata_ready(), .mem1_rdata_data(320'd0), .mem1_rdata_slot(6'd0),
    .mem1_rdata_last(1'b0),
    .mem2_cmd_valid(), .mem2_cmd_ready(1'b0), .mem2_cmd_write(), .mem2_cmd_addr(), .mem2_cmd_slot(),
    .mem2_wpull_valid(1'b0), .mem2_wpull_ready(), .mem2_wpull_slot(6'd0),
    .mem2_wdata_valid(), .mem2_wdata_ready(1'b0), .mem2_wdata_data(), .mem2_wdata_last(),
    .mem2_rdata_valid(1'b0), .mem2_rdata_ready(), .mem2_rdata_data(320'd0), .mem2_rdata_slot(6'd0),
    .mem2_rdata_last(1'b0),
    .mem3_cmd_valid(), .mem3_cmd_ready(1'b0), .mem3_cmd_write(), .mem3_cmd_addr(), .mem3_cmd_slot(),
    .mem3_wpull_valid(1'b0), .mem3_wpull_ready(), .mem3_wpull_slot(6'd0),
    .mem3_wdata_valid(), .mem3_wdata_ready(1'b0), .mem3_wdata_data(), .mem3_wdata_last(),
    .mem3_rdata_valid(1'b0), .mem3_rdata_ready(), .mem3_rdata_data(320'd0), .mem3_rdata_slot(6'd0),
    .mem3_rdata_last(1'b0),
    .csr_req(1'b0), .csr_ack(), .csr_write(1'b0), .csr_addr(8'd0), .csr_wdata(32'd0), .csr_rdata()
  );
`else
  mds_slice dut (
    .clk_core(clk_core), .rst_n(1'b1), .ecc_enable(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .wr_valid(1'b0), .wr_ready(), .wr_id(8'd0), .wr_addr(30'd0), .wr_tag(16'd0), .wr_data(512'd0),
    .rd_valid(1'b0), .rd_ready(), .rd_id(8'd0), .rd_addr(30'd0), .rd_tag(16'd0),
    .rsp_valid(), .rsp_ready(1'b0), .rsp_last(), .rsp_data(), .rsp_id(), .rsp_tag(), .rsp_status(),
    .idle(), .ev_corrected(), .ev_uncorrectable(), .ev_tag_mismatch(),
    .cmd_valid(), .cmd_ready(1'b0), .cmd_write(), .cmd_addr(), .cmd_slot(),
    .wpull_valid(1'b0), .wpull_ready(), .wpull_slot(6'd0),
    .wdata_valid(), .wdata_ready(1'b0), .wdata_data(), .wdata_last(),
    .rdata_valid(1'b0), .rdata_ready(), .rdata_data(320'd0), .rdata_slot(6'd0), .rdata_last(1'b0)
  );
`endif

  scan_view view ();

  // Build each chain's pattern: a run of zeros, a run of ones, an alternating run, then random bits
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        if (shift < 16) pattern[chain][shift] = 1'b0;
        else if (shift < 32) pattern[chain][shift] = 1'b1;
        else if (shift < 48) pattern[chain][shift] = shift[0];
        else if (shift < RUNS) pattern[chain][shift] = 1'b0;
        else pattern[chain][shift] = $urandom_range(1);
      end
    end
  end

  // Shift: scan_out is read and scan_in set at the falling edge, half a period from each shift
  initial begin
    int measured;
    int checked;
    int mismatches;
    int order_faults;
    int failed_chains = 0;
    int flops = 0;
    logic expected;

    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[IN_BIT[chain]] = pattern[chain][0];
    end
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, LONGEST, SHIFTS, PERIOD);

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[OUT_BIT[chain]];
        scan_in[IN_BIT[chain]] = pattern[chain][shift];
      end
      if (shift % 500 == 0) begin
        $display("scan: %0d of %0d shifts", shift, SHIFTS);
      end
    end

    // Length: the first shift after which scan_out is known. Contents: every bit from then on.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      checked = 0;
      mismatches = 0;
      order_faults = 0;
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        if (measured < 0 && !$isunknown(observed[chain][shift])) begin
          measured = shift;
        end
      end
      for (int shift = LENGTH[chain]; shift <= SHIFTS; shift++) begin
        expected = pattern[chain][shift - LENGTH[chain]] ^ LENGTH[chain][0];
        checked++;
        if (observed[chain][shift] !== expected) begin
          if (mismatches < 3) begin
            $display("scan: chain %0d after shift %0d: scan_out %b, expected %b",
                     INDEX[chain], shift, observed[chain][shift], expected);
          end
          mismatches++;
        end
      end

      // Flop order: flop k holds the bit shifted in k shifts ago, inverted k + 1 times
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = pattern[chain][SHIFTS - 1 - position] ^ ~position[0];
        if (view.flop(chain, position) !== expected) begin
          if (order_faults < 3) begin
            $display("scan: chain %0d flop %0d holds %b, expected %b",
                     INDEX[chain], position, view.flop(chain, position), expected);
          end
          order_faults++;
        end
      end
      flops += LENGTH[chain];

      $display("scan: chain %0d length %0d measured %0d, %0d bits checked, %0d mismatches, %0d flops out of order",
               INDEX[chain], LENGTH[chain], measured, checked, mismatches, order_faults);
      if (measured != LENGTH[chain] || mismatches != 0 || order_faults != 0) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d shifts", CHAINS, flops, SHIFTS);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
