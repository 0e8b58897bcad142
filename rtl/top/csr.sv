// Register block

module csr (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        clk_core,
  input  logic        rst_core,

  // Register port
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // Control bits in clk_core, and the slice bits in clk_csr for synchronisers beside the slices
  output logic        quiesce,
  output logic        ecc_enable,
  output logic [3:0]  isolate_csr,
  output logic [3:0]  slice_reset_csr,

  // Status in clk_core
  input  logic        stopped,
  input  logic [3:0]  pending,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  ev_corrected,
  input  logic [3:0]  ev_uncorrectable,
  input  logic [3:0]  ev_tag_mismatch
);

  // Register port, clk_csr

  logic        req_in;
  logic        write_in;
  logic [7:0]  addr_in;
  logic [11:0] wdata_in;
  logic        access;
  logic [31:0] read_data;

  logic        ctrl_quiesce;
  logic        ctrl_ecc_enable;
  logic [3:0]  ctrl_isolate;
  logic [3:0]  ctrl_slice_reset;
  logic [3:0]  idle_csr;

  logic [3:0][2:0][15:0] shadow;

  logic        clear_write;
  logic [3:0]  clear_bits;
  logic [3:0]  clear_next;
  logic [3:0]  clear_sent;
  logic [3:0]  clear_landing;
  logic [3:0]  clear_pending;
  logic        read_masked;
  (* keep *) logic read_clear;

  // Capture the port
  always_ff @(posedge clk_csr) begin
    write_in <= csr_write;
    addr_in <= csr_addr;
    wdata_in <= csr_wdata[11:0];
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      req_in <= 1'b0;
    end else begin
      req_in <= csr_req;
    end
  end

  // Take one access for each rise of the request
  assign access = req_in & ~csr_ack;

  // Decode the read address
  always_comb begin
    read_data = 32'd0;
    if (addr_in == 8'h00) begin
      read_data = {20'd0, ctrl_slice_reset, ctrl_isolate, 2'b00, ctrl_ecc_enable, ctrl_quiesce};
    end
    if (addr_in == 8'h01) begin
      read_data = {28'd0, idle_csr};
    end
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 3; t++) begin
        if (addr_in[7:4] == 4'h1 && addr_in[3:2] == k[1:0] && addr_in[1:0] == t[1:0]) begin
          read_data = {16'd0, shadow[k][t]};
        end
      end
    end
  end

  // Read a counter of a slice with a clear in flight as 0. The term is a net of its own, so that
  // it joins the read data's reset.
  assign read_masked = addr_in[7:4] == 4'h1 && addr_in[1:0] != 2'b11 && clear_pending[addr_in[3:2]];
  assign read_clear = rst_csr | (access & read_masked);

  always_ff @(posedge clk_csr) begin
    if (read_clear) begin
      csr_rdata <= 32'd0;
    end else if (access) begin
      csr_rdata <= read_data;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      csr_ack <= 1'b0;
      ctrl_quiesce <= 1'b1;
      ctrl_ecc_enable <= 1'b1;
      ctrl_isolate <= 4'b1111;
      ctrl_slice_reset <= 4'b0000;
    end else begin
      if (access) begin
        csr_ack <= 1'b1;
      end else if (!req_in) begin
        csr_ack <= 1'b0;
      end
      if (access && write_in && addr_in == 8'h00) begin
        ctrl_quiesce <= wdata_in[0];
        ctrl_ecc_enable <= wdata_in[1];
        ctrl_isolate <= wdata_in[7:4];
        ctrl_slice_reset <= wdata_in[11:8];
      end
    end
  end

  // Control bits into clk_core

  sync_2ff #(.RESET_VALUE(1'b1)) u_quiesce_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (ctrl_quiesce),
    .q   (quiesce)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_ecc_enable_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (ctrl_ecc_enable),
    .q   (ecc_enable)
  );

  // Pass the slice bits on in clk_csr, for the synchronisers beside each slice
  assign isolate_csr = ctrl_isolate;
  assign slice_reset_csr = ctrl_slice_reset;

  // Status, clk_core

  logic [3:0]            idle_in;
  logic [3:0][2:0]       event_in;
  logic [3:0]            idle_core;
  logic [3:0][2:0][15:0] counter;
  logic [3:0][2:0][15:0] holding;
  logic                  request_core;
  logic                  ack;
  logic                  capture;
  logic                  request;
  logic                  started;
  logic                  ack_csr;
  logic                  copy;
  logic                  holding_ack;
  logic                  fresh;
  (* keep *) logic [3:0] counter_clear;

  // Capture the slice outputs
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      idle_in <= 4'd0;
      event_in <= '0;
      idle_core <= 4'd0;
    end else begin
      idle_in <= slice_idle;
      for (int k = 0; k < 4; k++) begin
        event_in[k] <= {ev_tag_mismatch[k], ev_uncorrectable[k], ev_corrected[k]};
      end
      idle_core <= {4{stopped}} & ~pending & idle_in;
    end
  end

  // Clear a slice's counters at the capture that answers a request carrying its clear. The term
  // is a net of its own, so that it joins the counters' reset.
  for (genvar k = 0; k < 4; k++) begin : g_clear
    assign counter_clear[k] = rst_core | (capture & clear_sent[k]);
  end

  // Count the status events, saturating; an event in the cycle of a clear is dropped
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (counter_clear[k]) begin
        counter[k] <= '0;
      end else begin
        for (int t = 0; t < 3; t++) begin
          if (event_in[k][t] && counter[k][t] != 16'hffff) begin
            counter[k][t] <= counter[k][t] + 16'd1;
          end
        end
      end
    end
  end

  // Answer each toggle of the request with a fresh capture of the counters
  assign capture = (request_core != ack) & ~rst_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= request_core;
    end
  end

  // Leave the holding registers out of the reset, so that they change only under the handshake
  // Keep the answered request beside the counts, so that the register side can tell a copy of a
  // capture from one that a core reset acknowledged
  always_ff @(posedge clk_core) begin
    if (capture) begin
      holding <= counter;
      holding_ack <= request_core;
    end
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (request),
    .q   (request_core)
  );

  // Status into clk_csr

  sync_2ff #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk (clk_csr),
    .rst (rst_csr),
    .d   (ack),
    .q   (ack_csr)
  );

  for (genvar k = 0; k < 4; k++) begin : g_idle
    sync_2ff #(.RESET_VALUE(1'b0)) u_idle_sync (
      .clk (clk_csr),
      .rst (rst_csr),
      .d   (idle_core[k]),
      .q   (idle_csr[k])
    );
  end

  // Copy the holding registers only while the acknowledge matches the request, when the
  // core side is not loading them
  assign copy = started & (ack_csr == request);

  // Start after a reset with a request that differs from the acknowledge, so that the first
  // copy follows a capture
  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      request <= 1'b0;
      started <= 1'b0;
    end else if (!started) begin
      request <= ~ack_csr;
      started <= 1'b1;
    end else if (copy) begin
      request <= ~request;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      shadow <= '0;
    end else if (copy) begin
      shadow <= holding;
    end
  end

  // Counter clears, clk_csr

  assign clear_write = access & write_in & (addr_in == 8'h02);
  assign clear_bits = clear_write ? wdata_in[3:0] : 4'd0;
  assign clear_pending = clear_next | clear_sent | clear_landing;

  // A copy is fresh when a capture answered its request. A core reset acknowledges a request
  // without a capture, and the copy then carries the older counts.
  assign fresh = holding_ack == request;

  // Move the clears along the handshake. The sent mask rides the outstanding request and stays
  // stable until its copy. It then waits one more fresh copy as landing, because the capture that
  // applies a clear still holds the counts from before it. A stale copy sends the mask again.
  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      clear_next <= 4'd0;
      clear_sent <= 4'd0;
      clear_landing <= 4'b1111;
    end else if (copy && fresh) begin
      clear_next <= 4'd0;
      clear_sent <= clear_next | clear_bits;
      clear_landing <= clear_sent;
    end else if (copy) begin
      clear_next <= 4'd0;
      clear_sent <= clear_sent | clear_next | clear_bits;
    end else begin
      clear_next <= clear_next | clear_bits;
    end
  end

endmodule
