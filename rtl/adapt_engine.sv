// ===========================================================================
// adapt_engine.sv
// CMA beamformer and replica canceller
// ===========================================================================

module adapt_engine #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [31:0] pair_x0,
  input  logic [31:0] pair_x1,
  input  logic        pair_store,
  input  logic [10:0] pair_position,
  input  logic [31:0] xd0,
  input  logic [31:0] xd1,
  input  logic        cma_adapt,
  input  logic        canc_adapt,
  input  logic [4:0]  cma_shift,
  input  logic [15:0] cma_modulus,
  input  logic [4:0]  canc_shift,
  input  logic        restart,
  output logic        slot_ready,
  output logic        host_push,
  output logic [31:0] host_sample,
  output logic        residual_valid,
  output logic [10:0] residual_position,
  output logic [31:0] residual0,
  output logic [31:0] residual1
);

  localparam int WORDS = 4 * TAPS;
  localparam int DEPTH = 16;

  typedef enum logic [1:0] {
    INIT,
    IDLE,
    SLOT
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------

  logic       clear;
  logic       slot_begin;
  logic       slot_begin_late;
  logic [5:0] init_count;
  logic       init_write;
  logic       slot_end;
  logic [4:0] history;
  logic       regen_busy;
  logic       issuing;

  assign clear      = !rst_n || restart;
  assign slot_begin = (state == IDLE) && pair_valid && !restart;
  assign init_write = (state == INIT);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_begin_late <= 1'b0;
    end else begin
      slot_begin_late <= slot_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state      <= INIT;
      init_count <= '0;
      slot_ready <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          init_count <= init_count + 6'd1;
          if (init_count == 6'(WORDS - 1)) begin
            state      <= IDLE;
            slot_ready <= 1'b1;
          end
        end
        IDLE: begin
          if (slot_begin) begin
            state      <= SLOT;
            slot_ready <= 1'b0;
          end
        end
        SLOT: begin
          if (slot_end) begin
            state      <= IDLE;
            slot_ready <= 1'b1;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  // Pairs since reset or restart, enough to mask window entries that predate it
  always_ff @(posedge clk) begin
    if (clear) begin
      history <= '0;
    end else if (slot_end && history != 5'd31) begin
      history <= history + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap issue
  // ---------------------------------------------------------------------------

  // Group 0 and 1 are the beamformer branches, 2 and 3 the canceller branches,
  // one-hot. A tap is issued every second cycle and word j = group * TAPS + tap.
  logic       issue;
  logic [3:0] issue_group;
  logic [4:0] issue_tap;
  logic       issue_beam;
  logic       issue_branch;
  logic       issue_first;
  logic       issue_last;

  assign issue_beam   = issue_group[0] || issue_group[1];
  assign issue_branch = issue_group[1] || issue_group[3];
  assign issue_first  = (issue_tap == 5'd0) && !issue_group[1];
  assign issue_last   = (issue_tap == 5'(TAPS - 1)) && !issue_group[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      issuing     <= 1'b0;
      issue       <= 1'b0;
      issue_group <= 4'b0001;
      issue_tap   <= '0;
    end else if (slot_begin) begin
      issuing <= 1'b1;
      issue   <= 1'b1;
    end else if (issue) begin
      issue <= 1'b0;
      if (issue_tap == 5'(TAPS - 1) && issue_group[3]) begin
        issuing     <= 1'b0;
        issue_group <= 4'b0001;
        issue_tap   <= '0;
      end
    end else if (issuing) begin
      issue <= 1'b1;
      if (issue_tap == 5'(TAPS - 1)) begin
        issue_tap   <= '0;
        issue_group <= {issue_group[2:0], 1'b0};
      end else begin
        issue_tap <= issue_tap + 5'd1;
      end
    end
  end

  // Stage d of a tap is d cycles after its issue
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_beam;
  logic [DEPTH-1:0] stage_branch;
  logic [DEPTH-1:0] stage_first;
  logic [DEPTH-1:0] stage_last;
  logic [DEPTH:0]   at_valid;
  logic [DEPTH:0]   at_beam;
  logic [DEPTH:0]   at_branch;
  logic [DEPTH:0]   at_first;
  logic [DEPTH:0]   at_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_beam   <= {stage_beam[DEPTH-2:0], issue_beam};
    stage_branch <= {stage_branch[DEPTH-2:0], issue_branch};
    stage_first  <= {stage_first[DEPTH-2:0], issue_first};
    stage_last   <= {stage_last[DEPTH-2:0], issue_last};
  end

  assign at_valid  = {stage_valid, issue};
  assign at_beam   = {stage_beam, issue_beam};
  assign at_branch = {stage_branch, issue_branch};
  assign at_first  = {stage_first, issue_first};
  assign at_last   = {stage_last, issue_last};

  // Clock of the slot settings and results, open in the cycles that load them
  logic result_enable;
  logic result_clk;

  assign result_enable = clear
                      || slot_begin
                      || (at_valid[14] && at_last[14])
                      || (at_valid[15] && at_last[15])
                      || (at_valid[16] && at_last[16] && !at_beam[16]);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Settings and framing of this slot
  logic        slot_cma_adapt;
  logic        slot_canc_adapt;
  logic [4:0]  slot_cma_shift;
  logic [4:0]  slot_canc_shift;
  logic [15:0] slot_modulus;
  logic        slot_store;

  always_ff @(posedge result_clk) begin
    if (slot_begin) begin
      slot_cma_adapt    <= cma_adapt;
      slot_canc_adapt   <= canc_adapt;
      slot_cma_shift    <= cma_shift;
      slot_canc_shift   <= canc_shift;
      slot_modulus      <= cma_modulus;
      slot_store        <= pair_store;
      residual_position <= pair_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample windows
  // ---------------------------------------------------------------------------

  // Each window is a ring of TAPS + 1 samples that turns once per tap, so the
  // operands are always read from the first positions. A beamformer window
  // turns TAPS times a slot and the next sample overwrites the head, which then
  // holds the oldest one. The reference window turns 2 TAPS times and once more
  // in the first cycle of the slot, when the head takes g(n-1).
  logic [31:0] window0   [TAPS+1];
  logic [31:0] window1   [TAPS+1];
  logic [31:0] reference [TAPS+1];
  logic [31:0] regenerated;
  logic        turn0;
  logic        turn1;
  logic        turn_reference;

  assign turn0          = issue && issue_group[0];
  assign turn1          = issue && issue_group[1];
  assign turn_reference = issue && (issue_group[2] || issue_group[3]);

  // Window clocks
  logic window_enable;
  logic window_clk;
  logic reference_enable;
  logic reference_clk;

  assign window_enable    = slot_begin || turn0 || turn1;
  assign reference_enable = slot_begin_late || turn_reference;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_enable),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge window_clk) begin
    if (slot_begin) begin
      window0[0] <= pair_x0;
    end else if (turn0) begin
      for (int k = 0; k < TAPS; k++) begin
        window0[k] <= window0[k+1];
      end
      window0[TAPS] <= window0[0];
    end
  end

  always_ff @(posedge window_clk) begin
    if (slot_begin) begin
      window1[0] <= pair_x1;
    end else if (turn1) begin
      for (int k = 0; k < TAPS; k++) begin
        window1[k] <= window1[k+1];
      end
      window1[TAPS] <= window1[0];
    end
  end

  always_ff @(posedge reference_clk) begin
    if (slot_begin_late || turn_reference) begin
      reference[0] <= slot_begin_late ? regenerated : reference[1];
      for (int k = 1; k < TAPS; k++) begin
        reference[k] <= reference[k+1];
      end
      reference[TAPS] <= reference[0];
    end
  end

  // Operands of the tap, with entries older than the restart read as zero
  logic [31:0] head;
  logic [31:0] next;
  logic        head_live;
  logic        next_live;
  logic [31:0] tap_sample;
  logic [31:0] next_sample;

  always_comb begin
    if (issue_group[0]) begin
      head = window0[0];
      next = window0[1];
    end else if (issue_group[1]) begin
      head = window1[0];
      next = window1[1];
    end else if (issue_group[2]) begin
      head = reference[0];
      next = reference[1];
    end else begin
      head = reference[1];
      next = reference[2];
    end
  end

  assign head_live   = issue_beam ? (issue_tap <= history) : (issue_tap < history);
  assign next_live   = issue_beam ? (issue_tap < history) : (issue_tap + 5'd1 < history);
  assign tap_sample  = head_live ? head : 32'd0;
  assign next_sample = next_live ? next : 32'd0;

  // Operand clock, open in the even stages of a tap
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = at_valid[0] || at_valid[2] || at_valid[4] || at_valid[6] || at_valid[8];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The tap sample waits eight cycles for the new weight
  logic [31:0] tap_delay0;
  logic [31:0] tap_delay1;
  logic [31:0] tap_delay2;
  logic [31:0] tap_delay3;

  always_ff @(posedge operand_clk) begin
    if (at_valid[0]) begin
      tap_delay0 <= tap_sample;
    end
    if (at_valid[2]) begin
      tap_delay1 <= tap_delay0;
    end
    if (at_valid[4]) begin
      tap_delay2 <= tap_delay1;
    end
    if (at_valid[6]) begin
      tap_delay3 <= tap_delay2;
    end
  end

  // ---------------------------------------------------------------------------
  // Update term u = err * conj(next), two products a cycle
  // ---------------------------------------------------------------------------

  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [15:0] residual0_i;
  logic signed [15:0] residual0_q;
  logic signed [15:0] residual1_i;
  logic signed [15:0] residual1_q;
  logic [3:0]         coming_group;
  logic signed [15:0] source_i;
  logic signed [15:0] source_q;
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;
  logic signed [16:0] term_negated_i;

  // The term of a tap is loaded in the cycle before its issue. Between slots
  // the counters already point at the first tap.
  assign coming_group = (issue_tap == 5'(TAPS - 1)) ? {issue_group[2:0], 1'b0} : issue_group;

  always_comb begin
    if (coming_group[0] || coming_group[1]) begin
      source_i = error_i;
      source_q = error_q;
    end else if (coming_group[2]) begin
      source_i = residual0_i;
      source_q = residual0_q;
    end else begin
      source_i = residual1_i;
      source_q = residual1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_begin || (issuing && !issue)) begin
      term_i <= source_i;
      term_q <= source_q;
    end
  end

  // Needed one cycle after term_i, in the second cycle of the tap
  always_ff @(posedge clk) begin
    term_negated_i <= -17'(term_i);
  end

  // Each multiplier takes two cycles: the 16-bit operand b is cut into an
  // unsigned low byte and a signed high byte, and the two partial products are
  // added in the second cycle.
  logic signed [15:0] update_a1;
  logic signed [16:0] update_a2;
  logic signed [15:0] update_b1;
  logic signed [15:0] update_b2;
  logic signed [24:0] update_low1;
  logic signed [25:0] update_low2;
  logic signed [23:0] update_high1;
  logic signed [24:0] update_high2;
  logic signed [31:0] update_p1;
  logic signed [32:0] update_p2;
  logic signed [32:0] update_sum;

  // Cycle 0: (err.i, err.q) against (next.i, next.q); cycle 1: (err.q, -err.i),
  // so that both parts of u are sums.
  always_ff @(posedge operand_clk) begin
    if (at_valid[0]) begin
      update_b1 <= signed'(next_sample[31:16]);
      update_b2 <= signed'(next_sample[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    update_a1    <= at_valid[1] ? term_q : term_i;
    update_a2    <= at_valid[1] ? term_negated_i : 17'(term_q);
    update_low1  <= update_a1 * signed'({1'b0, update_b1[7:0]});
    update_low2  <= update_a2 * signed'({1'b0, update_b2[7:0]});
    update_high1 <= update_a1 * signed'(update_b1[15:8]);
    update_high2 <= update_a2 * signed'(update_b2[15:8]);
    update_p1    <= {update_high1, 8'd0} + 32'(update_low1);
    update_p2    <= {update_high2, 8'd0} + 33'(update_low2);
    update_sum   <= 33'(update_p1) + update_p2;
  end

  // Rounding shift: rnd(u, s) = (u >>> s) + u[s-1], folded into the adder
  // as its carry, and negated for the beamformer.
  logic               shift_beam;
  logic               shift_adapt;
  logic [4:0]         shift_amount;
  logic signed [32:0] shifted;
  logic               round_bit;
  logic signed [33:0] step_value;
  logic               step_carry;
  logic signed [33:0] step_i;
  logic               carry_i;
  logic signed [33:0] step_q;
  logic               carry_q;

  always_ff @(posedge clk) begin
    if (at_valid[3]) begin
      shift_beam   <= at_beam[3];
      shift_adapt  <= at_beam[3] ? slot_cma_adapt : slot_canc_adapt;
      shift_amount <= at_beam[3] ? slot_cma_shift : slot_canc_shift;
    end
  end

  assign shifted   = update_sum >>> shift_amount;
  assign round_bit = (shift_amount != 5'd0) && update_sum[{1'b0, shift_amount - 5'd1}];

  always_comb begin
    if (!shift_adapt) begin
      step_value = '0;
      step_carry = 1'b0;
    end else begin
      step_value = 34'(shifted);
      step_carry = round_bit;
    end
    if (shift_beam) begin
      step_value = ~step_value;
      step_carry = !step_carry;
    end
  end

  always_ff @(posedge operand_clk) begin
    if (at_valid[4]) begin
      step_i  <= step_value;
      carry_i <= step_carry;
    end
  end

  always_ff @(posedge clk) begin
    step_q  <= step_value;
    carry_q <= step_carry;
  end

  // ---------------------------------------------------------------------------
  // Weight SRAM
  // ---------------------------------------------------------------------------

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [63:0] weight_read;
  logic [63:0] weight_new;
  logic [5:0]  read_index;
  logic [5:0]  write_index;
  logic [63:0] init_word;

  assign init_word = (init_count == 6'(TAPS / 2) || init_count == 6'(TAPS + TAPS / 2))
                   ? {32'h2000_0000, 32'h0000_0000} : 64'd0;

  // Reads go out in stage 4 and writes in stage 9 of a tap, so they fall on
  // alternate cycles.
  always_ff @(posedge clk) begin
    if (clear) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_address <= '0;
    end else if (init_write) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b1;
      ram_address <= init_count;
    end else if (at_valid[3]) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b0;
      ram_address <= read_index;
    end else if (at_valid[8]) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b1;
      ram_address <= write_index;
    end else begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || slot_begin) begin
      read_index  <= '0;
      write_index <= '0;
    end else begin
      if (at_valid[3]) begin
        read_index <= read_index + 6'd1;
      end
      if (at_valid[8]) begin
        write_index <= write_index + 6'd1;
      end
    end
  end

  sram_64x64 u_weight_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (weight_new),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    weight_read <= ram_read_data;
  end

  // ---------------------------------------------------------------------------
  // Weight update
  // ---------------------------------------------------------------------------

  logic signed [33:0] updated_i;
  logic signed [33:0] updated_q;

  always_ff @(posedge clk) begin
    updated_i <= 34'(signed'(weight_read[63:32])) + step_i + 34'(carry_i);
    updated_q <= 34'(signed'(weight_read[31:0])) + step_q + 34'(carry_q);
  end

  function automatic logic [31:0] saturate32(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end
    if (value < -34'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      weight_new <= '0;
    end else if (init_write) begin
      weight_new <= init_word;
    end else if (at_valid[7]) begin
      weight_new <= {saturate32(updated_i), saturate32(updated_q)};
    end
  end

  // ---------------------------------------------------------------------------
  // Filter term (W >>> 14) * sample, two products a cycle
  // ---------------------------------------------------------------------------

  logic signed [17:0] filter_a1;
  logic signed [18:0] filter_a2;
  logic signed [15:0] filter_b1;
  logic signed [15:0] filter_b2;
  logic signed [26:0] filter_low1;
  logic signed [27:0] filter_low2;
  logic signed [25:0] filter_high1;
  logic signed [26:0] filter_high2;
  logic signed [33:0] filter_p1;
  logic signed [34:0] filter_p2;
  logic signed [34:0] filter_sum;

  // Cycle 8: (W.i, -W.q) against (x.i, x.q); cycle 9: (W.q, W.i) against them,
  // so that both parts are sums.
  always_ff @(posedge operand_clk) begin
    if (at_valid[8]) begin
      filter_b1 <= signed'(tap_delay3[31:16]);
      filter_b2 <= signed'(tap_delay3[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    filter_a1    <= at_valid[9] ? signed'(weight_new[31:14]) : signed'(weight_new[63:46]);
    filter_a2    <= at_valid[9] ? 19'(signed'(weight_new[63:46])) : -19'(signed'(weight_new[31:14]));
    filter_low1  <= filter_a1 * signed'({1'b0, filter_b1[7:0]});
    filter_low2  <= filter_a2 * signed'({1'b0, filter_b2[7:0]});
    filter_high1 <= filter_a1 * signed'(filter_b1[15:8]);
    filter_high2 <= filter_a2 * signed'(filter_b2[15:8]);
    filter_p1    <= {filter_high1, 8'd0} + 34'(filter_low1);
    filter_p2    <= {filter_high2, 8'd0} + 35'(filter_low2);
    filter_sum   <= 35'(filter_p1) + filter_p2;
  end

  // The 40-bit sums are kept as two 20-bit halves. The carry out of the low
  // half enters the high half in the next cycle, which is free because a sum
  // takes a term only every second cycle, so each sum is exact one cycle after
  // its last term.
  logic [19:0]        low_i;
  logic [19:0]        high_i;
  logic               low_carry_i;
  logic [19:0]        low_q;
  logic [19:0]        high_q;
  logic               low_carry_q;
  logic [39:0]        term_sum;
  logic [20:0]        low_sum_i;
  logic [20:0]        low_sum_q;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;

  assign term_sum  = 40'(filter_sum);
  assign low_sum_i = {1'b0, at_first[12] ? 20'd0 : low_i} + {1'b0, term_sum[19:0]};
  assign low_sum_q = {1'b0, at_first[13] ? 20'd0 : low_q} + {1'b0, term_sum[19:0]};

  always_ff @(posedge clk) begin
    if (at_valid[12]) begin
      low_i       <= low_sum_i[19:0];
      high_i      <= (at_first[12] ? 20'd0 : high_i) + term_sum[39:20] + 20'(low_carry_i && !at_first[12]);
      low_carry_i <= low_sum_i[20];
    end else begin
      high_i      <= high_i + 20'(low_carry_i);
      low_carry_i <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_valid[13]) begin
      low_q       <= low_sum_q[19:0];
      high_q      <= (at_first[13] ? 20'd0 : high_q) + term_sum[39:20] + 20'(low_carry_q && !at_first[13]);
      low_carry_q <= low_sum_q[20];
    end else begin
      high_q      <= high_q + 20'(low_carry_q);
      low_carry_q <= 1'b0;
    end
  end

  assign sum_i = signed'({high_i, low_i});
  assign sum_q = signed'({high_q, low_q});

  // y or fit = sat(rnd(A, 16), 16)
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  assign rounded_i = 25'(sum_i >>> 16) + 25'(sum_i[15]);
  assign rounded_q = 25'(sum_q >>> 16) + 25'(sum_q[15]);

  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end
    if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge result_clk) begin
    if (at_valid[14] && at_last[14]) begin
      result_i <= saturate16(rounded_i);
    end
    if (at_valid[15] && at_last[15]) begin
      result_q <= saturate16(rounded_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Host sample and residuals
  // ---------------------------------------------------------------------------

  logic               fit_done;
  logic               fit_branch;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      host_push      <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      host_push      <= at_valid[15] && at_last[15] && at_beam[15];
      residual_valid <= at_valid[16] && at_last[16] && !at_beam[16] && at_branch[16] && slot_store;
    end
  end

  assign host_sample = {result_i, result_q};

  assign fit_done     = at_valid[16] && at_last[16] && !at_beam[16];
  assign fit_branch   = at_branch[16];
  assign delayed_i    = fit_branch ? signed'(xd1[31:16]) : signed'(xd0[31:16]);
  assign delayed_q    = fit_branch ? signed'(xd1[15:0]) : signed'(xd0[15:0]);
  assign difference_i = 17'(delayed_i) - 17'(result_i);
  assign difference_q = 17'(delayed_q) - 17'(result_q);

  function automatic logic signed [15:0] saturate17(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge result_clk) begin
    if (clear) begin
      residual0_i <= '0;
      residual0_q <= '0;
      residual1_i <= '0;
      residual1_q <= '0;
    end else if (fit_done && !fit_branch) begin
      residual0_i <= saturate17(difference_i);
      residual0_q <= saturate17(difference_q);
    end else if (fit_done && fit_branch) begin
      residual1_i <= saturate17(difference_i);
      residual1_q <= saturate17(difference_q);
    end
  end

  assign residual0 = {residual0_i, residual0_q};
  assign residual1 = {residual1_i, residual1_q};

  // ---------------------------------------------------------------------------
  // Host regeneration
  // ---------------------------------------------------------------------------

  logic [31:0] error;

  host_regen u_host_regen (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .slot_start  (slot_begin),
    .cma_adapt   (slot_cma_adapt),
    .cma_modulus (slot_modulus),
    .y_valid     (host_push),
    .y           (host_sample),
    .busy        (regen_busy),
    .error       (error),
    .g           (regenerated)
  );

  assign error_i = signed'(error[31:16]);
  assign error_q = signed'(error[15:0]);

  assign slot_end = (state == SLOT) && !issuing && (stage_valid == '0) && !regen_busy;

endmodule
