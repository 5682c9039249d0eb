// ============================================================================
// tile_tb.sv : self-checking test of eight gpe_tile instances
// ============================================================================

module tile_tb;

  import gpe_pkg::*;

  localparam longint unsigned PRIME = 64'h7800_0001;
  localparam int D = MUL_STAGES;
  localparam int INVERT_LAST   = 37*D + 4;
  localparam int BACKWARD_LAST = 258 + 2*D;

  // Stall modes, combined per batch
  localparam int STALL_RANDOM = 1;
  localparam int STALL_PHASES = 2;
  localparam int STALL_BEFORE = 4;
  localparam int STALL_FIRST  = 8;
  localparam int STALL_LAST   = 16;
  localparam int STALL_FINAL  = 32;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ==========================================================================
  // Eight tiles with their memories
  // ==========================================================================

  logic        in_valid;
  logic [63:0] in_pair    [8];
  logic        out_stall;
  logic        out_valid  [8];
  logic [31:0] out_result [8];
  logic [64:0] exch_in    [8][1:3];
  logic [64:0] seed_word;
  logic [64:0] exch_out   [8];

  for (genvar t = 0; t < 8; t++) begin : tiles
    logic        pair_ce;
    logic        pair_we;
    logic [7:0]  pair_addr;
    logic [63:0] pair_wdata;
    logic [63:0] pair_rdata;
    logic        prefix_ce;
    logic        prefix_we;
    logic [7:0]  prefix_addr;
    logic [31:0] prefix_wdata;
    logic [31:0] prefix_rdata;
    logic [3:0]  scan_out;

    gpe_tile dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .scan_in      (4'b0000),
      .scan_out     (scan_out),
      .tile_id      (3'(t)),
      .in_valid     (in_valid),
      .in_pair      (in_pair[t]),
      .out_valid    (out_valid[t]),
      .out_result   (out_result[t]),
      .out_stall    (out_stall),
      .exch_in_l1   (exch_in[t][1] | (t == 0 ? seed_word : 65'd0)),
      .exch_in_l2   (exch_in[t][2]),
      .exch_in_l3   (exch_in[t][3]),
      .exch_out     (exch_out[t]),
      .pair_ce      (pair_ce),
      .pair_we      (pair_we),
      .pair_addr    (pair_addr),
      .pair_wdata   (pair_wdata),
      .pair_rdata   (pair_rdata),
      .prefix_ce    (prefix_ce),
      .prefix_we    (prefix_we),
      .prefix_addr  (prefix_addr),
      .prefix_wdata (prefix_wdata),
      .prefix_rdata (prefix_rdata)
    );

    fakeram_256x64 u_pair (
      .clk     (clk),
      .ce_in   (pair_ce),
      .we_in   (pair_we),
      .addr_in (pair_addr),
      .wd_in   (pair_wdata),
      .rd_out  (pair_rdata)
    );

    fakeram7_256x32 u_prefix (
      .clk     (clk),
      .ce_in   (prefix_ce),
      .we_in   (prefix_we),
      .addr_in (prefix_addr),
      .wd_in   (prefix_wdata),
      .rd_out  (prefix_rdata)
    );
  end

  // ==========================================================================
  // Field reference
  // ==========================================================================

  function automatic longint unsigned mul(longint unsigned a, longint unsigned b);
    return (a * b) % PRIME;
  endfunction

  function automatic longint unsigned inverse(longint unsigned a);
    longint unsigned result;
    longint unsigned base;
    longint unsigned exponent;
    result   = 1;
    base     = a;
    exponent = PRIME - 2;
    while (exponent != 0) begin
      if (exponent[0]) result = mul(result, base);
      base     = mul(base, base);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic int trailing_ones(int t);
    int count;
    count = 0;
    while (t[count] == 1'b1) count++;
    return count;
  endfunction

  // ==========================================================================
  // Batch data and expected values
  // ==========================================================================

  longint unsigned n_data   [8][256];
  longint unsigned d_data   [8][256];
  longint unsigned expected [8][256];
  longint unsigned total_n  [8];
  longint unsigned total_d  [8];
  longint unsigned carry_n;
  longint unsigned carry_d;
  longint unsigned next_carry_n;
  longint unsigned next_carry_d;
  longint unsigned sent_n   [8];
  longint unsigned sent_d   [8];

  function automatic longint unsigned pick_value(int corner_share);
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < corner_share) begin
      case ($urandom_range(0, 4))
        0: return 0;
        1: return 1;
        2: return PRIME - 1;
        3: return 64'h4000_0000 + $urandom_range(0, 15);
        default: return PRIME - 2;
      endcase
    end
    return longint'($urandom) % PRIME;
  endfunction

  // Zero numerators only where asked, since they clear the rest of the job
  function automatic void make_batch(int corner_share, int zero_tile, int zero_numerator_tile);
    for (int t = 0; t < 8; t++) begin
      for (int r = 0; r < 256; r++) begin
        n_data[t][r] = pick_value(corner_share);
        d_data[t][r] = pick_value(corner_share);
        if (d_data[t][r] == 0 && t != zero_tile) d_data[t][r] = 7;
        if (n_data[t][r] == 0 && t != zero_numerator_tile) n_data[t][r] = 5;
      end
    end
    if (zero_tile >= 0) begin
      d_data[zero_tile][$urandom_range(0, 255)] = 0;
    end
    if (zero_numerator_tile >= 0) begin
      n_data[zero_numerator_tile][$urandom_range(0, 255)] = 0;
    end
  endfunction

  // Tile row of beat b, in and out
  function automatic int in_row(int b);
    return 32 * (b % 8) + b / 8;
  endfunction

  function automatic int out_row(int b);
    return 32 * (b % 8) + 31 - b / 8;
  endfunction

  function automatic void compute_reference();
    longint unsigned prefix_n;
    longint unsigned prefix_d;
    longint unsigned tile_start_n;
    longint unsigned tile_start_d;
    longint unsigned g;
    longint unsigned row_value [256];
    int              low;
    prefix_n = carry_n;
    prefix_d = carry_d;
    for (int t = 0; t < 8; t++) begin
      tile_start_n = prefix_n;
      tile_start_d = prefix_d;
      total_n[t] = 1;
      total_d[t] = 1;
      for (int r = 0; r < 256; r++) begin
        total_n[t] = mul(total_n[t], n_data[t][r]);
        total_d[t] = mul(total_d[t], d_data[t][r]);
      end
      g = mul(tile_start_d, total_d[t]);
      for (int r = 0; r < 256; r++) begin
        row_value[r] = (g == 0) ? 0 : mul(prefix_n, inverse(prefix_d));
        prefix_n = mul(prefix_n, n_data[t][r]);
        prefix_d = mul(prefix_d, d_data[t][r]);
      end
      for (int b = 0; b < 256; b++) begin
        expected[t][b] = row_value[out_row(b)];
      end
    end
    next_carry_n = prefix_n;
    next_carry_d = prefix_d;

    // Value each tile sends: tiles low..t, with the carry when low is 0
    for (int t = 0; t < 8; t++) begin
      low = t - (1 << trailing_ones(t)) + 1;
      sent_n[t] = (low == 0) ? carry_n : 1;
      sent_d[t] = (low == 0) ? carry_d : 1;
      for (int s = low; s <= t; s++) begin
        sent_n[t] = mul(sent_n[t], total_n[s]);
        sent_d[t] = mul(sent_d[t], total_d[s]);
      end
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int      errors;
  int      out_count  [8];
  int      stall_run;
  longint  cycle;
  longint  first_beat_cycle;
  longint  last_out_cycle;
  int      batch_index;
  bit      forward_carry;

  // Exchange words driven one cycle after the send, as one top register
  logic [64:0] exch_next [8][1:3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        for (int level = 1; level <= 3; level++) begin
          exch_in[t][level] <= '0;
        end
      end
    end else begin

      // Results, in lockstep
      for (int t = 0; t < 8; t++) begin
        if (out_valid[t] != out_valid[0]) begin
          $error("tile %0d out_valid differs from tile 0", t);
          errors++;
        end
        if (out_valid[t]) begin
          if (out_count[t] >= 256) begin
            $error("tile %0d extra result", t);
            errors++;
          end else if (64'(out_result[t]) != expected[t][out_count[t]]) begin
            $error("batch %0d tile %0d beat %0d: %h, expected %h", batch_index, t, out_count[t],
                   out_result[t], expected[t][out_count[t]]);
            errors++;
          end
          out_count[t]++;
          last_out_cycle = cycle;
        end
      end

      // Stall response within K_STALL cycles
      if (out_valid[0] && stall_run > K_STALL) begin
        $error("out_valid %0d cycles into a stall", stall_run);
        errors++;
      end
      stall_run <= out_stall ? stall_run + 1 : 0;

      // Exchange values and forwarding
      for (int t = 0; t < 8; t++) begin
        for (int level = 1; level <= 3; level++) begin
          exch_next[t][level] = '0;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (exch_out[s][64]) begin
          if (64'(exch_out[s][31:0]) != sent_n[s] || 64'(exch_out[s][63:32]) != sent_d[s]) begin
            $error("batch %0d tile %0d sent %h/%h, expected %h/%h", batch_index, s,
                   exch_out[s][31:0], exch_out[s][63:32], sent_n[s], sent_d[s]);
            errors++;
          end
          for (int t = 0; t < 8; t++) begin
            for (int level = 1; level <= 3; level++) begin
              if (t[level-1] && ((t & ~((1 << level) - 1)) | ((1 << (level - 1)) - 1)) == s) begin
                exch_next[t][level] = {1'b1, 32'(sent_d[s]), 32'(sent_n[s])};
              end
            end
          end
          if (s == 7 && forward_carry) begin
            exch_next[0][1] = {1'b1, 32'(next_carry_d), 32'(next_carry_n)};
          end
        end
      end
      for (int t = 0; t < 8; t++) begin
        for (int level = 1; level <= 3; level++) begin
          exch_in[t][level] <= exch_next[t][level];
        end
      end
    end
  end

  // ==========================================================================
  // Stall driver
  // ==========================================================================

  int stall_mode;
  int stall_done;
  int stall_left;
  int phase_plan;
  int phase_lengths [8];

  function automatic bit one_shot(int mode);
    return (stall_mode & mode) != 0 && (stall_done & mode) == 0;
  endfunction

  task automatic drive_stall();
    phase_t phase;
    int     step;
    bit     start;
    bit     busy;
    int     length;
    phase  = tiles[0].dut.u_seq.phase;
    step   = int'(tiles[0].dut.u_seq.step);
    start  = 1'b0;
    length = 0;
    busy   = stall_left > 0;
    if (busy) begin
      stall_left--;
    end
    out_stall = busy;

    // Each placed stall fires once a batch, since the step holds during it
    if (one_shot(STALL_BEFORE) && phase == PHASE_INVERT && step == INVERT_LAST) begin
      start  = 1'b1;
      length = 5;
    end
    if (one_shot(STALL_FIRST) && phase == PHASE_BACKWARD && step == 0) begin
      start  = 1'b1;
      length = 2;
    end
    if (one_shot(STALL_LAST) && phase == PHASE_BACKWARD && step == BACKWARD_LAST - 1) begin
      start  = 1'b1;
      length = 3;
    end
    if (one_shot(STALL_FINAL) && out_count[0] == 255 && out_valid[0]) begin
      start  = 1'b1;
      length = 4;
    end
    if ((stall_mode & STALL_PHASES) != 0 && !busy && phase == PHASE_BACKWARD && phase_plan < 8 &&
        out_count[0] >= 16 + 28 * phase_plan && out_count[0] % 8 == phase_plan) begin
      start  = 1'b1;
      length = phase_lengths[phase_plan];
      phase_plan++;
    end
    if ((stall_mode & STALL_RANDOM) != 0 && !busy && $urandom_range(0, 9) == 0) begin
      start  = 1'b1;
      case ($urandom_range(0, 5))
        0: length = 1;
        1: length = 2;
        2: length = 3;
        3: length = 5;
        4: length = 17;
        default: length = 90;
      endcase
    end
    if (start && phase == PHASE_INVERT && step == INVERT_LAST) stall_done |= STALL_BEFORE & stall_mode;
    if (start && phase == PHASE_BACKWARD && step == 0) stall_done |= STALL_FIRST & stall_mode;
    if (start && phase == PHASE_BACKWARD && step == BACKWARD_LAST - 1) stall_done |= STALL_LAST & stall_mode;
    if (start && out_count[0] == 255 && out_valid[0]) stall_done |= STALL_FINAL & stall_mode;
    if (start) begin
      out_stall  = 1'b1;
      stall_left = (stall_left > length - 1) ? stall_left : length - 1;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      drive_stall();
    end
  end

  // ==========================================================================
  // Batches
  // ==========================================================================

  task automatic run_batch(bit new_job, int gap_share, int mode, int corner_share, int zero_tile,
                           int zero_numerator_tile, bit next_continues, int abort_phase = -1);
    int beat;
    int wait_cycles;
    int zero_results;
    make_batch(corner_share, zero_tile, zero_numerator_tile);
    if (new_job) begin
      carry_n = longint'($urandom) % PRIME;
      carry_d = 1;
    end
    compute_reference();
    forward_carry = next_continues;
    stall_mode    = mode;
    stall_done    = 0;
    phase_plan    = 0;
    for (int t = 0; t < 8; t++) out_count[t] = 0;

    // Job start: seed on tile 0 level 1, one cycle ahead of the first beat
    @(negedge clk);
    if (new_job) begin
      seed_word = {1'b1, 32'(carry_d), 32'(carry_n)};
      @(negedge clk);
      seed_word = '0;
    end

    beat = 0;
    while (beat < 256) begin
      if (gap_share > 0 && $urandom_range(0, 99) < gap_share) begin
        in_valid = 1'b0;
        if ($urandom_range(0, 19) == 0) begin
          wait_cycles = $urandom_range(5, 40);
          repeat (wait_cycles) @(negedge clk);
        end
      end else begin
        if (beat == 0) first_beat_cycle = cycle;
        in_valid = 1'b1;
        for (int t = 0; t < 8; t++) begin
          in_pair[t] = {32'(d_data[t][in_row(beat)]), 32'(n_data[t][in_row(beat)])};
        end
        beat++;
      end
      @(negedge clk);
      in_valid = 1'b0;
    end

    // Core reset in mid-batch, of the minimum length
    if (abort_phase >= 0) begin
      while (!(tiles[0].dut.u_seq.phase == phase_t'(abort_phase) &&
               (abort_phase != PHASE_BACKWARD || out_count[0] >= 100))) begin
        @(negedge clk);
      end
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      $display("batch %0d: reset in phase %0d after %0d results", batch_index, abort_phase, out_count[0]);
      for (int t = 0; t < 8; t++) out_count[t] = 0;
      batch_index++;
      return;
    end

    wait_cycles = 0;
    while (out_count[0] < 256 && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (out_count[0] != 256) begin
      $error("batch %0d: %0d results", batch_index, out_count[0]);
      errors++;
    end
    zero_results = 0;
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < 256; b++) begin
        if (expected[t][b] == 0) zero_results++;
      end
    end
    $display("batch %0d: %0d cycles from first beat to last result, %0d zero results (gaps %0d%%, stall mode %0d, placed stalls %0d)",
             batch_index, last_out_cycle - first_beat_cycle + 1, zero_results, gap_share, mode,
             phase_plan + $countones(stall_done));
    if ((mode & STALL_PHASES) != 0 && phase_plan != 8) begin
      $error("batch %0d: %0d of 8 phase stalls placed", batch_index, phase_plan);
      errors++;
    end
    if ((stall_done & (STALL_BEFORE | STALL_FIRST | STALL_LAST | STALL_FINAL)) !=
        (mode & (STALL_BEFORE | STALL_FIRST | STALL_LAST | STALL_FINAL))) begin
      $error("batch %0d: placed stalls %0d of mode %0d", batch_index, stall_done, mode);
      errors++;
    end
    if (gap_share == 0 && mode == 0) begin
      $display("MUL_STAGES %0d batch cycles %0d", D, last_out_cycle - first_beat_cycle + 1);
    end
    carry_n = next_carry_n;
    carry_d = next_carry_d;
    batch_index++;
  endtask

  initial begin
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    out_stall   = 1'b0;
    errors      = 0;
    cycle       = 0;
    stall_run   = 0;
    stall_left  = 0;
    stall_mode  = 0;
    stall_done  = 0;
    batch_index = 0;
    seed_word   = '0;
    for (int t = 0; t < 8; t++) begin
      in_pair[t] = '0;
    end
    phase_lengths = '{1, 2, 3, 1, 200, 2, 1, 4};
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    run_batch(1'b1, 0,  0,                                        2,  -1, -1, 1'b1);
    run_batch(1'b0, 30, STALL_RANDOM,                             2,  -1, -1, 1'b1);
    run_batch(1'b0, 10, STALL_PHASES | STALL_BEFORE | STALL_LAST, 2,  -1, -1, 1'b1);
    run_batch(1'b0, 0,  STALL_FIRST | STALL_FINAL | STALL_RANDOM, 2,   4,  2, 1'b1);
    run_batch(1'b0, 20, STALL_RANDOM | STALL_LAST,                2,  -1, -1, 1'b0);
    phase_lengths = '{3, 1, 2, 90, 1, 5, 2, 1};
    run_batch(1'b1, 5,  STALL_PHASES | STALL_FIRST,               30, -1, -1, 1'b1);
    run_batch(1'b0, 0,  STALL_BEFORE | STALL_FINAL | STALL_LAST,  2,   0, -1, 1'b0);
    run_batch(1'b1, 15, STALL_RANDOM | STALL_PHASES,              2,  -1, -1, 1'b1);
    run_batch(1'b0, 0,  0,                                        2,  -1, -1, 1'b1);
    run_batch(1'b0, 10, STALL_RANDOM,                             2,  -1, -1, 1'b1, PHASE_BACKWARD);
    run_batch(1'b1, 0,  STALL_RANDOM,                             2,  -1, -1, 1'b1, PHASE_EXCHANGE);
    run_batch(1'b1, 0,  STALL_PHASES,                             2,  -1, -1, 1'b0);

    repeat (20) @(negedge clk);
    $display("tile test MUL_STAGES=%0d: %0d batches, %0d errors", D, batch_index, errors);
    if (errors != 0) $fatal(1, "tile test failed");
    $finish;
  end

endmodule
