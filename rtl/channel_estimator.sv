// ===========================================================================
// channel_estimator.sv
// Slope removal, reference tracking and estimate interpolation
// ===========================================================================

module channel_estimator
  import div_constants_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        estimator_start,
  input  logic        restart,
  input  logic [2:0]  est_smooth,

  output logic        work0_enable,
  output logic        work0_write,
  output logic        work0_half,
  output logic [8:0]  work0_word,
  output logic [63:0] work0_wdata,
  output logic [63:0] work0_wmask,
  input  logic [63:0] work0_rdata,

  output logic        work1_enable,
  output logic        work1_write,
  output logic        work1_half,
  output logic [8:0]  work1_word,
  output logic [63:0] work1_wdata,
  output logic [63:0] work1_wmask,
  input  logic [63:0] work1_rdata,

  input  logic        est_read_enable,
  input  logic [8:0]  est_read_address,
  output logic [63:0] est_read_data,

  output logic        estimator_done,
  output logic        estimator_busy,
  output logic        sync_locked
);

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // A request decided in cycle c is presented in c+1, and its data is
  // captured into the operand registers at the end of c+3.
  localparam int CAPTURE_CYCLE = 3;
  localparam int COMMAND_CYCLE = 4;

  localparam int SLOPE_SLOT_LAST    = 11;
  localparam int DECIDE_SLOT_LAST   = 7;
  localparam int DEROTATE_SLOT_LAST = 25;
  localparam int DRAIN_LAST         = 7;
  localparam int STEP_LAST          = 6;

  // Update slot: reference write, then 18 carriers of four products
  localparam int UPDATE_WRITE_CYCLE = 10;
  localparam int INTERP_FIRST_CYCLE = 11;
  localparam int INTERP_LAST_CYCLE  = INTERP_FIRST_CYCLE + 4 * 18 - 1;
  localparam int UPDATE_SLOT_LAST   = INTERP_LAST_CYCLE + 7;

  localparam logic [8:0] LOWER_FIRST_CARRIER = 9'(SIDEBAND_BINS);
  localparam logic [7:0] LAST_REFERENCE      = 8'(REFERENCES_PER_SIDEBAND - 1);
  localparam logic [7:0] LAST_BIN_OFFSET     = 8'(SIDEBAND_BINS - 1);

  typedef enum logic [3:0] {
    IDLE,
    SLOPE,
    VECTOR,
    STEP,
    ROTATE_FIRST,
    DEROTATE,
    DECIDE,
    DECIDE_END,
    UPDATE,
    FINISH,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    READOUT_NONE,
    READOUT_STEP,
    READOUT_ROTATED_I,
    READOUT_ROTATED_Q,
    READOUT_INTERPOLATED
  } readout_t;

  // ===========================================================================
  // Clock gate and free-running control
  // ===========================================================================

  logic gated_clk;
  logic busy;
  logic done_pulse;
  logic gate_enable;

  assign gate_enable = busy | done_pulse | estimator_start | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Restart request, held until the next start
  logic restart_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (estimator_start) begin
      restart_pending <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end
  end

  // ===========================================================================
  // Estimate SRAM
  // ===========================================================================

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read_data;
  logic        sram_read_pending;
  logic [63:0] ram_capture;

  // The combiner reads only while the estimator is idle
  assign sram_enable  = busy ? ram_enable : est_read_enable;
  assign sram_write   = busy & ram_write;
  assign sram_address = busy ? ram_address : est_read_address;

  sram_512x64 u_estimate_ram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read_pending <= 1'b0;
    end else begin
      sram_read_pending <= sram_enable & !sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read_pending) begin
      ram_capture <= sram_read_data;
    end
  end

  assign est_read_data = ram_capture;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  state_t     state;
  state_t     drain_next;
  logic [6:0] cycle;
  logic [7:0] item;
  logic       sideband;
  logic [7:0] offset;

  logic [2:0] smooth;
  logic       estimates_valid;
  logic       locked;
  logic [7:0] history;
  logic       flip;
  logic       beta_positive;

  logic signed [15:0] theta;
  logic signed [15:0] step;
  logic [15:0]        phase;
  logic [15:0]        phase_lower;
  logic [15:0]        upper_first_phase;
  logic [15:0]        lower_first_phase;
  logic [15:0]        rotate_phase;
  logic [15:0]        rotate_phase_lower;
  logic               rotate_ready;

  logic vector_start;
  logic vector_done;
  logic [15:0] vector_phase;
  logic rotate_start;
  logic rotate_done;
  logic signed [15:0] rotate_i;
  logic signed [15:0] rotate_q;
  logic               rotate_lower_done;
  logic signed [15:0] rotate_lower_i;
  logic signed [15:0] rotate_lower_q;

  logic slot_end;
  logic last_slot;

  // Slot ends
  always_comb begin
    slot_end  = 1'b0;
    last_slot = 1'b0;
    case (state)
      SLOPE: begin
        slot_end  = cycle == 7'(SLOPE_SLOT_LAST);
        last_slot = sideband & (item == LAST_REFERENCE);
      end
      DECIDE: begin
        slot_end  = cycle == 7'(DECIDE_SLOT_LAST);
        last_slot = sideband & (item == LAST_REFERENCE);
      end
      DEROTATE: begin
        slot_end  = cycle == 7'(DEROTATE_SLOT_LAST);
        last_slot = item == LAST_BIN_OFFSET;
      end
      UPDATE: begin
        if (item == 8'd0) begin
          slot_end = cycle == 7'(UPDATE_WRITE_CYCLE + 1);
        end else begin
          slot_end = cycle == 7'(UPDATE_SLOT_LAST);
        end
        last_slot = sideband & (item == LAST_REFERENCE);
      end
      default: begin
      end
    endcase
  end

  // Cycle, item and sideband counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      drain_next <= IDLE;
      cycle      <= '0;
      item       <= '0;
      sideband   <= 1'b0;
      offset     <= '0;
    end else begin
      cycle <= cycle + 7'd1;

      case (state)
        IDLE: begin
          cycle <= '0;
          if (estimator_start) begin
            state    <= SLOPE;
            item     <= '0;
            sideband <= 1'b0;
            offset   <= '0;
          end
        end

        SLOPE, DECIDE, UPDATE: begin
          if (slot_end) begin
            cycle  <= '0;
            item   <= item + 8'd1;
            offset <= offset + 8'(REFERENCE_SPACING);
            if (item == LAST_REFERENCE) begin
              item     <= '0;
              offset   <= '0;
              sideband <= !sideband;
            end
            if (last_slot) begin
              state <= DRAIN;
              case (state)
                SLOPE:   drain_next <= VECTOR;
                DECIDE:  drain_next <= DECIDE_END;
                default: drain_next <= FINISH;
              endcase
            end
          end
        end

        DRAIN: begin
          if (cycle == 7'(DRAIN_LAST)) begin
            cycle <= '0;
            state <= drain_next;
          end
        end

        VECTOR: begin
          if (vector_done) begin
            cycle <= '0;
            state <= STEP;
          end
        end

        STEP: begin
          if (cycle == 7'(STEP_LAST)) begin
            cycle <= '0;
            state <= ROTATE_FIRST;
          end
        end

        ROTATE_FIRST: begin
          if (rotate_ready & (cycle != 7'd0)) begin
            cycle  <= '0;
            item   <= '0;
            offset <= '0;
            state  <= DEROTATE;
          end
        end

        DEROTATE: begin
          // Cycle 0 waits for the next rotation phasor
          if ((cycle == 7'd0) & !rotate_ready) begin
            cycle <= '0;
          end
          if (slot_end) begin
            cycle  <= '0;
            item   <= item + 8'd1;
            offset <= offset + 8'd1;
            if (last_slot) begin
              item       <= '0;
              offset     <= '0;
              sideband   <= 1'b0;
              state      <= DRAIN;
              drain_next <= DECIDE;
            end
          end
        end

        DECIDE_END: begin
          cycle    <= '0;
          item     <= '0;
          offset   <= '0;
          sideband <= 1'b0;
          state    <= UPDATE;
        end

        FINISH: begin
          cycle <= '0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= state == FINISH;
      if ((state == IDLE) & estimator_start) begin
        busy <= 1'b1;
      end else if (state == FINISH) begin
        busy <= 1'b0;
      end
    end
  end

  assign estimator_busy = busy;
  assign estimator_done = done_pulse;
  assign sync_locked    = locked;

  // ===========================================================================
  // Flags and sync history
  // ===========================================================================

  logic signed [37:0] accumulator0;
  logic signed [37:0] accumulator1;
  logic [7:0] history_next;
  logic [3:0] decisions;
  logic       history_full;

  assign history_next = {history[6:0], !accumulator0[37]};

  // A cleared history would match the complement after seven decisions, so
  // the sync word is looked for only once eight decisions have entered it
  assign history_full = decisions >= 4'd7;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      estimates_valid <= 1'b0;
      locked          <= 1'b0;
      history         <= '0;
      decisions       <= '0;
      flip            <= 1'b0;
      beta_positive   <= 1'b1;
      smooth          <= '0;
    end else begin
      if ((state == IDLE) & estimator_start) begin
        smooth <= est_smooth;
        if (restart_pending | restart) begin
          estimates_valid <= 1'b0;
          locked          <= 1'b0;
          history         <= '0;
          decisions       <= '0;
        end
      end

      if (state == DECIDE_END) begin
        beta_positive <= !accumulator0[37];
        flip          <= 1'b0;
        history       <= history_next;
        if (!history_full) begin
          decisions <= decisions + 4'd1;
        end
        if (history_full && (history_next == SYNC_WORD)) begin
          locked <= 1'b1;
        end
        if (history_full && (history_next == SYNC_COMPLEMENT)) begin
          flip    <= 1'b1;
          history <= ~history_next;
          locked  <= 1'b1;
        end
      end

      if (state == FINISH) begin
        estimates_valid <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Rotation control
  // ===========================================================================

  assign vector_start = (state == VECTOR) & (cycle == 7'd0);
  assign rotate_start = ((state == ROTATE_FIRST) & (cycle == 7'd0))
                      | ((state == DEROTATE) & (cycle == 7'd0) & rotate_ready & (item != LAST_BIN_OFFSET));

  // Bin k is derotated by rot(-step f), with f its signed frequency index:
  // k in the upper sideband, k - 2048 in the lower one. The first rotation
  // of each sideband takes its phase from step, every later one lowers the
  // phase of its sideband by step.
  assign upper_first_phase  = 16'd0 - 16'(step * 16'(UPPER_FIRST_BIN));
  assign lower_first_phase  = 16'(step * (16'd2048 - 16'(LOWER_FIRST_BIN)));
  assign rotate_phase       = (state == ROTATE_FIRST) ? upper_first_phase : phase;
  assign rotate_phase_lower = (state == ROTATE_FIRST) ? lower_first_phase : phase_lower;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rotate_ready <= 1'b0;
      phase        <= '0;
      phase_lower  <= '0;
      theta        <= '0;
    end else begin
      if (rotate_start) begin
        rotate_ready <= 1'b0;
        phase        <= rotate_phase - step;
        phase_lower  <= rotate_phase_lower - step;
      end else if (rotate_done) begin
        rotate_ready <= 1'b1;
      end
      if ((state == VECTOR) & vector_done) begin
        theta <= vector_phase;
      end
    end
  end

  cordic_vector #(
    .WIDTH (38),
    .GATED (0)
  ) u_cordic_vector (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (vector_start),
    .in_i    (accumulator0),
    .in_q    (accumulator1),
    .done    (vector_done),
    .phase   (vector_phase)
  );

  cordic_rotate #(
    .GATED (0)
  ) u_cordic_rotate (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rotate_start),
    .phase   (rotate_phase),
    .done    (rotate_done),
    .out_i   (rotate_i),
    .out_q   (rotate_q)
  );

  // The lower sideband's phasor, in step with the upper one
  cordic_rotate #(
    .GATED (0)
  ) u_cordic_rotate_lower (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rotate_start),
    .phase   (rotate_phase_lower),
    .done    (rotate_lower_done),
    .out_i   (rotate_lower_i),
    .out_q   (rotate_lower_q)
  );

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // X holds the bins of the current reference or carrier. W holds the
  // previous reference (slope), the lower sideband bins (derotation), or the
  // stored estimates, which the update replaces with the new ones (decision,
  // update). Previous holds the new estimates of the reference below.
  logic [31:0] x0;
  logic [31:0] x1;
  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] rotation;
  logic [31:0] rotation_lower;
  logic [31:0] previous0;
  logic [31:0] previous1;

  logic [31:0] lane0;
  logic [31:0] lane1;
  logic [63:0] stored;
  logic [15:0] updated;
  logic [1:0]  update_part;
  logic        estimate_write;

  assign lane0  = sideband ? work0_rdata[63:32] : work0_rdata[31:0];
  assign lane1  = sideband ? work1_rdata[63:32] : work1_rdata[31:0];
  assign stored = estimates_valid ? ram_capture : '0;

  assign update_part    = 2'(cycle - 7'(COMMAND_CYCLE + 3));
  assign estimate_write = (state == UPDATE) & (cycle >= 7'(COMMAND_CYCLE + 3)) & (cycle < 7'(COMMAND_CYCLE + 7));

  always_ff @(posedge gated_clk) begin
    case (state)
      SLOPE: begin
        if (cycle == 7'(CAPTURE_CYCLE)) begin
          x0 <= lane0;
          x1 <= lane1;
          w0 <= x0;
          w1 <= x1;
        end
      end
      DEROTATE: begin
        if (cycle == 7'(CAPTURE_CYCLE)) begin
          x0 <= work0_rdata[31:0];
          x1 <= work1_rdata[31:0];
        end
        if (cycle == 7'(CAPTURE_CYCLE + 1)) begin
          w0 <= work0_rdata[63:32];
          w1 <= work1_rdata[63:32];
        end
      end
      DECIDE, UPDATE: begin
        if (cycle == 7'(CAPTURE_CYCLE)) begin
          x0 <= lane0;
          x1 <= lane1;
          w0 <= stored[63:32];
          w1 <= stored[31:0];
        end
        if (estimate_write) begin
          case (update_part)
            2'd0:    w0[31:16] <= updated;
            2'd1:    w0[15:0]  <= updated;
            2'd2:    w1[31:16] <= updated;
            default: w1[15:0]  <= updated;
          endcase
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if ((state == DEROTATE) & (cycle == 7'd0)) begin
      rotation       <= {rotate_i, rotate_q};
      rotation_lower <= {rotate_lower_i, rotate_lower_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((state == UPDATE) & slot_end) begin
      previous0 <= w0;
      previous1 <= w1;
    end
  end

  // ===========================================================================
  // Product commands
  // ===========================================================================

  localparam logic [1:0] INIT_ZERO   = 2'd0;
  localparam logic [1:0] INIT_ROTATE = 2'd1;
  localparam logic [1:0] INIT_INTERP = 2'd2;
  localparam logic [1:0] INIT_STEP   = 2'd3;

  localparam logic [1:0] A_REGISTER   = 2'd0;
  localparam logic [1:0] A_THETA      = 2'd1;
  localparam logic [1:0] A_DIFFERENCE = 2'd2;

  localparam logic [1:0] B_REGISTER = 2'd0;
  localparam logic [1:0] B_SCALE    = 2'd1;
  localparam logic [1:0] B_WEIGHT   = 2'd2;

  // Register numbers: 0 x0, 1 x1, 2 w0, 3 w1, 4 rotation, 5 lower rotation
  logic               command_valid;
  logic               command_target;
  logic               command_first;
  logic [1:0]         command_init;
  readout_t           command_readout;
  logic [1:0]         command_index;
  logic [1:0]         command_a_source;
  logic [1:0]         command_a_register;
  logic               command_a_quadrature;
  logic               command_a_negate;
  logic [1:0]         command_b_source;
  logic [2:0]         command_b_register;
  logic               command_b_quadrature;

  logic [6:0] command_number;
  logic [1:0] product_kind;
  logic [6:0] interp_number;
  logic [1:0] interp_index;

  assign command_number = cycle - 7'(COMMAND_CYCLE);
  assign product_kind   = command_number[1:0];
  assign interp_number  = cycle - 7'(INTERP_FIRST_CYCLE);
  assign interp_index   = interp_number[1:0];

  always_comb begin
    command_valid        = 1'b0;
    command_target       = 1'b0;
    command_first        = 1'b0;
    command_init         = INIT_ZERO;
    command_readout      = READOUT_NONE;
    command_index        = '0;
    command_a_source     = A_REGISTER;
    command_a_register   = '0;
    command_a_quadrature = 1'b0;
    command_a_negate     = 1'b0;
    command_b_source     = B_REGISTER;
    command_b_register   = '0;
    command_b_quadrature = 1'b0;

    case (state)
      // P over Y(r_j+1) conj(Y(r_j)): products a.i p.i, a.q p.i, a.q p.q and
      // -a.i p.q, real parts to accumulator 0
      SLOPE: begin
        command_valid        = (cycle >= 7'(COMMAND_CYCLE)) & (item != 8'd0);
        command_target       = product_kind[0];
        command_first        = !sideband & (item == 8'd1) & (command_number[2:1] == 2'd0);
        command_a_register   = {1'b0, command_number[2]};
        command_a_quadrature = product_kind[0] ^ product_kind[1];
        command_a_negate     = product_kind == 2'd3;
        command_b_register   = {2'b01, command_number[2]};
        command_b_quadrature = product_kind[1];
      end

      STEP: begin
        command_valid    = cycle == 7'd0;
        command_first    = 1'b1;
        command_init     = INIT_STEP;
        command_readout  = READOUT_STEP;
        command_a_source = A_THETA;
        command_b_source = B_SCALE;
      end

      // Y z for upper 0, upper 1, lower 0, lower 1, z the phasor of the
      // bin's sideband: products Y.i z.i, Y.i z.q, -Y.q z.q and Y.q z.i
      DEROTATE: begin
        command_valid        = (cycle >= 7'(COMMAND_CYCLE)) & (command_number < 7'd16);
        command_target       = product_kind[0];
        command_first        = !product_kind[1];
        command_init         = INIT_ROTATE;
        command_index        = command_number[3:2];
        command_a_register   = command_number[3:2];
        command_a_quadrature = product_kind[1];
        command_a_negate     = product_kind == 2'd2;
        command_b_register   = command_number[3] ? 3'd5 : 3'd4;
        command_b_quadrature = product_kind[0] ^ product_kind[1];
        if (product_kind == 2'd2) begin
          command_readout = READOUT_ROTATED_I;
        end
        if (product_kind == 2'd3) begin
          command_readout = READOUT_ROTATED_Q;
        end
      end

      // Re(conj(H) Y'), all into accumulator 0
      DECIDE: begin
        command_valid        = (cycle >= 7'(COMMAND_CYCLE)) & (cycle < 7'(COMMAND_CYCLE + 4));
        command_first        = !sideband & (item == 8'd0) & (cycle == 7'(COMMAND_CYCLE));
        command_a_register   = {1'b1, command_number[1]};
        command_a_quadrature = command_number[0];
        command_b_register   = {2'b00, command_number[1]};
        command_b_quadrature = command_number[0];
      end

      // The update reads Y' and H through the operand selects, then the
      // carriers between the two references are interpolated
      UPDATE: begin
        if (cycle < 7'(INTERP_FIRST_CYCLE)) begin
          command_a_register   = {1'b1, command_number[1]};
          command_a_quadrature = command_number[0];
          command_b_register   = {2'b00, command_number[1]};
          command_b_quadrature = command_number[0];
        end else begin
          command_valid        = (item != 8'd0) & (cycle <= 7'(INTERP_LAST_CYCLE));
          command_target       = interp_index[0];
          command_first        = 1'b1;
          command_init         = INIT_INTERP;
          command_readout      = READOUT_INTERPOLATED;
          command_index        = interp_index;
          command_a_source     = A_DIFFERENCE;
          command_a_register   = {1'b1, interp_index[1]};
          command_a_quadrature = interp_index[0];
          command_b_source     = B_WEIGHT;
        end
      end

      default: begin
      end
    endcase

    if (!command_valid) begin
      command_readout = READOUT_NONE;
    end
  end

  // Command stage: the selects are registered, one-hot for the operand
  // registers, so that the operand adder starts from flip-flops
  logic [1:0] a_source;
  logic [3:0] a_select;
  logic       a_quadrature;
  logic       a_negate;
  logic [1:0] b_source;
  logic [5:0] b_select;
  logic       b_quadrature;
  logic [1:0] select_index;
  logic [4:0] select_step;

  always_ff @(posedge gated_clk) begin
    a_source     <= command_a_source;
    a_select     <= 4'b0001 << command_a_register;
    a_quadrature <= command_a_quadrature;
    a_negate     <= command_a_negate;
    b_source     <= command_b_source;
    b_select     <= 6'b000001 << command_b_register;
    b_quadrature <= command_b_quadrature;
    select_index <= interp_index;
    select_step  <= 5'(interp_number[6:2]) + 5'd1;
  end

  // Operand A: a part, its negative, theta, or a part less the estimate of
  // the reference below
  function automatic logic [15:0] part(input logic [31:0] value, input logic quadrature);
    return quadrature ? value[15:0] : value[31:16];
  endfunction

  function automatic logic [15:0] estimate_part(input logic [31:0] branch0, input logic [31:0] branch1,
                                                input logic [1:0] index);
    return part(index[1] ? branch1 : branch0, index[0]);
  endfunction

  logic [31:0]        a_word;
  logic [15:0]        a_part;
  logic [15:0]        a_value;
  logic [15:0]        a_subtrahend;
  logic               a_subtract;
  logic [17:0]        a_sum;
  logic signed [16:0] command_a;

  assign a_word = ({32{a_select[0]}} & x0)
                | ({32{a_select[1]}} & x1)
                | ({32{a_select[2]}} & w0)
                | ({32{a_select[3]}} & w1);

  assign a_part       = part(a_word, a_quadrature);
  assign a_value      = (a_source == A_THETA) ? theta : a_part;
  assign a_subtract   = a_source == A_DIFFERENCE;
  assign a_subtrahend = estimate_part(previous0, previous1, select_index);

  // One adder forms a, -a or a - previous, with the carry in on bit 0
  assign a_sum     = {a_negate ? ~a_value[15] : a_value[15], a_negate ? ~a_value : a_value, 1'b1}
                   + {a_subtract ? ~a_subtrahend[15] : 1'b0, a_subtract ? ~a_subtrahend : 16'd0, a_negate | a_subtract};
  assign command_a = a_sum[17:1];

  // Operand B: a part, the slope scale or an interpolation weight
  logic [31:0]        b_word;
  logic [15:0]        b_part;
  logic [15:0]        interp_weight;
  logic signed [15:0] command_b;

  assign b_word = ({32{b_select[0]}} & x0)
                | ({32{b_select[1]}} & x1)
                | ({32{b_select[2]}} & w0)
                | ({32{b_select[3]}} & w1)
                | ({32{b_select[4]}} & rotation)
                | ({32{b_select[5]}} & rotation_lower);

  assign b_part        = part(b_word, b_quadrature);
  assign interp_weight = INTERP_WEIGHT[16 * select_step +: 16];

  always_comb begin
    case (b_source)
      B_SCALE:  command_b = SLOPE_SCALE;
      B_WEIGHT: command_b = interp_weight;
      default:  command_b = b_part;
    endcase
  end

  // ===========================================================================
  // Multiplier and accumulators
  // ===========================================================================

  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [32:0] product;

  // Tags follow the product: selects, operands, partial products, product,
  // accumulate, flush
  logic       tag_valid   [0:5];
  logic       tag_target  [0:5];
  logic       tag_first   [0:2];
  logic [1:0] tag_init    [0:2];
  readout_t   tag_readout [0:5];
  logic [1:0] tag_index   [0:5];

  always_ff @(posedge gated_clk) begin
    operand_a <= command_a;
    operand_b <= command_b;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= 5; stage++) begin
        tag_valid[stage]   <= 1'b0;
        tag_readout[stage] <= READOUT_NONE;
      end
    end else begin
      tag_valid[0]   <= command_valid;
      tag_readout[0] <= command_readout;
      for (int stage = 1; stage <= 5; stage++) begin
        tag_valid[stage]   <= tag_valid[stage - 1];
        tag_readout[stage] <= tag_readout[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_target[0] <= command_target;
    tag_first[0]  <= command_first;
    tag_init[0]   <= command_init;
    tag_index[0]  <= command_index;
    for (int stage = 1; stage <= 2; stage++) begin
      tag_first[stage] <= tag_first[stage - 1];
      tag_init[stage]  <= tag_init[stage - 1];
    end
    for (int stage = 1; stage <= 5; stage++) begin
      tag_target[stage] <= tag_target[stage - 1];
      tag_index[stage]  <= tag_index[stage - 1];
    end
  end

  split_multiplier u_multiplier (
    .clk          (gated_clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  // Rounding offsets enter as the initial value of a sum. An interpolated
  // estimate also starts from the estimate of the reference below, placed
  // above the 15 bits that the readout drops.
  logic [15:0] interp_base;
  logic [37:0] initial_value;

  assign interp_base = estimate_part(previous0, previous1, tag_index[2]);

  always_ff @(posedge gated_clk) begin
    case (tag_init[2])
      INIT_ROTATE: initial_value <= 38'd1 << 13;
      INIT_INTERP: initial_value <= {{7{interp_base[15]}}, interp_base, 15'd16384};
      INIT_STEP:   initial_value <= 38'd1 << 15;
      default:     initial_value <= '0;
    endcase
  end

  // Accumulator controls come straight from flip-flops, because each one
  // drives the select of a whole sum
  logic accumulate0;
  logic accumulate1;
  logic restart0;
  logic restart1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      accumulate0 <= 1'b0;
      accumulate1 <= 1'b0;
      restart0    <= 1'b0;
      restart1    <= 1'b0;
    end else begin
      accumulate0 <= tag_valid[2] & !tag_target[2];
      accumulate1 <= tag_valid[2] & tag_target[2];
      restart0    <= tag_valid[2] & !tag_target[2] & tag_first[2];
      restart1    <= tag_valid[2] & tag_target[2] & tag_first[2];
    end
  end

  split_accumulator #(
    .LOW_WIDTH     (19),
    .HIGH_WIDTH    (19),
    .PRODUCT_WIDTH (33)
  ) u_accumulator0 (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .add     (accumulate0),
    .restart (restart0),
    .init    (initial_value),
    .product (product),
    .partial (accumulator0)
  );

  split_accumulator #(
    .LOW_WIDTH     (19),
    .HIGH_WIDTH    (19),
    .PRODUCT_WIDTH (33)
  ) u_accumulator1 (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .add     (accumulate1),
    .restart (restart1),
    .init    (initial_value),
    .product (product),
    .partial (accumulator1)
  );

  // ===========================================================================
  // Readout
  // ===========================================================================

  // The schedule alternates the accumulators, so the one read here had an
  // idle cycle after its last product and its carry is clear.
  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value[19:15] != {5{value[19]}}) begin
      return {value[19], {15{!value[19]}}};
    end
    return value[15:0];
  endfunction

  logic signed [37:0] readout_sum;
  logic [15:0]        rotated_part;
  logic [15:0]        interp_part;

  assign readout_sum  = tag_target[5] ? accumulator1 : accumulator0;
  assign rotated_part = saturate16(readout_sum[33:14]);
  assign interp_part  = saturate16(readout_sum[34:15]);

  // Results of one derotated bin pair or one interpolated carrier
  logic [31:0] result0;
  logic [31:0] result1;

  always_ff @(posedge gated_clk) begin
    case (tag_readout[5])
      READOUT_ROTATED_I: begin
        if (tag_index[5][0]) begin
          result1[31:16] <= rotated_part;
        end else begin
          result0[31:16] <= rotated_part;
        end
      end
      READOUT_ROTATED_Q: begin
        if (tag_index[5][0]) begin
          result1[15:0] <= rotated_part;
        end else begin
          result0[15:0] <= rotated_part;
        end
      end
      READOUT_INTERPOLATED: begin
        case (tag_index[5])
          2'd0:    result0[31:16] <= interp_part;
          2'd1:    result0[15:0]  <= interp_part;
          2'd2:    result1[31:16] <= interp_part;
          default: result1[15:0]  <= interp_part;
        endcase
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (tag_readout[5] == READOUT_STEP) begin
      step <= accumulator0[31:16];
    end
  end

  // ===========================================================================
  // Reference update
  // ===========================================================================

  // Parts run one a cycle in the order H0.i, H0.q, H1.i, H1.q through three
  // stages: difference, smoothing, sign flip. Y' arrives on b_part and the
  // stored estimate on a_part.
  logic signed [16:0] decided;
  logic signed [18:0] rounding;
  logic signed [18:0] offset_term;
  logic signed [18:0] difference;
  logic signed [18:0] difference_q;
  logic signed [15:0] old_estimate_q;
  logic signed [18:0] smoothed;
  logic signed [15:0] smoothed_q;
  logic signed [16:0] negated;

  // beta Y' - H + rounding with both negations done by inversion, their
  // ones folded into a per-symbol constant: Y' + ~H + 1 or ~Y' + ~H + 2
  assign decided     = beta_positive ? 17'(signed'(b_part)) : ~17'(signed'(b_part));
  assign rounding    = (smooth == 3'd0) ? 19'sd0 : 19'sd1 <<< (smooth - 3'd1);
  assign offset_term = rounding + (beta_positive ? 19'sd1 : 19'sd2);
  assign difference  = 19'(decided) + ~19'(signed'(a_part)) + offset_term;

  always_ff @(posedge gated_clk) begin
    difference_q   <= difference;
    old_estimate_q <= a_part;
  end

  assign smoothed = 19'(old_estimate_q) + (difference_q >>> smooth);

  always_ff @(posedge gated_clk) begin
    smoothed_q <= saturate16(20'(smoothed));
  end

  assign negated = -17'(smoothed_q);
  assign updated = flip ? saturate16(20'(negated)) : smoothed_q;

  // ===========================================================================
  // Requests
  // ===========================================================================

  function automatic logic [10:0] bin_position(input logic [10:0] bin);
    logic [10:0] position;
    for (int i = 0; i <= 10; i++) begin
      position[i] = bin[10 - i];
    end
    return position;
  endfunction

  logic [10:0] request_bin;
  logic        request_sideband;
  logic [8:0]  reference_carrier;
  logic [8:0]  interp_carrier;

  assign request_sideband  = (state == DEROTATE) ? cycle[0] : sideband;
  assign request_bin       = (request_sideband ? LOWER_FIRST_BIN : UPPER_FIRST_BIN) + 11'(offset);
  assign reference_carrier = 9'(offset) + (sideband ? LOWER_FIRST_CARRIER : 9'd0);

  logic work_read;
  logic ram_read;
  logic reference_write;

  always_comb begin
    work_read = 1'b0;
    ram_read  = 1'b0;
    case (state)
      SLOPE:    work_read = cycle == 7'd0;
      DEROTATE: work_read = ((cycle == 7'd0) & rotate_ready) | (cycle == 7'd1);
      DECIDE, UPDATE: begin
        work_read = cycle == 7'd0;
        ram_read  = cycle == 7'd0;
      end
      default: begin
      end
    endcase
  end

  assign reference_write = (state == UPDATE) & (cycle == 7'(UPDATE_WRITE_CYCLE));

  // Writes leave the cycle after their last readout, with the data taken
  // from the result registers
  logic        rotated_write;
  logic        interp_write;
  logic [10:0] rotated_position;
  logic [10:0] read_position;

  assign rotated_write    = (tag_readout[5] == READOUT_ROTATED_Q) & tag_index[5][0];
  assign interp_write     = (tag_readout[5] == READOUT_INTERPOLATED) & (tag_index[5] == 2'd3);
  assign rotated_position = bin_position((tag_index[5][1] ? LOWER_FIRST_BIN : UPPER_FIRST_BIN) + 11'(offset));
  assign read_position    = bin_position(request_bin);

  logic       work_enable;
  logic       work_write;
  logic       work_half;
  logic [8:0] work_word;
  logic       work_lane;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      work_enable <= 1'b0;
      work_write  <= 1'b0;
      work_half   <= 1'b0;
      work_word   <= '0;
      work_lane   <= 1'b0;
    end else begin
      work_enable <= work_read | rotated_write;
      work_write  <= rotated_write;
      if (rotated_write) begin
        work_half <= rotated_position[10];
        work_word <= rotated_position[9:1];
        work_lane <= rotated_position[0];
      end else if (work_read) begin
        work_half <= read_position[10];
        work_word <= read_position[9:1];
      end
    end
  end

  assign work0_enable = work_enable;
  assign work0_write  = work_write;
  assign work0_half   = work_half;
  assign work0_word   = work_word;
  assign work0_wdata  = {result0, result0};
  assign work0_wmask  = {{32{work_lane}}, {32{!work_lane}}};
  assign work1_enable = work_enable;
  assign work1_write  = work_write;
  assign work1_half   = work_half;
  assign work1_word   = work_word;
  assign work1_wdata  = {result1, result1};
  assign work1_wmask  = {{32{work_lane}}, {32{!work_lane}}};

  // Estimate SRAM requests
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      interp_carrier <= '0;
    end else if ((state == UPDATE) & slot_end) begin
      interp_carrier <= reference_carrier + 9'd1;
    end else if (interp_write) begin
      interp_carrier <= interp_carrier + 9'd1;
    end
  end

  logic write_results;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      ram_address   <= '0;
      write_results <= 1'b0;
    end else begin
      ram_enable    <= ram_read | reference_write | interp_write;
      ram_write     <= reference_write | interp_write;
      write_results <= interp_write;
      if (interp_write) begin
        ram_address <= interp_carrier;
      end else if (ram_read | reference_write) begin
        ram_address <= reference_carrier;
      end
    end
  end

  assign ram_write_data = write_results ? {result0, result1} : {w0, w1};

endmodule
