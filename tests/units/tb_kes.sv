// Key equation solver testbench
module tb_kes;

  localparam int RECORDS = 200;
  localparam int DEPTH = 8;
  localparam int PERIOD = 16;

  typedef struct {
    logic [127:0] synd;
    logic [5:0]   slot;
    logic         known;
    logic [71:0]  lambda;
    logic [63:0]  omega;
    logic         fail;
    logic         free;
    int           sent;
    string        name;
  } item_t;

  logic         clk_core = 1'b0;
  logic         rst;
  logic         in_valid;
  logic [127:0] in_synd;
  logic [5:0]   in_slot;
  logic         in_ready;
  logic [3:0]   queue_count;
  logic         out_valid;
  logic [71:0]  lambda;
  logic [63:0]  omega;
  logic         out_fail;
  logic [5:0]   out_slot;
  logic         out_ready;

  logic [927:0] vectors [RECORDS];
  string        cases_dir;
  item_t        to_send [$];
  item_t        in_flight [$];
  int           cycle = 0;
  int           checks = 0;
  int           errors = 0;
  int           results = 0;
  int           ready_percent = 100;
  int           send_percent = 100;
  bit           overflow_mode = 1'b0;
  int           last_take = -1;
  int           longest_gap = 0;
  int           periods [$];
  int           latency = 0;
  bit           was_reset = 1'b1;
  logic [142:0] held;
  bit           holding = 1'b0;

  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    was_reset <= rst;
  end

  kes dut (
    .clk_core    (clk_core),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_synd     (in_synd),
    .in_slot     (in_slot),
    .in_ready    (in_ready),
    .queue_count (queue_count),
    .out_valid   (out_valid),
    .lambda      (lambda),
    .omega       (omega),
    .out_fail    (out_fail),
    .out_slot    (out_slot),
    .out_ready   (out_ready)
  );

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255 + 255) % 255; i++) begin
      value = gf_pkg::gf_xtime(value);
    end
    return value;
  endfunction

  // syndromes and the locator of a set of errors; omega follows from the key equation
  function automatic item_t error_item(input int count, input int positions [], input logic [7:0] values [], input string name);
    item_t item;
    logic [7:0] locator [0:8];
    logic [7:0] root;
    item.synd = '0;
    for (int j = 1; j <= 16; j++) begin
      for (int e = 0; e < count; e++) begin
        item.synd[8 * (j - 1) +: 8] ^= gf_pkg::gf_mul(values[e], alpha_power(j * positions[e]));
      end
    end
    for (int i = 0; i <= 8; i++) begin
      locator[i] = (i == 0) ? 8'h01 : 8'h00;
    end
    for (int e = 0; e < count; e++) begin
      root = alpha_power(positions[e]);
      for (int i = 8; i > 0; i--) begin
        locator[i] = locator[i] ^ gf_pkg::gf_mul(locator[i - 1], root);
      end
    end
    for (int i = 0; i <= 8; i++) begin
      item.lambda[8 * i +: 8] = locator[i];
    end
    item.omega = key_omega(item.lambda, item.synd);
    item.fail = 1'b0;
    item.known = 1'b1;
    item.free = 1'b0;
    item.slot = 6'($urandom());
    item.name = name;
    return item;
  endfunction

  // Lambda(x) S(x) mod x^8, the only part that omega may have
  function automatic logic [63:0] key_omega(input logic [71:0] locator, input logic [127:0] synd);
    logic [63:0] result;
    logic [7:0] value;
    for (int k = 0; k < 8; k++) begin
      value = 8'h00;
      for (int i = 0; i <= k; i++) begin
        value ^= gf_pkg::gf_mul(locator[8 * i +: 8], synd[8 * (k - i) +: 8]);
      end
      result[8 * k +: 8] = value;
    end
    return result;
  endfunction

  // Lambda(x) S(x) mod x^16 must vanish from x^8 on
  function automatic bit key_equation_holds(input logic [71:0] locator, input logic [127:0] synd);
    logic [7:0] value;
    for (int k = 8; k < 16; k++) begin
      value = 8'h00;
      for (int i = 0; i <= 8 && i <= k; i++) begin
        value ^= gf_pkg::gf_mul(locator[8 * i +: 8], synd[8 * (k - i) +: 8]);
      end
      if (value != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // equal up to one common nonzero factor: hw_i * ref_0 == ref_i * hw_0
  function automatic bit scaled_equal(input logic [71:0] got_lambda, input logic [63:0] got_omega, input logic [71:0] ref_lambda, input logic [63:0] ref_omega);
    logic [7:0] got_0;
    logic [7:0] ref_0;
    got_0 = got_lambda[7:0];
    ref_0 = ref_lambda[7:0];
    if (got_0 == 8'h00 || ref_0 == 8'h00) begin
      return 1'b0;
    end
    for (int i = 0; i <= 8; i++) begin
      if (gf_pkg::gf_mul(got_lambda[8 * i +: 8], ref_0) != gf_pkg::gf_mul(ref_lambda[8 * i +: 8], got_0)) begin
        return 1'b0;
      end
    end
    for (int i = 0; i <= 7; i++) begin
      if (gf_pkg::gf_mul(got_omega[8 * i +: 8], ref_0) != gf_pkg::gf_mul(ref_omega[8 * i +: 8], got_0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // offer the next syndrome only when the queue has room, as the slice does
  always @(negedge clk_core) begin
    item_t item;
    if (rst === 1'b0) begin
      in_valid = 1'b0;
      if (to_send.size() > 0 && (in_ready || (overflow_mode && queue_count == 4'(DEPTH))) && $urandom_range(99) < send_percent) begin
        item = to_send.pop_front();
        in_valid = 1'b1;
        in_synd = item.synd;
        in_slot = item.slot;
        item.sent = cycle;
        if (in_ready) begin
          in_flight.push_back(item);
        end
      end
    end
  end

  // take results with random stalls and check each one
  always @(negedge clk_core) begin
    item_t item;
    bit ok;
    if (rst === 1'b0) begin
      // in_ready rises in the second cycle after reset
      checks++;
      if ((in_ready !== (queue_count != 4'(DEPTH)) && !was_reset) || queue_count > 4'(DEPTH)) begin
        errors++;
        $display("FAIL kes: in_ready %b with queue_count %0d", in_ready, queue_count);
      end

      // a result must hold while it waits
      if (holding && out_valid && held !== {lambda, omega, out_fail, out_slot}) begin
        errors++;
        $display("FAIL kes: result changed while out_ready was low");
      end
      out_ready = $urandom_range(99) < ready_percent;
      holding = out_valid && !out_ready;
      held = {lambda, omega, out_fail, out_slot};

      if (out_valid && out_ready) begin
        checks++;
        results++;
        if (last_take >= 0) begin
          periods.push_back(cycle - last_take);
        end
        last_take = cycle;
        if (in_flight.size() == 0) begin
          errors++;
          $display("FAIL kes: result with no syndrome in flight");
        end else begin
          item = in_flight.pop_front();
          if (item.known) begin
            ok = !out_fail && out_slot == item.slot && scaled_equal(lambda, omega, item.lambda, item.omega);
          end else if (item.free || item.fail) begin
            ok = out_slot == item.slot && (out_fail || item.free);
          end else begin
            ok = out_fail == item.fail && out_slot == item.slot && scaled_equal(lambda, omega, item.lambda, item.omega);
          end
          if (!out_fail && !key_equation_holds(lambda, item.synd)) begin
            ok = 1'b0;
          end
          if (item.name == "latency") begin
            latency = cycle - item.sent;
          end
          if (!ok) begin
            errors++;
            if (errors <= 10) begin
              $display("FAIL kes %s slot %0d: synd %h", item.name, item.slot, item.synd);
              $display("  got lambda %h omega %h fail %b slot %0d", lambda, omega, out_fail, out_slot);
              $display("  exp lambda %h omega %h fail %b slot %0d", item.lambda, item.omega, item.fail, item.slot);
            end
          end
        end
      end
    end
  end

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || in_flight.size() > 0) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (to_send.size() > 0 || in_flight.size() > 0) begin
      errors++;
      $display("FAIL kes: %s stuck with %0d to send and %0d in flight", phase, to_send.size(), in_flight.size());
    end
    $display("tb_kes: %s done, %0d results, %0d errors", phase, results, errors);
  endtask

  initial begin
    item_t item;
    int positions [];
    logic [7:0] values [];
    int count;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    rst = 1'b1;
    in_valid = 1'b0;
    in_synd = '0;
    in_slot = '0;
    out_ready = 1'b0;
    // hold reset for the eight cycles after which the unit's checks start
    repeat (10) @(negedge clk_core);
    checks++;
    if (in_ready !== 1'b0) begin
      errors++;
      $display("FAIL kes: in_ready high in reset");
    end
    rst = 1'b0;

    // a syndrome written to a full queue must trip the assertion
    if ($test$plusargs("overflow")) begin
      @(negedge clk_core);
      $display("tb_kes: overflow run, the queue assertion must fire");
      overflow_mode = 1'b1;
      ready_percent = 0;
      for (int n = 0; n < 12; n++) begin
        item = error_item(0, positions, values, "overflow");
        item.synd = {16{8'(1 + n)}};
        to_send.push_back(item);
      end
      repeat (40) @(negedge clk_core);
      $fatal(1, "FAIL tb_kes: overflow went unnoticed");
    end

    // model vectors with random stalls on both sides
    $display("tb_kes: model vectors from %s/kes.hex", cases_dir);
    $readmemh({cases_dir, "/kes.hex"}, vectors);
    for (int r = 0; r < RECORDS; r++) begin
      if ($isunknown(vectors[r][927:656])) begin
        errors++;
        $display("FAIL kes: vector record %0d missing", r);
        break;
      end
      item.synd = vectors[r][927:800];
      item.lambda = vectors[r][799:728];
      item.omega = vectors[r][727:664];
      item.fail = vectors[r][660];
      item.known = 1'b0;
      item.free = 1'b0;
      item.slot = 6'(r);
      item.name = $sformatf("vector %0d", r);
      to_send.push_back(item);
    end
    send_percent = 50;
    ready_percent = 70;
    drain("model vectors");

    // a single error at every position, back to back
    send_percent = 100;
    ready_percent = 100;
    positions = new[1];
    values = new[1];
    for (int p = 0; p < 82; p++) begin
      positions[0] = p;
      values[0] = 8'(1 + $urandom_range(254));
      to_send.push_back(error_item(1, positions, values, $sformatf("single error at %0d", p)));
    end
    drain("single errors");

    // a failed device at every device, with and without a tag error
    positions = new[10];
    values = new[10];
    for (int d = 0; d < 10; d++) begin
      for (int tag_errors = 0; tag_errors <= 1; tag_errors++) begin
        count = (d >= 8) ? 8 : 8 - tag_errors;
        for (int q = 0; q < count; q++) begin
          positions[q] = 8 * d + q;
          values[q] = (tag_errors == 0 && d % 2 == 1) ? 8'hFF : 8'(1 + $urandom_range(254));
        end
        if (tag_errors == 1 && d < 8) begin
          positions[count - 1] = 80 + $urandom_range(1);
        end
        to_send.push_back(error_item(count, positions, values, $sformatf("device %0d", d)));
      end
    end
    drain("failed devices");

    // random error counts up to eight
    for (int n = 0; n < 300; n++) begin
      count = 1 + $urandom_range(7);
      positions = new[count];
      values = new[count];
      for (int e = 0; e < count; e++) begin
        positions[e] = e * (82 / count) + $urandom_range(82 / count - 1);
        values[e] = 8'(1 + $urandom_range(254));
      end
      to_send.push_back(error_item(count, positions, values, $sformatf("%0d random errors", count)));
    end
    send_percent = 60;
    ready_percent = 60;
    drain("random errors with stalls");

    // Fill the queue back to back while results are held: one syndrome enters
    // the solver, eight wait, and in_ready must then drop until results are taken.
    ready_percent = 0;
    send_percent = 100;
    for (int n = 0; n < 24; n++) begin
      positions = new[1];
      values = new[1];
      positions[0] = n;
      values[0] = 8'(n + 1);
      to_send.push_back(error_item(1, positions, values, "burst"));
    end
    repeat (40) @(negedge clk_core);
    checks++;
    if (in_ready !== 1'b0 || queue_count != 4'(DEPTH) || in_flight.size() != DEPTH + 1) begin
      errors++;
      $display("FAIL kes: burst left in_ready %b, queue_count %0d, %0d accepted", in_ready, queue_count, in_flight.size());
    end else begin
      $display("tb_kes: queue full after %0d syndromes, in_ready low", in_flight.size());
    end
    ready_percent = 100;
    periods.delete();
    last_take = -1;
    drain("burst");

    // one syndrome every period once the solver is the bottleneck
    longest_gap = 0;
    foreach (periods[i]) begin
      if (i >= 2 && periods[i] > longest_gap) begin
        longest_gap = periods[i];
      end
    end
    checks++;
    if (periods.size() < 20 || longest_gap != PERIOD || periods[5] != PERIOD) begin
      errors++;
      $display("FAIL kes: %0d cycles between results, expected %0d", longest_gap, PERIOD);
    end else begin
      $display("tb_kes: one result every %0d cycles in a burst", PERIOD);
    end

    // latency from in_valid to out_valid into an idle solver
    positions = new[2];
    values = new[2];
    positions[0] = 3;
    positions[1] = 77;
    values[0] = 8'h5A;
    values[1] = 8'hC3;
    to_send.push_back(error_item(2, positions, values, "latency"));
    drain("latency");
    $display("tb_kes: %0d cycles from in_valid to out_valid", latency);

    // random syndromes mostly fail; any that passes must solve the key equation
    for (int n = 0; n < 200; n++) begin
      item.synd = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (n % 4 == 1) begin
        item.synd[127:64] = '0;
      end
      item.known = 1'b0;
      item.fail = 1'b0;
      item.free = 1'b1;
      item.slot = 6'(n);
      item.name = "random syndrome";
      to_send.push_back(item);
    end
    ready_percent = 50;
    drain("random syndromes");

    // reset with the queue part full, then a syndrome in the first cycle after
    ready_percent = 0;
    for (int n = 0; n < 5; n++) begin
      positions = new[1];
      values = new[1];
      positions[0] = n;
      values[0] = 8'h11;
      to_send.push_back(error_item(1, positions, values, "before reset"));
    end
    repeat (10) @(negedge clk_core);
    rst = 1'b1;
    @(negedge clk_core);
    rst = 1'b1;
    in_valid = 1'b0;
    to_send.delete();
    in_flight.delete();
    @(negedge clk_core);
    checks++;
    if (out_valid !== 1'b0 || in_ready !== 1'b0 || queue_count !== 4'd0) begin
      errors++;
      $display("FAIL kes: state survived reset");
    end
    rst = 1'b0;
    positions = new[1];
    values = new[1];
    positions[0] = 40;
    values[0] = 8'h77;
    to_send.push_back(error_item(1, positions, values, "after reset"));
    ready_percent = 100;
    drain("reset");

    if (errors == 0) begin
      $display("PASS tb_kes: %0d checks, %0d results", checks, results);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_kes: %0d of %0d checks failed", errors, checks);
    end
  end

endmodule
