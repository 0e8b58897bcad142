// Line corrector

module corrector (
  input  logic         clk_core,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] err_data,
  input  logic [15:0]  err_tag,
  input  logic         in_corrected,
  input  logic         in_tag_error,
  input  logic         in_uncorrectable,
  input  logic [5:0]   in_slot,

  output logic         half0_ce,
  output logic         half0_we,
  output logic         half1_ce,
  output logic         half1_we,
  output logic         status_ce,
  output logic         status_we,
  output logic [5:0]   slot,
  output logic [255:0] wdata,
  output logic [20:0]  status_wdata,
  input  logic         grant,
  input  logic [255:0] half0_rdata,
  input  logic [255:0] half1_rdata,
  input  logic [20:0]  status_rdata,

  output logic         done,
  output logic [5:0]   done_slot,
  output logic         ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_tag_mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    READ0,
    CAPTURE0,
    WRITE0,
    READ1,
    CAPTURE1,
    WRITE1
  } state_t;

  state_t       state;
  logic [5:0]   line_slot;
  logic [3:0]   line_status;
  logic         data_kept;
  logic [15:0]  stored_tag;
  logic [255:0] fixed;
  logic         half1_early;
  logic         status_written;
  logic         finish;

  // Step through read, fix and write of each half. Half 1 is read while half 0 is
  // captured, where its SRAM is free, and captured while half 0 is written; a half 1
  // word that finds the half 0 write refused is dropped and read again.
  assign status_written = state == WRITE0 && grant;
  assign finish = (state == WRITE1 && grant) || (status_written && data_kept);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= READ0;
          end
        end
        READ0: begin
          if (grant) begin
            state <= CAPTURE0;
          end
        end
        CAPTURE0: begin
          state <= WRITE0;
        end
        WRITE0: begin
          if (grant) begin
            state <= data_kept ? IDLE : half1_early ? WRITE1 : READ1;
          end
        end
        READ1: begin
          if (grant) begin
            state <= CAPTURE1;
          end
        end
        CAPTURE1: begin
          state <= WRITE1;
        end
        WRITE1: begin
          if (grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the line's slot and status; an uncorrectable line keeps its data
  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      line_slot   <= in_slot;
      data_kept   <= in_uncorrectable;
      line_status <= in_uncorrectable ? 4'b0010 : {1'b0, in_tag_error, 1'b0, in_corrected};
    end
  end

  // Track an early read of half 1
  always_ff @(posedge clk_core) begin
    if (rst) begin
      half1_early <= 1'b0;
    end else if (state == CAPTURE0) begin
      half1_early <= grant && !data_kept;
    end else if (state == WRITE0 && !grant) begin
      half1_early <= 1'b0;
    end
  end

  // Apply the error values to the half just read
  always_ff @(posedge clk_core) begin
    if (state == CAPTURE0) begin
      fixed      <= half0_rdata ^ err_data[255:0];
      stored_tag <= status_rdata[15:0] ^ err_tag;
    end else if (state == CAPTURE1 || (status_written && half1_early)) begin
      fixed <= half1_rdata ^ err_data[511:256];
    end
  end

  // Release the error vector once both halves have used it
  assign in_ready = state == CAPTURE1 || (status_written && (data_kept || half1_early));

  // Request the read queue SRAMs
  assign half0_ce     = (state == READ0 || state == WRITE0) && !data_kept;
  assign half0_we     = state == WRITE0;
  assign half1_ce     = state == READ1 || state == WRITE1 || (state == CAPTURE0 && !data_kept);
  assign half1_we     = state == WRITE1;
  assign status_ce    = state == READ0 || state == WRITE0;
  assign status_we    = state == WRITE0;
  assign slot         = line_slot;
  assign wdata        = fixed;
  assign status_wdata = {1'b0, line_status, stored_tag};

  // Report the line ready with its last write, and count its status
  assign done      = finish;
  assign done_slot = line_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_tag_mismatch  <= 1'b0;
    end else begin
      ev_corrected     <= status_written && line_status[0];
      ev_uncorrectable <= status_written && line_status[1];
      ev_tag_mismatch  <= status_written && line_status[2];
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
  error_held: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen)
    state inside {READ0, CAPTURE0, READ1, CAPTURE1} || (state == WRITE0 && (data_kept || half1_early))
    |-> in_valid && in_slot == line_slot)
    else $error("error vector of slot %0d dropped before use", line_slot);
`endif

endmodule
