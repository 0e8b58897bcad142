// Four-state reset check of the slice netlist

`timescale 1ns/1ps

module tb;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 16;

  logic clk_core = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;

  logic rst_n = 1'b0;

  mds_slice dut (
    .clk_core(clk_core), .rst_n(rst_n), .ecc_enable(1'b1),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(),
    .wr_valid(1'b0), .wr_ready(), .wr_id(8'd0), .wr_addr(30'd0), .wr_tag(16'd0), .wr_data(512'd0),
    .rd_valid(1'b0), .rd_ready(), .rd_id(8'd0), .rd_addr(30'd0), .rd_tag(16'd0),
    .rsp_valid(), .rsp_ready(1'b1), .rsp_last(), .rsp_data(), .rsp_id(), .rsp_tag(), .rsp_status(),
    .idle(), .ev_corrected(), .ev_uncorrectable(), .ev_tag_mismatch(),
    .cmd_valid(), .cmd_ready(1'b1), .cmd_write(), .cmd_addr(), .cmd_slot(),
    .wpull_valid(1'b0), .wpull_ready(), .wpull_slot(6'd0),
    .wdata_valid(), .wdata_ready(1'b1), .wdata_data(), .wdata_last(),
    .rdata_valid(1'b0), .rdata_ready(), .rdata_data(320'd0), .rdata_slot(6'd0), .rdata_last(1'b0)
  );

  state_view view ();

  bit checking = 1'b0;
  longint cycle = 0;
  int checked_cycles = 0;
  int unknown_samples = 0;
  bit reported [string];

  always @(posedge clk_core) cycle++;

  // Control outputs, from the first edge after the reset
  initial begin
    forever begin
      @(posedge clk_core);
      #0.45;
      if (checking) begin
        checked_cycles++;
        for (int index = 0; index < $bits(view.control_q); index++) begin
          if ($isunknown(view.control_q[index])) begin
            if (!reported.exists(view.control_name[index])) begin
              $display("reset: cycle %0d: %s is unknown", cycle, view.control_name[index]);
              reported[view.control_name[index]] = 1'b1;
            end
            unknown_samples++;
          end
        end
      end
    end
  end

  initial begin
    automatic int flop_unknown = 0;

    $display("reset: %0d control outputs checked:", $bits(view.control_q));
    for (int index = 0; index < $bits(view.control_q); index++) begin
      $display("reset:   %s", view.control_name[index]);
    end

    // Reset held for the specification's 16 cycles from an unknown start
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;
    $display("reset: rst_n released at cycle %0d, outputs checked from the next edge", cycle);
    repeat (300) @(posedge clk_core);
    checking = 1'b0;

    foreach (view.flop_q[index]) flop_unknown += $isunknown(view.flop_q[index]);
    $display("reset: %0d cycles checked, %0d control outputs unknown in %0d samples, %0d of %0d flops unknown at the end",
             checked_cycles, reported.num(), unknown_samples, flop_unknown, $bits(view.flop_q));
    if (unknown_samples == 0 && checked_cycles > 0) begin
      $display("PASS reset: %0d control outputs known from the first cycle after reset", $bits(view.control_q));
    end else begin
      $display("FAIL reset: %0d control outputs unknown after reset", reported.num());
      $error("reset check failed");
    end
    $finish;
  end

endmodule
