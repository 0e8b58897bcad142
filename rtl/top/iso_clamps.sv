// Isolation clamps of one slice

module iso_clamps (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         isolate,
  input  logic         test_mode,

  // Slice outputs
  input  logic         slice_wr_ready,
  input  logic         slice_rd_ready,
  input  logic         slice_rsp_valid,
  input  logic         slice_rsp_last,
  input  logic [255:0] slice_rsp_data,
  input  logic [7:0]   slice_rsp_id,
  input  logic [15:0]  slice_rsp_tag,
  input  logic [3:0]   slice_rsp_status,
  input  logic         slice_idle,
  input  logic         slice_ev_corrected,
  input  logic         slice_ev_uncorrectable,
  input  logic         slice_ev_tag_mismatch,
  input  logic         slice_cmd_valid,
  input  logic         slice_cmd_write,
  input  logic [29:0]  slice_cmd_addr,
  input  logic [5:0]   slice_cmd_slot,
  input  logic         slice_wpull_ready,
  input  logic         slice_wdata_valid,
  input  logic [319:0] slice_wdata_data,
  input  logic         slice_wdata_last,
  input  logic         slice_rdata_ready,
  input  logic [7:0]   slice_scan_out,

  // Clamped copies
  output logic         wr_ready,
  output logic         rd_ready,
  output logic         rsp_valid,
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
  output logic         cmd_write,
  output logic [29:0]  cmd_addr,
  output logic [5:0]   cmd_slot,
  output logic         wpull_ready,
  output logic         wdata_valid,
  output logic [319:0] wdata_data,
  output logic         wdata_last,
  output logic         rdata_ready,
  output logic [7:0]   scan_out,

  // Handshakes into the slice
  input  logic         wr_valid,
  input  logic         rd_valid,
  input  logic         rsp_ready,
  input  logic         cmd_ready,
  input  logic         wpull_valid,
  input  logic         wdata_ready,
  input  logic         rdata_valid,
  output logic         slice_wr_valid,
  output logic         slice_rd_valid,
  output logic         slice_rsp_ready,
  output logic         slice_cmd_ready,
  output logic         slice_wpull_valid,
  output logic         slice_wdata_ready,
  output logic         slice_rdata_valid,
  output logic         channel_open
);

  localparam int NORTH = 296;
  localparam int EVENT = 3;
  localparam int COMMAND = 38;
  localparam int WRITE = 322;
  localparam int SOUTH = 2;
  localparam int GROUP = 32;
  localparam int NORTH_GROUPS = (NORTH + GROUP - 1) / GROUP;
  localparam int COMMAND_GROUPS = (COMMAND + GROUP - 1) / GROUP;
  localparam int WRITE_GROUPS = (WRITE + GROUP - 1) / GROUP;

  logic [NORTH_GROUPS-1:0]   north_copy;
  logic                      south_copy;
  logic [COMMAND_GROUPS-1:0] south_command_open;
  logic [WRITE_GROUPS-1:0]   south_write_open;
  logic                      gate_north_copy;
  logic                      gate_south_copy;
  logic                      gate_command_open;
  logic                      gate_write_open;
  logic                      command_waits;
  logic                      write_waits;
  logic [NORTH_GROUPS-1:0]   north_pass;
  logic                      south_pass;
  logic [COMMAND_GROUPS-1:0] command_pass;
  logic [WRITE_GROUPS-1:0]   write_pass;
  logic                      gate_north_pass;
  logic                      gate_south_pass;
  logic                      gate_command_pass;
  logic                      gate_write_pass;
  logic [NORTH-1:0]          north_raw;
  logic [NORTH-1:0]          north_clamped;
  logic [EVENT-1:0]          event_raw;
  logic [EVENT-1:0]          event_clamped;
  logic                      event_pass;
  logic [COMMAND-1:0]        command_raw;
  logic [COMMAND-1:0]        command_clamped;
  logic [WRITE-1:0]          write_raw;
  logic [WRITE-1:0]          write_clamped;
  logic [SOUTH-1:0]          south_raw;
  logic [SOUTH-1:0]          south_clamped;
  logic [2:0]                north_handshake;
  logic [2:0]                north_gated;
  logic [3:0]                south_handshake;
  logic [3:0]                south_gated;
  logic [3:0]                south_gate_pass;

  // Copy the synchronised isolate bit beside each group of clamps. Every copy, and the clock gate's
  // copy in slice_clock, is one flop after the synchroniser, so the clamps and the slice clock
  // switch at the same edge. A reset isolates at once, as the synchroniser does.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      north_copy <= '1;
      south_copy <= 1'b1;
      gate_north_copy <= 1'b1;
      gate_south_copy <= 1'b1;
    end else begin
      north_copy <= {NORTH_GROUPS{isolate}};
      south_copy <= isolate;
      gate_north_copy <= isolate;
      gate_south_copy <= isolate;
    end
  end

  // Keep the command and write data channels open past isolation while they offer a transfer that
  // the memory side has not taken, and close each at its transfer. A closed channel looks at no
  // slice output, because an isolated slice's outputs are unknown once its rail is off.
  assign command_waits = slice_cmd_valid & ~cmd_ready;
  assign write_waits = slice_wdata_valid & ~wdata_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      south_command_open <= '0;
      south_write_open <= '0;
      gate_command_open <= 1'b0;
      gate_write_open <= 1'b0;
    end else begin
      for (int g = 0; g < COMMAND_GROUPS; g++) begin
        south_command_open[g] <= ~isolate | (south_command_open[g] & command_waits);
      end
      for (int g = 0; g < WRITE_GROUPS; g++) begin
        south_write_open[g] <= ~isolate | (south_write_open[g] & write_waits);
      end
      gate_command_open <= ~isolate | (gate_command_open & command_waits);
      gate_write_open <= ~isolate | (gate_write_open & write_waits);
    end
  end

  // Run the slice clock while either channel is open
  assign channel_open = gate_command_open | gate_write_open;

  // Open the clamps unless isolated, and always in test mode
  assign north_pass = ~(north_copy & {NORTH_GROUPS{~test_mode}});
  assign south_pass = ~(south_copy & ~test_mode);
  assign command_pass = south_command_open | {COMMAND_GROUPS{test_mode}};
  assign write_pass = south_write_open | {WRITE_GROUPS{test_mode}};
  assign gate_north_pass = ~(gate_north_copy & ~test_mode);
  assign gate_south_pass = ~(gate_south_copy & ~test_mode);
  assign gate_command_pass = gate_command_open | test_mode;
  assign gate_write_pass = gate_write_open | test_mode;

  // Clamp the top-side outputs to 0
  assign north_raw = {slice_wr_ready, slice_rd_ready,
                      slice_rsp_valid, slice_rsp_last, slice_rsp_data, slice_rsp_id, slice_rsp_tag, slice_rsp_status,
                      slice_scan_out};

  for (genvar i = 0; i < NORTH; i++) begin : g_clamp_north
    AND2x2_ASAP7_75t_R u_and (
      .A (north_raw[i]),
      .B (north_pass[i / GROUP]),
      .Y (north_clamped[i])
    );
  end

  assign {wr_ready, rd_ready,
          rsp_valid, rsp_last, rsp_data, rsp_id, rsp_tag, rsp_status,
          scan_out} = north_clamped;

  // Pass the event outputs while the slice clock runs, so that no line decoded while a channel is
  // open goes uncounted. An event of the last clocked cycle stays on its flop and counts on reopening.
  assign event_raw = {slice_ev_corrected, slice_ev_uncorrectable, slice_ev_tag_mismatch};
  assign event_pass = gate_north_pass | channel_open;

  for (genvar i = 0; i < EVENT; i++) begin : g_clamp_event
    AND2x2_ASAP7_75t_R u_and (
      .A (event_raw[i]),
      .B (event_pass),
      .Y (event_clamped[i])
    );
  end

  assign {ev_corrected, ev_uncorrectable, ev_tag_mismatch} = event_clamped;

  // Clamp the memory-side outputs to 0, the command and write data channels once they close
  assign command_raw = {slice_cmd_valid, slice_cmd_write, slice_cmd_addr, slice_cmd_slot};

  for (genvar i = 0; i < COMMAND; i++) begin : g_clamp_command
    AND2x2_ASAP7_75t_R u_and (
      .A (command_raw[i]),
      .B (command_pass[i / GROUP]),
      .Y (command_clamped[i])
    );
  end

  assign {cmd_valid, cmd_write, cmd_addr, cmd_slot} = command_clamped;

  assign write_raw = {slice_wdata_valid, slice_wdata_data, slice_wdata_last};

  for (genvar i = 0; i < WRITE; i++) begin : g_clamp_write
    AND2x2_ASAP7_75t_R u_and (
      .A (write_raw[i]),
      .B (write_pass[i / GROUP]),
      .Y (write_clamped[i])
    );
  end

  assign {wdata_valid, wdata_data, wdata_last} = write_clamped;

  assign south_raw = {slice_wpull_ready, slice_rdata_ready};

  for (genvar i = 0; i < SOUTH; i++) begin : g_clamp_south
    AND2x2_ASAP7_75t_R u_and (
      .A (south_raw[i]),
      .B (south_pass),
      .Y (south_clamped[i])
    );
  end

  assign {wpull_ready, rdata_ready} = south_clamped;

  // Clamp idle to 1
  OR2x2_ASAP7_75t_R u_idle (
    .A (slice_idle),
    .B (~gate_north_pass),
    .Y (idle)
  );

  // Hold every valid and ready into the slice low, but the ready of an open channel
  assign north_handshake = {wr_valid, rd_valid, rsp_ready};

  for (genvar i = 0; i < 3; i++) begin : g_gate_north
    AND2x2_ASAP7_75t_R u_and (
      .A (north_handshake[i]),
      .B (gate_north_pass),
      .Y (north_gated[i])
    );
  end

  assign {slice_wr_valid, slice_rd_valid, slice_rsp_ready} = north_gated;

  assign south_handshake = {cmd_ready, wpull_valid, wdata_ready, rdata_valid};
  assign south_gate_pass = {gate_command_pass, gate_south_pass, gate_write_pass, gate_south_pass};

  for (genvar i = 0; i < 4; i++) begin : g_gate_south
    AND2x2_ASAP7_75t_R u_and (
      .A (south_handshake[i]),
      .B (south_gate_pass[i]),
      .Y (south_gated[i])
    );
  end

  assign {slice_cmd_ready, slice_wpull_valid, slice_wdata_ready, slice_rdata_valid} = south_gated;

endmodule
