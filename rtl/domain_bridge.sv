// ===========================================================================
// domain_bridge.sv
// Register to core settings, twiddle access, counters
// ===========================================================================

module domain_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Settings from the register domain
  input  logic        reg_cma_adapt,
  input  logic        reg_canc_adapt,
  input  logic [4:0]  reg_cma_shift,
  input  logic [15:0] reg_cma_modulus,
  input  logic [4:0]  reg_canc_shift,
  input  logic [8:0]  reg_delay,
  input  logic [2:0]  reg_est_smooth,
  input  logic [4:0]  reg_soft_shift,
  input  logic [4:0]  reg_csi_shift,
  input  logic        reg_restart_pulse,
  input  logic        reg_clear_windows,
  input  logic        reg_clear_restarts,
  input  logic        reg_clear_host_drops,
  input  logic        reg_clear_soft_drops,

  // Settings in the core domain
  output logic        cma_adapt,
  output logic        canc_adapt,
  output logic [4:0]  cma_shift,
  output logic [15:0] cma_modulus,
  output logic [4:0]  canc_shift,
  output logic [8:0]  delay,
  output logic [2:0]  est_smooth,
  output logic [4:0]  soft_shift,
  output logic [4:0]  csi_shift,
  output logic        restart,

  // Twiddle access, register side
  input  logic        reg_twiddle_request,
  input  logic        reg_twiddle_write,
  input  logic [7:0]  reg_twiddle_address,
  input  logic [31:0] reg_twiddle_wdata,
  input  logic [3:0]  reg_twiddle_wstrb,
  output logic        reg_twiddle_busy,
  output logic        reg_twiddle_done,
  output logic [31:0] reg_twiddle_rdata,

  // Twiddle access, FFT engine side
  output logic        twiddle_request,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_wdata,
  output logic [3:0]  twiddle_wstrb,
  input  logic        twiddle_ack,
  input  logic [31:0] twiddle_rdata,

  // Events and state of the core units
  input  logic        window_done,
  input  logic        window_restart,
  input  logic        host_drop,
  input  logic        soft_truncated,
  input  logic        soft_dropped,
  input  logic        first_mismatch,
  input  logic        fft_busy,
  input  logic        estimator_busy,
  input  logic        combiner_busy,
  input  logic        sync_locked,

  // Status and counters for the register domain
  output logic [5:0]  status,
  output logic [15:0] windows_count,
  output logic [15:0] restarts_count,
  output logic [15:0] host_drops_count,
  output logic [15:0] soft_truncated_count,
  output logic [15:0] soft_dropped_count
);

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Plain copies, one core cycle behind the register file. They need no reset
  // because they follow the register domain in every cycle.
  always_ff @(posedge clk) begin
    cma_adapt   <= reg_cma_adapt;
    canc_adapt  <= reg_canc_adapt;
    cma_shift   <= reg_cma_shift;
    cma_modulus <= reg_cma_modulus;
    canc_shift  <= reg_canc_shift;
    delay       <= reg_delay;
    est_smooth  <= reg_est_smooth;
    soft_shift  <= reg_soft_shift;
    csi_shift   <= reg_csi_shift;
  end

  // ===========================================================================
  // Pulses from the register domain
  // ===========================================================================

  // A reg_clk pulse spans two core cycles. Only its first core cycle acts.
  logic       restart_seen;
  logic [3:0] clear_level;
  logic [3:0] clear_seen;
  logic [3:0] clear_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
      restart      <= 1'b0;
    end else begin
      restart_seen <= reg_restart_pulse;
      restart      <= reg_restart_pulse && !restart_seen;
    end
  end

  assign clear_level = {reg_clear_soft_drops, reg_clear_host_drops, reg_clear_restarts, reg_clear_windows};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_level;
    end
  end

  // Clears act in the first core cycle after the write, so that a register
  // read accepted in the next reg_clk cycle already sees the cleared counter
  assign clear_now = clear_level & ~clear_seen;

  // ===========================================================================
  // Event clock
  // ===========================================================================

  // Open in every cycle in which a counter or the twiddle exchange can load.
  // The clear and twiddle request terms come from reg_clk registers and are
  // timed to the gate in one core_clk period, as they are to the registers.
  logic event_enable;
  logic event_clk;

  assign event_enable = !rst_n
                     || (clear_now != 4'd0)
                     || window_done
                     || window_restart
                     || host_drop
                     || soft_truncated
                     || soft_dropped
                     || twiddle_request
                     || reg_twiddle_done
                     || reg_twiddle_request;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ===========================================================================
  // Event counters
  // ===========================================================================

  // A clear keeps an event of the same cycle, so no event is lost
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      windows_count <= '0;
    end else if (clear_now[0]) begin
      windows_count <= {15'd0, window_done};
    end else if (window_done && windows_count != 16'hFFFF) begin
      windows_count <= windows_count + 16'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      restarts_count <= '0;
    end else if (clear_now[1]) begin
      restarts_count <= {15'd0, window_restart};
    end else if (window_restart && restarts_count != 16'hFFFF) begin
      restarts_count <= restarts_count + 16'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      host_drops_count <= '0;
    end else if (clear_now[2]) begin
      host_drops_count <= {15'd0, host_drop};
    end else if (host_drop && host_drops_count != 16'hFFFF) begin
      host_drops_count <= host_drops_count + 16'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      soft_truncated_count <= '0;
    end else if (clear_now[3]) begin
      soft_truncated_count <= {15'd0, soft_truncated};
    end else if (soft_truncated && soft_truncated_count != 16'hFFFF) begin
      soft_truncated_count <= soft_truncated_count + 16'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      soft_dropped_count <= '0;
    end else if (clear_now[3]) begin
      soft_dropped_count <= {15'd0, soft_dropped};
    end else if (soft_dropped && soft_dropped_count != 16'hFFFF) begin
      soft_dropped_count <= soft_dropped_count + 16'd1;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  logic       core_in_reset;
  logic       first_mismatch_seen;
  logic [4:0] unit_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_mismatch_seen <= 1'b0;
    end else if (restart) begin
      first_mismatch_seen <= 1'b0;
    end else if (first_mismatch) begin
      first_mismatch_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_state <= '0;
    end else begin
      unit_state <= {first_mismatch_seen, sync_locked, combiner_busy, estimator_busy, fft_busy};
    end
  end

  assign status = {unit_state, core_in_reset};

  // ===========================================================================
  // Twiddle access
  // ===========================================================================

  // Four-phase exchange with the register domain. The request and its data are
  // copied into core registers before they reach the FFT engine, so that a
  // register reset in mid-access cannot change the SRAM pins. Done is held
  // until the register side drops its request.
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      twiddle_request   <= 1'b0;
      twiddle_write     <= 1'b0;
      twiddle_address   <= '0;
      twiddle_wdata     <= '0;
      twiddle_wstrb     <= '0;
      reg_twiddle_done  <= 1'b0;
      reg_twiddle_rdata <= '0;
    end else if (twiddle_request) begin
      if (twiddle_ack) begin
        twiddle_request   <= 1'b0;
        reg_twiddle_done  <= 1'b1;
        reg_twiddle_rdata <= twiddle_rdata;
      end
    end else if (reg_twiddle_done) begin
      if (!reg_twiddle_request) begin
        reg_twiddle_done <= 1'b0;
      end
    end else if (reg_twiddle_request) begin
      twiddle_request <= 1'b1;
      twiddle_write   <= reg_twiddle_write;
      twiddle_address <= reg_twiddle_address;
      twiddle_wdata   <= reg_twiddle_wdata;
      twiddle_wstrb   <= reg_twiddle_wstrb;
    end
  end

  assign reg_twiddle_busy = twiddle_request;

endmodule
