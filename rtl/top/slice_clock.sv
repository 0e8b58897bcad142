// Slice clocks and resets

module slice_clock (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [3:0] isolate_csr,
  input  logic [3:0] slice_reset_csr,
  input  logic       ecc_enable,
  input  logic [3:0] channel_open,
  output logic [3:0] isolate,
  output logic [3:0] slice_ecc_enable,
  output logic [3:0] slice_clk,
  output logic [3:0] slice_rst_n
);

  logic [3:0] slice_reset;
  logic [3:0] isolate_copy;
  logic [3:0] slice_reset_copy;
  logic [3:0] enable;

  // Synchronise each slice's control bits into clk_core. The synchronisers stand apart from the
  // register block, so that each can be placed beside its slice.
  for (genvar k = 0; k < 4; k++) begin : g_control
    sync_2ff #(.RESET_VALUE(1'b1)) u_isolate_sync (
      .clk (clk_core),
      .rst (rst),
      .d   (isolate_csr[k]),
      .q   (isolate[k])
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_slice_reset_sync (
      .clk (clk_core),
      .rst (rst),
      .d   (slice_reset_csr[k]),
      .q   (slice_reset[k])
    );
  end

  // Copy the synchronised bits beside each slice. The isolate copy is one flop after the
  // synchroniser, as the clamp enables are, so that the clock gate and the clamps switch at the same
  // edge. The ECC enable copies switch together too.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      isolate_copy <= 4'hf;
      slice_reset_copy <= 4'h0;
      slice_ecc_enable <= 4'hf;
    end else begin
      isolate_copy <= isolate;
      slice_reset_copy <= slice_reset;
      slice_ecc_enable <= {4{ecc_enable}};
    end
  end

  // Hold a slice in reset for a core reset or its own bit
  always_ff @(posedge clk_core) begin
    slice_rst_n <= ~(slice_reset_copy | {4{rst}});
  end

  // Keep the clock running while a slice is in reset, so that its synchronous reset takes effect, and
  // while an isolated slice still offers a command or write beat, so that it sees the transfer
  assign enable = ~isolate_copy | channel_open | slice_reset_copy | ~slice_rst_n | {4{rst}};

  // Gate each slice clock
  for (genvar k = 0; k < 4; k++) begin : g_slice
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[k])
    );
  end

endmodule
