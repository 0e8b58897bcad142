// Key equation solver
module kes (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [127:0] in_synd,
  input  logic [5:0]   in_slot,
  output logic         in_ready,
  output logic [3:0]   queue_count,
  output logic         out_valid,
  output logic [71:0]  lambda,
  output logic [63:0]  omega,
  output logic         out_fail,
  output logic [5:0]   out_slot,
  input  logic         out_ready
);

  localparam int DEPTH = 8;
  localparam int LAST_ITERATION = 15;

  // syndrome queue
  logic [127:0] queue_synd [DEPTH];
  logic [5:0]   queue_slot [DEPTH];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic         push;
  logic         pop;
  logic [3:0]   count_next;
  logic [127:0] head;
  logic         head_top_zero;

  // Polynomials are held aligned to their nominal degrees, so that every
  // update works coefficient by coefficient. remainder[16] and divisor[16]
  // hold the coefficients of their nominal top degrees, locator[k] holds the
  // coefficient of x^(lambda_bound-k) and partner[k] that of x^(mu_bound-k).
  // Slot 1 of the remainder is always zero and is left out.
  logic [7:0]   remainder [2:16];
  logic [7:0]   divisor [1:16];
  logic [7:0]   locator [0:8];
  logic [7:0]   partner [0:8];
  logic [4:0]   lambda_bound;
  logic [4:0]   mu_bound;
  logic         mu_above;
  logic [3:0]   iteration;
  logic         busy;
  logic         core_free;

  logic [7:0]   lead_remainder;
  logic [7:0]   lead_divisor;
  logic         swap;

  logic [2:0]       shift;
  logic [8:0][7:0]  lambda_row;
  logic [7:0][7:0]  omega_row;
  logic [8:0][7:0]  lambda_symbol;
  logic [7:0][7:0]  omega_symbol;
  logic [3:0]       lambda_size;
  logic [3:0]       omega_size;

  // queue pointers and count
  assign push = in_valid && in_ready;
  assign core_free = !busy && (!out_valid || out_ready);
  assign pop = core_free && (queue_count != 4'd0);
  assign count_next = queue_count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      queue_count <= 4'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      queue_count <= count_next;
      in_ready <= count_next != 4'(DEPTH);
    end
  end

  // queue storage
  always_ff @(posedge clk_core) begin
    if (push) begin
      queue_synd[write_index] <= in_synd;
      queue_slot[write_index] <= in_slot;
    end
  end

  assign head = queue_synd[read_index];
  assign head_top_zero = head[127:120] == 8'h00;

  // leading coefficients
  assign lead_remainder = remainder[16];
  assign lead_divisor = divisor[16];

  // Swap roles when the remainder falls below the divisor. mu_above holds
  // mu_bound > lambda_bound and is kept with the bounds, to shorten the path
  // to the swap multiplexers.
  assign swap = (lead_remainder != 8'h00) && mu_above;

  // Loading performs the first iteration, where R = x^16 and Q = S(x): R
  // becomes x S(x) mod x^16 and lambda becomes x, or 1 where S_16 = 0 swaps
  // the roles. Fifteen iterations follow.
  always_ff @(posedge clk_core) begin
    if (pop) begin
      for (int k = 2; k <= 16; k++) begin
        remainder[k] <= head[8 * (k - 2) +: 8];
      end
      for (int k = 1; k <= 15; k++) begin
        divisor[k] <= head_top_zero ? 8'h00 : head[8 * (k - 1) +: 8];
      end
      divisor[16] <= head_top_zero ? 8'h01 : head[127:120];
      for (int k = 0; k <= 8; k++) begin
        locator[k] <= (k == 0) ? 8'h01 : 8'h00;
        partner[k] <= (k == 1 && !head_top_zero) ? 8'h01 : 8'h00;
      end
      lambda_bound <= head_top_zero ? 5'd0 : 5'd1;
      mu_bound <= head_top_zero ? 5'd2 : 5'd1;
      mu_above <= head_top_zero;
      out_slot <= queue_slot[read_index];
    end else if (busy) begin
      // R <- x (b R + a Q), lambda <- b lambda + a mu
      remainder[2] <= gf_pkg::gf_mul(lead_remainder, divisor[1]);
      for (int k = 2; k <= 15; k++) begin
        remainder[k + 1] <= gf_pkg::gf_mul(lead_divisor, remainder[k]) ^ gf_pkg::gf_mul(lead_remainder, divisor[k]);
      end
      for (int k = 0; k <= 8; k++) begin
        locator[k] <= gf_pkg::gf_mul(lead_divisor, locator[k]) ^ gf_pkg::gf_mul(lead_remainder, partner[k]);
      end

      // Q <- R and mu <- lambda on a swap, mu realigned to its new bound
      if (swap) begin
        divisor[1] <= 8'h00;
        for (int k = 2; k <= 16; k++) begin
          divisor[k] <= remainder[k];
        end
        lambda_bound <= mu_bound;
        mu_bound <= lambda_bound + 5'd1;
        mu_above <= lambda_bound >= mu_bound;
      end else begin
        mu_bound <= mu_bound + 5'd1;
        mu_above <= mu_bound >= lambda_bound;
      end
      partner[0] <= 8'h00;
      for (int k = 1; k <= 8; k++) begin
        partner[k] <= swap ? locator[k - 1] : partner[k - 1];
      end
    end
  end

  // iteration count and result handshake
  always_ff @(posedge clk_core) begin
    if (rst) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      iteration <= 4'd0;
    end else if (pop) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      iteration <= 4'd1;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'(LAST_ITERATION)) begin
        busy <= 1'b0;
        out_valid <= 1'b1;
      end
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // With v = lambda_bound, lambda_i sits in locator[v-i] and omega_i in
  // remainder[17-v+i]. Shift both right by 8-v symbols into place.
  for (genvar j = 0; j <= 8; j++) begin : g_lambda_row
    assign lambda_row[j] = locator[8 - j];
  end

  for (genvar i = 0; i <= 7; i++) begin : g_omega_row
    assign omega_row[i] = remainder[9 + i];
  end

  assign shift = 3'd0 - lambda_bound[2:0];
  assign lambda_symbol = lambda_row >> (8 * shift);
  assign omega_symbol = omega_row >> (8 * shift);
  assign lambda = lambda_symbol;
  assign omega = omega_symbol;

  // degrees plus one
  always_comb begin
    lambda_size = 4'd0;
    for (int i = 0; i <= 8; i++) begin
      if (lambda_symbol[i] != 8'h00) begin
        lambda_size = 4'(i + 1);
      end
    end
    omega_size = 4'd0;
    for (int i = 0; i <= 7; i++) begin
      if (omega_symbol[i] != 8'h00) begin
        omega_size = 4'(i + 1);
      end
    end
  end

  // The locator degree must lie in 1..8, lambda_0 must be nonzero and omega
  // must stay below lambda in degree.
  assign out_fail = lambda_bound == 5'd0 || lambda_bound > 5'd8 || lambda_symbol[0] == 8'h00 || omega_size >= lambda_size;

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

  // A syndrome offered to a full queue is lost.
  queue_overflow : assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) !in_valid || in_ready);

  // Loading leaves a divisor with a nonzero lead, and a swap brings in only a
  // remainder with a nonzero lead, so the remainder is never scaled by zero.
  divisor_lead : assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) !busy || lead_divisor != 8'h00);
`endif

endmodule
