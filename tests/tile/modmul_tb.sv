// ============================================================================
// modmul_tb.sv : self-checking test of gpe_modmul alone
// ============================================================================

module modmul_tb;

  import gpe_pkg::*;

  localparam int STAGES = MUL_STAGES;
  localparam longint unsigned PRIME   = 64'h7800_0001;
  localparam longint unsigned R_INV   = 64'h3840_0000;
  localparam int ISSUES = 40000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        enable;
  logic        issue;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [7:0]  issue_tag;
  logic        result_valid;
  logic [31:0] result;
  logic [7:0]  result_tag;

  gpe_modmul #(.STAGES(STAGES), .TAG_WIDTH(8)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (enable),
    .issue        (issue),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .issue_tag    (issue_tag),
    .result_valid (result_valid),
    .result       (result),
    .result_tag   (result_tag)
  );

  always #5 clk = ~clk;

  // Reference a*b/R mod p
  function automatic logic [31:0] reference(logic [31:0] a, logic [31:0] b);
    longint unsigned product;
    product = (longint'(a) * longint'(b)) % PRIME;
    return 32'((product * R_INV) % PRIME);
  endfunction

  function automatic logic [31:0] pick_operand();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'(PRIME - 1);
      3: return 32'h7FFF_FFFF & 32'(PRIME - 1 - $urandom_range(0, 15));
      4: return 32'h4000_0000 + $urandom_range(0, 31) - 16;
      5: return 32'h7800_0000 - $urandom_range(0, 31);
      default: return 32'($urandom % 32'(PRIME));
    endcase
  endfunction

  // Expected results and their issue time in enabled cycles
  logic [31:0] expected_result [$];
  logic [7:0]  expected_tag    [$];
  longint      expected_time   [$];
  longint      enabled_cycles;
  int          checked;
  int          errors;

  // Back-to-back chain through the feedback path
  logic        chain_active;
  logic [31:0] chain_value;
  int          chain_left;

  initial begin
    rst_n        = 1'b0;
    enable       = 1'b1;
    issue        = 1'b0;
    operand_a    = '0;
    operand_b    = '0;
    issue_tag    = '0;
    enabled_cycles = 0;
    checked      = 0;
    errors       = 0;
    chain_active = 1'b0;
    chain_left   = 0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Random issue with freezes
    for (int count = 0; count < ISSUES; ) begin
      @(negedge clk);
      enable = ($urandom_range(0, 9) != 0);
      issue  = ($urandom_range(0, 3) != 0);
      if (issue) begin
        operand_a = pick_operand();
        operand_b = pick_operand();
        issue_tag = 8'(count);
        if (enable) begin
          expected_result.push_back(reference(operand_a, operand_b));
          expected_tag.push_back(8'(count));
          expected_time.push_back(enabled_cycles);
          count++;
        end
      end
    end
    @(negedge clk);
    issue  = 1'b0;
    enable = 1'b1;
    repeat (STAGES + 2) @(negedge clk);

    // Dependent chain: each result issued again in the cycle it appears
    chain_value = 32'h1234_5677;
    for (int step = 0; step < 37; step++) begin
      operand_a = result_valid && step > 0 ? result : chain_value;
      operand_b = operand_a;
      if (step > 0 && !result_valid) begin
        $error("chain result missing at step %0d", step);
        errors++;
      end
      if (step > 0 && result != chain_value) begin
        $error("chain step %0d: %h, expected %h", step, result, chain_value);
        errors++;
      end
      chain_value = reference(operand_a, operand_b);
      issue = 1'b1;
      issue_tag = 8'hEE;
      @(negedge clk);
      issue = 1'b0;
      expected_result.push_back(chain_value);
      expected_tag.push_back(8'hEE);
      expected_time.push_back(enabled_cycles - 1);
      repeat (STAGES - 1) @(negedge clk);
    end
    repeat (STAGES + 2) @(negedge clk);

    if (expected_result.size() != 0) begin
      $error("%0d results missing", expected_result.size());
      errors++;
    end
    $display("modmul STAGES=%0d checked %0d results, %0d errors", STAGES, checked, errors);
    if (errors != 0) $fatal(1, "modmul test failed");
    $finish;
  end

  // Scoreboard on every enabled edge
  always @(posedge clk) begin
    if (rst_n && enable) begin
      if (result_valid) begin
        if (expected_result.size() == 0) begin
          $error("unexpected result %h", result);
          errors++;
        end else begin
          if (result != expected_result[0] || result_tag != expected_tag[0]) begin
            $error("result %h tag %0d, expected %h tag %0d", result, result_tag, expected_result[0], expected_tag[0]);
            errors++;
          end
          if (enabled_cycles - expected_time[0] != STAGES) begin
            $error("latency %0d", enabled_cycles - expected_time[0]);
            errors++;
          end
          void'(expected_result.pop_front());
          void'(expected_tag.pop_front());
          void'(expected_time.pop_front());
          checked++;
        end
      end
      enabled_cycles++;
    end
  end

endmodule
