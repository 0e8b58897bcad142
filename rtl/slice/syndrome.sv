// Syndrome and tag check
module syndrome (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [319:0] beat_data,
  input  logic [5:0]   beat_slot,
  input  logic [15:0]  req_tag,
  output logic         synd_valid,
  output logic [5:0]   synd_slot,
  output logic [127:0] synd,
  output logic         synd_zero
);

  localparam int SYMBOLS = gf_pkg::BEAT_SYMBOLS;
  localparam logic [127:0][SYMBOLS-1:0][7:0] ROWS = gf_pkg::syndrome_rows();
  localparam logic [127:0][2:0][7:0] SUM_ROWS = gf_pkg::syndrome_sum_rows();

  localparam int GROUP = 8;
  localparam int GROUPS = SYMBOLS / GROUP;

  logic [127:0] partial [GROUPS];
  logic [127:0] matrix;
  logic [127:0] matrix_q;
  logic         matrix_valid;
  logic         matrix_last;
  logic [5:0]   matrix_slot;
  logic [15:0]  tag_q;
  logic [127:0] first_q;
  logic [127:0] sum;
  logic         sum_valid;
  logic         beat0_seen;

  // Matrix M over beat 1's positions, bit b of S_j at 8(j-1)+b. Each group of
  // eight symbols (two devices) gives its own share, so that the XOR trees stay
  // beside their pins and only the shares cross the unit.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    matrix_part #(
      .TOTAL   (SYMBOLS),
      .FIRST   (GROUP * g),
      .SYMBOLS (GROUP),
      .ROWS    (ROWS)
    ) u_part (
      .symbols (beat_data[8 * GROUP * g +: 8 * GROUP]),
      .partial (partial[g])
    );
  end

  // add the shares
  always_comb begin
    matrix = '0;
    for (int g = 0; g < GROUPS; g++) begin
      matrix = matrix ^ partial[g];
    end
  end

  // register the matrix of every beat
  always_ff @(posedge clk_core) begin
    matrix_q <= matrix;
    matrix_last <= beat_last;
    matrix_slot <= beat_slot;
    tag_q <= req_tag;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      matrix_valid <= 1'b0;
    end else begin
      matrix_valid <= beat_valid;
    end
  end

  // keep beat 0 until beat 1 arrives
  always_ff @(posedge clk_core) begin
    if (matrix_valid && !matrix_last) begin
      first_q <= matrix_q;
    end
  end

  // add a^(-4j) M_j(beat 0) and the tag term t0 a^(80j) + t1 a^(81j)
  for (genvar o = 0; o < 128; o++) begin : g_sum
    assign sum[o] = matrix_q[o] ^ (^({tag_q, first_q[8 * (o / 8) +: 8]} & SUM_ROWS[o]));
  end

  // The syndrome register is written on a last beat only, so it still holds
  // the line in the zero test cycle, when synd_valid is raised.
  always_ff @(posedge clk_core) begin
    if (matrix_valid && matrix_last) begin
      synd <= sum;
      synd_slot <= matrix_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= matrix_valid && matrix_last;
    end
  end

  // zero test
  always_ff @(posedge clk_core) begin
    synd_zero <= ~|synd;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      synd_valid <= 1'b0;
    end else begin
      synd_valid <= sum_valid;
    end
  end

  // track the beat order
  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat0_seen <= 1'b0;
    end else if (beat_valid) begin
      beat0_seen <= !beat_last;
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

  // Beat 1 must follow beat 0 of the same line, with no other beat between.
  beat_order : assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) !beat_valid || beat_last == beat0_seen);
`endif

endmodule
