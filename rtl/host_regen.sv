// ===========================================================================
// host_regen.sv
// CMA error and host regeneration from y
// ===========================================================================

module host_regen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        slot_start,
  input  logic        cma_adapt,
  input  logic [15:0] cma_modulus,
  input  logic        y_valid,
  input  logic [31:0] y,
  output logic        busy,
  output logic [31:0] error,
  output logic [31:0] g
);

  import div_constants_pkg::*;

  localparam int LINE = 22;

  typedef enum logic [2:0] {
    IDLE,
    PARTIAL,
    WAIT_Y,
    FINAL,
    DRAIN,
    VECTOR,
    ROTATE
  } state_t;

  // Products in the multiplier pipeline
  typedef enum logic [2:0] {
    TERM_I,
    TERM_Q,
    POWER_I,
    POWER_Q,
    LATEST_I,
    LATEST_Q,
    ERROR_I,
    ERROR_Q
  } operation_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // The line holds y(n-1) to y(n-22). While the beamformer runs it turns once
  // around, so the head visits line positions 0, 21, 20, ..., 1 and the older
  // terms of the filter are summed before y(n) arrives. y(n) then takes the
  // same multiplier for six products: |y|**2, F[0] y(n) and d y, with one
  // empty step while d is formed.
  logic [4:0]  turn;
  logic        second_part;
  logic [2:0]  step;
  logic        partial_done;
  logic        final_start;
  logic        final_done;
  logic        sums_ready;
  logic        vector_start;
  logic        vector_done;
  logic        rotate_start;
  logic        rotate_done;
  logic        y_pending;
  logic [31:0] y_hold;
  logic        result_clk;

  assign partial_done = (state == PARTIAL) && second_part && (turn == 5'(LINE - 1));
  assign final_start  = (state == WAIT_Y) && y_pending;
  assign final_done   = (state == FINAL) && (step == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state        <= IDLE;
      turn         <= '0;
      second_part  <= 1'b0;
      step         <= '0;
      vector_start <= 1'b0;
    end else begin
      vector_start <= 1'b0;
      case (state)
        IDLE: begin
          if (slot_start) begin
            state       <= PARTIAL;
            turn        <= '0;
            second_part <= 1'b0;
          end
        end
        PARTIAL: begin
          second_part <= !second_part;
          if (second_part) begin
            turn <= turn + 5'd1;
          end
          if (partial_done) begin
            state <= WAIT_Y;
          end
        end
        WAIT_Y: begin
          if (final_start) begin
            state <= FINAL;
            step  <= '0;
          end
        end
        FINAL: begin
          step <= step + 3'd1;
          if (final_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (sums_ready) begin
            state        <= VECTOR;
            vector_start <= 1'b1;
          end
        end
        VECTOR: begin
          if (vector_done) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (rotate_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy         = (state != IDLE);
  assign rotate_start = (state == VECTOR) && vector_done;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      y_pending <= 1'b0;
    end else if (y_valid) begin
      y_pending <= 1'b1;
    end else if (final_start) begin
      y_pending <= 1'b0;
    end
  end

  always_ff @(posedge result_clk) begin
    if (y_valid) begin
      y_hold <= y;
    end
  end

  // ---------------------------------------------------------------------------
  // Filter line
  // ---------------------------------------------------------------------------

  logic [31:0] line [LINE];
  logic [4:0]  filled;
  logic        turn_step;

  assign turn_step = (state == PARTIAL) && second_part;

  // Line clock, open only when the line turns
  logic line_enable;
  logic line_clk;

  assign line_enable = turn_step || final_start;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (turn_step || final_start) begin
      line[0] <= final_start ? y_hold : line[LINE-1];
      for (int j = 1; j < LINE; j++) begin
        line[j] <= line[j-1];
      end
    end
  end

  // Entries written before the last restart are masked instead of cleared
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      filled <= '0;
    end else if (final_start && filled != 5'(LINE)) begin
      filled <= filled + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic [4:0]         position;
  logic [4:0]         coefficient_index;
  logic signed [15:0] coefficient;
  logic signed [15:0] head_part;
  logic               head_live;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [17:0] distance;
  logic signed [17:0] operand_a;
  logic signed [15:0] operand_b;
  operation_t         operation;
  logic               operation_valid;

  always_comb begin
    position = (turn == 5'd0) ? 5'd0 : 5'(LINE) - turn;
    if (position < 5'd11) begin
      coefficient_index = position + 5'd1;
    end else begin
      coefficient_index = 5'd21 - position;
    end
  end

  assign coefficient = signed'(HOST_FILTER[16*coefficient_index +: 16]);
  assign head_part   = second_part ? signed'(line[0][15:0]) : signed'(line[0][31:16]);
  assign head_live   = (position < filled);
  assign y_i         = signed'(y_hold[31:16]);
  assign y_q         = signed'(y_hold[15:0]);

  always_comb begin
    operation_valid = 1'b1;
    operand_a       = 18'(coefficient);
    operand_b       = head_live ? head_part : 16'sd0;
    operation       = TERM_I;
    if (second_part) begin
      operation = TERM_Q;
    end
    if (state == FINAL) begin
      case (step)
        3'd0: begin
          operand_a = 18'(y_i);
          operand_b = y_i;
          operation = POWER_I;
        end
        3'd1: begin
          operand_a = 18'(y_q);
          operand_b = y_q;
          operation = POWER_Q;
        end
        3'd2: begin
          operand_a = 18'(signed'(HOST_FILTER[15:0]));
          operand_b = y_i;
          operation = LATEST_I;
        end
        3'd3: begin
          operand_a = 18'(signed'(HOST_FILTER[15:0]));
          operand_b = y_q;
          operation = LATEST_Q;
        end
        3'd4: begin
          operation_valid = 1'b0;
        end
        3'd5: begin
          operand_a = distance;
          operand_b = y_i;
          operation = ERROR_I;
        end
        default: begin
          operand_a = distance;
          operand_b = y_q;
          operation = ERROR_Q;
        end
      endcase
    end else if (state != PARTIAL) begin
      operation_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  // Two cycles: b is cut into an unsigned low byte and a signed high byte
  logic signed [17:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [26:0] partial_low;
  logic signed [25:0] partial_high;
  logic signed [33:0] product;
  operation_t         operand_tag;
  operation_t         partial_tag;
  operation_t         product_tag;
  logic               operand_valid;
  logic               partial_valid;
  logic               product_valid;

  always_ff @(posedge clk) begin
    multiplicand <= operand_a;
    multiplier   <= operand_b;
    partial_low  <= multiplicand * signed'({1'b0, multiplier[7:0]});
    partial_high <= multiplicand * signed'(multiplier[15:8]);
    product      <= {partial_high, 8'd0} + 34'(partial_low);
    operand_tag  <= operation;
    partial_tag  <= operand_tag;
    product_tag  <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sums_ready    <= 1'b0;
    end else begin
      operand_valid <= operation_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      sums_ready    <= (sums_ready && state != VECTOR) || (product_valid && product_tag == LATEST_Q);
    end
  end

  // ---------------------------------------------------------------------------
  // Result clock
  // ---------------------------------------------------------------------------

  // Open in every cycle in which y_hold, a sum, the power, the error, the
  // filtered host or g loads
  logic result_enable;

  assign result_enable = !rst_n || restart || slot_start || y_valid || product_valid || sums_ready || rotate_done;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---------------------------------------------------------------------------
  // Filter sums
  // ---------------------------------------------------------------------------

  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge result_clk) begin
    if (slot_start) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (product_valid && (product_tag == TERM_I || product_tag == LATEST_I)) begin
      sum_i <= sum_i + product;
    end else if (product_valid && (product_tag == TERM_Q || product_tag == LATEST_Q)) begin
      sum_q <= sum_q + product;
    end
  end

  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;

  assign rounded_i = 20'(sum_i >>> 15) + 20'(sum_i[14]);
  assign rounded_q = 20'(sum_q >>> 15) + 20'(sum_q[14]);

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end
    if (value < -20'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge result_clk) begin
    if (state == DRAIN && sums_ready) begin
      filtered_i <= saturate(rounded_i);
      filtered_q <= saturate(rounded_q);
    end
  end

  // ---------------------------------------------------------------------------
  // CMA error
  // ---------------------------------------------------------------------------

  // d = rnd(p - R 2**14, 15) is the power sum with 2**14 - R 2**14 added,
  // shifted right by 15.
  logic signed [33:0] power;
  logic signed [33:0] power_offset;
  logic signed [19:0] error_rounded;
  logic signed [15:0] error_part;

  assign power_offset  = 34'(signed'({2'b00, 16'd1}) - signed'({2'b00, cma_modulus})) <<< 14;
  assign distance      = 18'(power >>> 15);
  assign error_rounded = 20'(product >>> 15) + 20'(product[14]);
  assign error_part    = cma_adapt ? saturate(error_rounded) : 16'sd0;

  always_ff @(posedge result_clk) begin
    if (product_valid && product_tag == POWER_I) begin
      power <= product + power_offset;
    end else if (product_valid && product_tag == POWER_Q) begin
      power <= power + product;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n || restart) begin
      error <= '0;
    end else if (product_valid && product_tag == ERROR_I) begin
      error[31:16] <= error_part;
    end else if (product_valid && product_tag == ERROR_Q) begin
      error[15:0] <= error_part;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase and regeneration
  // ---------------------------------------------------------------------------

  logic [15:0]        phase;
  logic signed [15:0] regenerated_i;
  logic signed [15:0] regenerated_q;

  cordic_vector #(
    .WIDTH (16)
  ) u_cordic_vector (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (vector_start),
    .in_i    (filtered_i),
    .in_q    (filtered_q),
    .done    (vector_done),
    .phase   (phase)
  );

  cordic_rotate u_cordic_rotate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rotate_start),
    .phase   (phase),
    .done    (rotate_done),
    .out_i   (regenerated_i),
    .out_q   (regenerated_q)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || restart) begin
      g <= '0;
    end else if (state == ROTATE && rotate_done) begin
      g <= {regenerated_i, regenerated_q};
    end
  end

endmodule
