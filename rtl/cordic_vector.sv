// ===========================================================================
// cordic_vector.sv
// Sequential CORDIC phase of a complex value
// ===========================================================================

module cordic_vector #(
  parameter int WIDTH = 16,
  parameter bit GATED = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    done,
  output logic [15:0]             phase
);

  import div_constants_pkg::*;

  // The index of the leading one is kept in six bits, enough for WIDTH up to 64
  localparam int INDEX_BITS  = 6;
  localparam int SCALED_BITS = WIDTH + 13;
  localparam int DATA_BITS   = 17;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // Stage 1 magnitude, 2 leading one, 3 scaling, 4 sign, then 14 iterations
  logic [3:0] stage;
  logic [3:0] iteration;
  logic       iterating;
  logic       last;

  assign last = iterating && (iteration == 4'd13);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage     <= '0;
      iteration <= '0;
      iterating <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= last;
      if (start) begin
        stage     <= 4'b0001;
        iteration <= '0;
        iterating <= 1'b0;
      end else begin
        stage <= {stage[2:0], 1'b0};
        if (stage[3]) begin
          iterating <= 1'b1;
        end else if (last) begin
          iterating <= 1'b0;
        end
        if (iterating) begin
          iteration <= iteration + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------------------

  logic data_enable;
  logic data_clk;

  assign data_enable = !rst_n || start || (stage != 4'd0) || iterating;

  // A parent that is itself gated takes GATED = 0, so that no gate drives another.
  if (GATED) begin : gate
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );
  end else begin : free
    assign data_clk = clk;
  end

  // ---------------------------------------------------------------------------
  // Input and magnitude
  // ---------------------------------------------------------------------------

  logic signed [WIDTH-1:0] sample_i;
  logic signed [WIDTH-1:0] sample_q;
  logic        [WIDTH-1:0] magnitude_i;
  logic        [WIDTH-1:0] magnitude_q;
  logic        [WIDTH-1:0] magnitude;

  always_ff @(posedge data_clk) begin
    if (start) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // Bit length of max(|i|, |q|) equals the bit length of |i| OR |q|
  assign magnitude_i = sample_i[WIDTH-1] ? WIDTH'(-sample_i) : WIDTH'(sample_i);
  assign magnitude_q = sample_q[WIDTH-1] ? WIDTH'(-sample_q) : WIDTH'(sample_q);

  always_ff @(posedge data_clk) begin
    if (stage[0]) begin
      magnitude <= magnitude_i | magnitude_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Leading one
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]      smeared;
  logic [WIDTH-1:0]      leading;
  logic [INDEX_BITS-1:0] leading_index;
  logic [INDEX_BITS-1:0] shift;
  logic                  is_zero;

  always_comb begin
    smeared = magnitude;
    for (int j = 0; j < INDEX_BITS; j++) begin
      smeared = smeared | (smeared >> (1 << j));
    end
    leading = smeared & ~(smeared >> 1);
    leading_index = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int j = 0; j < INDEX_BITS; j++) begin
        if (((b >> j) & 1) == 1) begin
          leading_index[j] = leading_index[j] | leading[b];
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (stage[1]) begin
      shift   <= leading_index;
      is_zero <= (magnitude == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling to a bit length of 14
  // ---------------------------------------------------------------------------

  // Shifting v * 2**13 right by L - 1 scales up or down in one shifter. The
  // scaled registers load in every cycle, which keeps synthesis from sharing
  // this shifter with the iteration shifters behind a multiplexer.
  logic signed [SCALED_BITS-1:0] widened_i;
  logic signed [SCALED_BITS-1:0] widened_q;
  logic signed [DATA_BITS-1:0]   scaled_i;
  logic signed [DATA_BITS-1:0]   scaled_q;

  assign widened_i = {sample_i, 13'd0};
  assign widened_q = {sample_q, 13'd0};

  always_ff @(posedge clk) begin
    scaled_i <= DATA_BITS'(widened_i >>> shift);
    scaled_q <= DATA_BITS'(widened_q >>> shift);
  end

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------

  logic signed [DATA_BITS-1:0] x;
  logic signed [DATA_BITS-1:0] y;
  logic        [15:0]          angle;
  logic signed [DATA_BITS-1:0] x_step;
  logic signed [DATA_BITS-1:0] y_step;
  logic        [15:0]          atan;
  logic signed [DATA_BITS-1:0] x_next;
  logic signed [DATA_BITS-1:0] y_next;
  logic        [15:0]          angle_next;

  assign x_step    = x >>> iteration;
  assign y_step    = y >>> iteration;
  assign atan      = CORDIC_ATAN[16*iteration +: 16];

  always_comb begin
    if (!y[DATA_BITS-1]) begin
      x_next     = x + y_step;
      y_next     = y - x_step;
      angle_next = angle + atan;
    end else begin
      x_next     = x - y_step;
      y_next     = y + x_step;
      angle_next = angle - atan;
    end
  end

  always_ff @(posedge data_clk) begin
    if (stage[3]) begin
      if (sample_i[WIDTH-1]) begin
        x     <= -scaled_i;
        y     <= -scaled_q;
        angle <= 16'd32768;
      end else begin
        x     <= scaled_i;
        y     <= scaled_q;
        angle <= 16'd0;
      end
    end else if (iterating) begin
      x     <= x_next;
      y     <= y_next;
      angle <= angle_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (last) begin
      phase <= is_zero ? 16'd0 : angle_next;
    end
  end

endmodule
