// ===========================================================================
// cordic_rotate.sv
// Sequential CORDIC rotation to a phase
// ===========================================================================

module cordic_rotate #(
  parameter bit GATED = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [15:0] phase,
  output logic               done,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  import div_constants_pkg::*;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [3:0] iteration;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration <= '0;
      running   <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= running && (iteration == 4'd13);
      if (start) begin
        iteration <= '0;
        running   <= 1'b1;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------

  // The vector stays within a magnitude of about 16400, so 16 bits hold u and w
  logic signed [15:0] angle;
  logic signed [15:0] u_step;
  logic signed [15:0] w_step;
  logic        [15:0] atan;
  logic signed [15:0] u_next;
  logic signed [15:0] w_next;
  logic signed [15:0] angle_next;
  logic               half_turn;

  assign u_step = out_i >>> iteration;
  assign w_step = out_q >>> iteration;
  assign atan   = CORDIC_ATAN[16*iteration +: 16];

  always_comb begin
    if (!angle[15]) begin
      u_next     = out_i - w_step;
      w_next     = out_q + u_step;
      angle_next = angle - signed'(atan);
    end else begin
      u_next     = out_i + w_step;
      w_next     = out_q - u_step;
      angle_next = angle + signed'(atan);
    end
  end

  // Phases of a quarter turn or more from zero start from the negative axis
  assign half_turn = phase[15] ^ phase[14];

  // Datapath clock
  logic data_enable;
  logic data_clk;

  assign data_enable = !rst_n || start || running;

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

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (start) begin
      out_i <= half_turn ? -signed'(CORDIC_START) : signed'(CORDIC_START);
      out_q <= '0;
    end else if (running) begin
      out_i <= u_next;
      out_q <= w_next;
    end
  end

  always_ff @(posedge data_clk) begin
    if (start) begin
      angle <= signed'({phase[15] ^ half_turn, phase[14:0]});
    end else if (running) begin
      angle <= angle_next;
    end
  end

endmodule
