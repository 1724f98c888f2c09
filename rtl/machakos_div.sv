// ===========================================================================
// machakos_div.sv
// Diversity combiner and FM host canceller, top level
// ===========================================================================

module machakos_div (
  input  logic [15:0] branch0_i,
  input  logic [15:0] branch0_q,
  input  logic        branch0_first,
  input  logic        branch0_valid,
  output logic        branch0_ready,
  input  logic [15:0] branch1_i,
  input  logic [15:0] branch1_q,
  input  logic        branch1_first,
  input  logic        branch1_valid,
  output logic        branch1_ready,
  output logic [15:0] host_i,
  output logic [15:0] host_q,
  output logic        host_valid,
  input  logic        host_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [7:0]  soft_i,
  output logic [7:0]  soft_q,
  output logic [7:0]  soft_csi,
  output logic        soft_first,
  output logic        soft_last,
  output logic        soft_valid,
  input  logic        soft_ready
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_pin (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n     (reg_reset_n)
  );

  // ===========================================================================
  // Register file and domain bridge
  // ===========================================================================

  logic        reg_cma_adapt;
  logic        reg_canc_adapt;
  logic [4:0]  reg_cma_shift;
  logic [15:0] reg_cma_modulus;
  logic [4:0]  reg_canc_shift;
  logic [8:0]  reg_delay;
  logic [2:0]  reg_est_smooth;
  logic [4:0]  reg_soft_shift;
  logic [4:0]  reg_csi_shift;
  logic        reg_restart_pulse;
  logic        reg_clear_windows;
  logic        reg_clear_restarts;
  logic        reg_clear_host_drops;
  logic        reg_clear_soft_drops;
  logic        reg_twiddle_request;
  logic        reg_twiddle_write;
  logic [7:0]  reg_twiddle_address;
  logic [31:0] reg_twiddle_wdata;
  logic [3:0]  reg_twiddle_wstrb;
  logic        reg_twiddle_busy;
  logic        reg_twiddle_done;
  logic [31:0] reg_twiddle_rdata;
  logic [5:0]  status;
  logic [15:0] windows_count;
  logic [15:0] restarts_count;
  logic [15:0] host_drops_count;
  logic [15:0] soft_truncated_count;
  logic [15:0] soft_dropped_count;

  axi_regs u_axi_regs (
    .clk                  (reg_clk),
    .rst_n                (reg_reset_n),
    .axi_awaddr           (axi_awaddr),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_araddr           (axi_araddr),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .cma_adapt            (reg_cma_adapt),
    .canc_adapt           (reg_canc_adapt),
    .cma_shift            (reg_cma_shift),
    .cma_modulus          (reg_cma_modulus),
    .canc_shift           (reg_canc_shift),
    .delay                (reg_delay),
    .est_smooth           (reg_est_smooth),
    .soft_shift           (reg_soft_shift),
    .csi_shift            (reg_csi_shift),
    .restart_pulse        (reg_restart_pulse),
    .clear_windows        (reg_clear_windows),
    .clear_restarts       (reg_clear_restarts),
    .clear_host_drops     (reg_clear_host_drops),
    .clear_soft_drops     (reg_clear_soft_drops),
    .twiddle_request      (reg_twiddle_request),
    .twiddle_write        (reg_twiddle_write),
    .twiddle_address      (reg_twiddle_address),
    .twiddle_wdata        (reg_twiddle_wdata),
    .twiddle_wstrb        (reg_twiddle_wstrb),
    .twiddle_busy         (reg_twiddle_busy),
    .twiddle_done         (reg_twiddle_done),
    .twiddle_rdata        (reg_twiddle_rdata),
    .status               (status),
    .windows_count        (windows_count),
    .restarts_count       (restarts_count),
    .host_drops_count     (host_drops_count),
    .soft_truncated_count (soft_truncated_count),
    .soft_dropped_count   (soft_dropped_count)
  );

  logic        cma_adapt;
  logic        canc_adapt;
  logic [4:0]  cma_shift;
  logic [15:0] cma_modulus;
  logic [4:0]  canc_shift;
  logic [8:0]  delay;
  logic [2:0]  est_smooth;
  logic [4:0]  soft_shift;
  logic [4:0]  csi_shift;
  logic        restart;
  logic        twiddle_request;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_wdata;
  logic [3:0]  twiddle_wstrb;
  logic        twiddle_ack;
  logic [31:0] twiddle_rdata;
  logic        window_done;
  logic        window_restart;
  logic        host_drop;
  logic        soft_truncated;
  logic        soft_dropped;
  logic        first_mismatch;
  logic        fft_busy;
  logic        estimator_busy;
  logic        combiner_busy;
  logic        sync_locked;

  domain_bridge u_domain_bridge (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en                (scan_en),
    .reg_cma_adapt        (reg_cma_adapt),
    .reg_canc_adapt       (reg_canc_adapt),
    .reg_cma_shift        (reg_cma_shift),
    .reg_cma_modulus      (reg_cma_modulus),
    .reg_canc_shift       (reg_canc_shift),
    .reg_delay            (reg_delay),
    .reg_est_smooth       (reg_est_smooth),
    .reg_soft_shift       (reg_soft_shift),
    .reg_csi_shift        (reg_csi_shift),
    .reg_restart_pulse    (reg_restart_pulse),
    .reg_clear_windows    (reg_clear_windows),
    .reg_clear_restarts   (reg_clear_restarts),
    .reg_clear_host_drops (reg_clear_host_drops),
    .reg_clear_soft_drops (reg_clear_soft_drops),
    .cma_adapt            (cma_adapt),
    .canc_adapt           (canc_adapt),
    .cma_shift            (cma_shift),
    .cma_modulus          (cma_modulus),
    .canc_shift           (canc_shift),
    .delay                (delay),
    .est_smooth           (est_smooth),
    .soft_shift           (soft_shift),
    .csi_shift            (csi_shift),
    .restart              (restart),
    .reg_twiddle_request  (reg_twiddle_request),
    .reg_twiddle_write    (reg_twiddle_write),
    .reg_twiddle_address  (reg_twiddle_address),
    .reg_twiddle_wdata    (reg_twiddle_wdata),
    .reg_twiddle_wstrb    (reg_twiddle_wstrb),
    .reg_twiddle_busy     (reg_twiddle_busy),
    .reg_twiddle_done     (reg_twiddle_done),
    .reg_twiddle_rdata    (reg_twiddle_rdata),
    .twiddle_request      (twiddle_request),
    .twiddle_write        (twiddle_write),
    .twiddle_address      (twiddle_address),
    .twiddle_wdata        (twiddle_wdata),
    .twiddle_wstrb        (twiddle_wstrb),
    .twiddle_ack          (twiddle_ack),
    .twiddle_rdata        (twiddle_rdata),
    .window_done          (window_done),
    .window_restart       (window_restart),
    .host_drop            (host_drop),
    .soft_truncated       (soft_truncated),
    .soft_dropped         (soft_dropped),
    .first_mismatch       (first_mismatch),
    .fft_busy             (fft_busy),
    .estimator_busy       (estimator_busy),
    .combiner_busy        (combiner_busy),
    .sync_locked          (sync_locked),
    .status               (status),
    .windows_count        (windows_count),
    .restarts_count       (restarts_count),
    .host_drops_count     (host_drops_count),
    .soft_truncated_count (soft_truncated_count),
    .soft_dropped_count   (soft_dropped_count)
  );

  // ===========================================================================
  // Sample slot
  // ===========================================================================

  logic        branch_ready;
  logic        slot_ready;
  logic        pair_valid;
  logic [31:0] pair_x0;
  logic [31:0] pair_x1;
  logic        pair_store;
  logic [10:0] pair_position;

  assign branch0_ready = branch_ready;
  assign branch1_ready = branch_ready;

  input_join u_input_join (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .branch0_i      (branch0_i),
    .branch0_q      (branch0_q),
    .branch0_first  (branch0_first),
    .branch0_valid  (branch0_valid),
    .branch1_i      (branch1_i),
    .branch1_q      (branch1_q),
    .branch1_first  (branch1_first),
    .branch1_valid  (branch1_valid),
    .slot_ready     (slot_ready),
    .delay          (delay),
    .restart        (restart),
    .branch_ready   (branch_ready),
    .pair_valid     (pair_valid),
    .pair_x0        (pair_x0),
    .pair_x1        (pair_x1),
    .pair_store     (pair_store),
    .pair_position  (pair_position),
    .first_mismatch (first_mismatch),
    .window_restart (window_restart)
  );

  logic [31:0] xd0;
  logic [31:0] xd1;

  delay_line u_delay_line (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .push     (pair_valid),
    .x0       (pair_x0),
    .x1       (pair_x1),
    .delay    (delay),
    .restart  (restart),
    .xd0      (xd0),
    .xd1      (xd1),
    .xd_valid ()
  );

  logic        host_push;
  logic [31:0] host_sample;
  logic        residual_valid;
  logic [10:0] residual_position;
  logic [31:0] residual0;
  logic [31:0] residual1;

  adapt_engine u_adapt_engine (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_x0           (pair_x0),
    .pair_x1           (pair_x1),
    .pair_store        (pair_store),
    .pair_position     (pair_position),
    .xd0               (xd0),
    .xd1               (xd1),
    .cma_adapt         (cma_adapt),
    .canc_adapt        (canc_adapt),
    .cma_shift         (cma_shift),
    .cma_modulus       (cma_modulus),
    .canc_shift        (canc_shift),
    .restart           (restart),
    .slot_ready        (slot_ready),
    .host_push         (host_push),
    .host_sample       (host_sample),
    .residual_valid    (residual_valid),
    .residual_position (residual_position),
    .residual0         (residual0),
    .residual1         (residual1)
  );

  host_output u_host_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .host_push   (host_push),
    .host_sample (host_sample),
    .host_ready  (host_ready),
    .host_valid  (host_valid),
    .host_i      (host_i),
    .host_q      (host_q),
    .host_drop   (host_drop)
  );

  // ===========================================================================
  // Symbol pipeline
  // ===========================================================================

  logic        fft_start;
  logic        fft_done;
  logic        bank_reclaim;
  logic        estimator_start;
  logic        estimator_done;
  logic        combiner_start;

  logic        fft_work0_enable;
  logic        fft_work0_write;
  logic        fft_work0_half;
  logic [8:0]  fft_work0_word;
  logic [63:0] fft_work0_wdata;
  logic [63:0] fft_work0_wmask;
  logic [63:0] fft_work0_rdata;
  logic        fft_work1_enable;
  logic        fft_work1_write;
  logic        fft_work1_half;
  logic [8:0]  fft_work1_word;
  logic [63:0] fft_work1_wdata;
  logic [63:0] fft_work1_wmask;
  logic [63:0] fft_work1_rdata;

  logic        est_work0_enable;
  logic        est_work0_write;
  logic        est_work0_half;
  logic [8:0]  est_work0_word;
  logic [63:0] est_work0_wdata;
  logic [63:0] est_work0_wmask;
  logic [63:0] est_work0_rdata;
  logic        est_work1_enable;
  logic        est_work1_write;
  logic        est_work1_half;
  logic [8:0]  est_work1_word;
  logic [63:0] est_work1_wdata;
  logic [63:0] est_work1_wmask;
  logic [63:0] est_work1_rdata;

  logic        comb_work0_enable;
  logic        comb_work0_write;
  logic        comb_work0_half;
  logic [8:0]  comb_work0_word;
  logic [63:0] comb_work0_wdata;
  logic [63:0] comb_work0_wmask;
  logic [63:0] comb_work0_rdata;
  logic        comb_work1_enable;
  logic        comb_work1_write;
  logic        comb_work1_half;
  logic [8:0]  comb_work1_word;
  logic [63:0] comb_work1_wdata;
  logic [63:0] comb_work1_wmask;
  logic [63:0] comb_work1_rdata;

  fft_buffers u_fft_buffers (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .residual_valid    (residual_valid),
    .residual_position (residual_position),
    .residual0         (residual0),
    .residual1         (residual1),
    .fft_start         (fft_start),
    .bank_reclaim      (bank_reclaim),
    .window_done       (window_done),
    .fft_done          (fft_done),
    .estimator_start   (estimator_start),
    .estimator_done    (estimator_done),
    .combiner_start    (combiner_start),
    .fft_work0_enable  (fft_work0_enable),
    .fft_work0_write   (fft_work0_write),
    .fft_work0_half    (fft_work0_half),
    .fft_work0_word    (fft_work0_word),
    .fft_work0_wdata   (fft_work0_wdata),
    .fft_work0_wmask   (fft_work0_wmask),
    .fft_work0_rdata   (fft_work0_rdata),
    .fft_work1_enable  (fft_work1_enable),
    .fft_work1_write   (fft_work1_write),
    .fft_work1_half    (fft_work1_half),
    .fft_work1_word    (fft_work1_word),
    .fft_work1_wdata   (fft_work1_wdata),
    .fft_work1_wmask   (fft_work1_wmask),
    .fft_work1_rdata   (fft_work1_rdata),
    .est_work0_enable  (est_work0_enable),
    .est_work0_write   (est_work0_write),
    .est_work0_half    (est_work0_half),
    .est_work0_word    (est_work0_word),
    .est_work0_wdata   (est_work0_wdata),
    .est_work0_wmask   (est_work0_wmask),
    .est_work0_rdata   (est_work0_rdata),
    .est_work1_enable  (est_work1_enable),
    .est_work1_write   (est_work1_write),
    .est_work1_half    (est_work1_half),
    .est_work1_word    (est_work1_word),
    .est_work1_wdata   (est_work1_wdata),
    .est_work1_wmask   (est_work1_wmask),
    .est_work1_rdata   (est_work1_rdata),
    .comb_work0_enable (comb_work0_enable),
    .comb_work0_write  (comb_work0_write),
    .comb_work0_half   (comb_work0_half),
    .comb_work0_word   (comb_work0_word),
    .comb_work0_wdata  (comb_work0_wdata),
    .comb_work0_wmask  (comb_work0_wmask),
    .comb_work0_rdata  (comb_work0_rdata),
    .comb_work1_enable (comb_work1_enable),
    .comb_work1_write  (comb_work1_write),
    .comb_work1_half   (comb_work1_half),
    .comb_work1_word   (comb_work1_word),
    .comb_work1_wdata  (comb_work1_wdata),
    .comb_work1_wmask  (comb_work1_wmask),
    .comb_work1_rdata  (comb_work1_rdata)
  );

  fft_engine u_fft_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .fft_start       (fft_start),
    .fft_done        (fft_done),
    .fft_busy        (fft_busy),
    .work0_enable    (fft_work0_enable),
    .work0_write     (fft_work0_write),
    .work0_half      (fft_work0_half),
    .work0_word      (fft_work0_word),
    .work0_wdata     (fft_work0_wdata),
    .work0_wmask     (fft_work0_wmask),
    .work0_rdata     (fft_work0_rdata),
    .work1_enable    (fft_work1_enable),
    .work1_write     (fft_work1_write),
    .work1_half      (fft_work1_half),
    .work1_word      (fft_work1_word),
    .work1_wdata     (fft_work1_wdata),
    .work1_wmask     (fft_work1_wmask),
    .work1_rdata     (fft_work1_rdata),
    .twiddle_request (twiddle_request),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_wdata   (twiddle_wdata),
    .twiddle_wstrb   (twiddle_wstrb),
    .twiddle_ack     (twiddle_ack),
    .twiddle_rdata   (twiddle_rdata)
  );

  logic        est_read_enable;
  logic [8:0]  est_read_address;
  logic [63:0] est_read_data;

  channel_estimator u_channel_estimator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .estimator_start  (estimator_start),
    .estimator_done   (estimator_done),
    .estimator_busy   (estimator_busy),
    .sync_locked      (sync_locked),
    .est_smooth       (est_smooth),
    .restart          (restart),
    .work0_enable     (est_work0_enable),
    .work0_write      (est_work0_write),
    .work0_half       (est_work0_half),
    .work0_word       (est_work0_word),
    .work0_wdata      (est_work0_wdata),
    .work0_wmask      (est_work0_wmask),
    .work0_rdata      (est_work0_rdata),
    .work1_enable     (est_work1_enable),
    .work1_write      (est_work1_write),
    .work1_half       (est_work1_half),
    .work1_word       (est_work1_word),
    .work1_wdata      (est_work1_wdata),
    .work1_wmask      (est_work1_wmask),
    .work1_rdata      (est_work1_rdata),
    .est_read_enable  (est_read_enable),
    .est_read_address (est_read_address),
    .est_read_data    (est_read_data)
  );

  mrc_combiner u_mrc_combiner (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .combiner_start   (combiner_start),
    .bank_reclaim     (bank_reclaim),
    .work0_enable     (comb_work0_enable),
    .work0_write      (comb_work0_write),
    .work0_half       (comb_work0_half),
    .work0_word       (comb_work0_word),
    .work0_wdata      (comb_work0_wdata),
    .work0_wmask      (comb_work0_wmask),
    .work0_rdata      (comb_work0_rdata),
    .work1_enable     (comb_work1_enable),
    .work1_write      (comb_work1_write),
    .work1_half       (comb_work1_half),
    .work1_word       (comb_work1_word),
    .work1_wdata      (comb_work1_wdata),
    .work1_wmask      (comb_work1_wmask),
    .work1_rdata      (comb_work1_rdata),
    .est_read_enable  (est_read_enable),
    .est_read_address (est_read_address),
    .est_read_data    (est_read_data),
    .soft_shift       (soft_shift),
    .csi_shift        (csi_shift),
    .soft_i           (soft_i),
    .soft_q           (soft_q),
    .soft_csi         (soft_csi),
    .soft_first       (soft_first),
    .soft_last        (soft_last),
    .soft_valid       (soft_valid),
    .soft_ready       (soft_ready),
    .combiner_busy    (combiner_busy),
    .combiner_done    (),
    .soft_truncated   (soft_truncated),
    .soft_dropped     (soft_dropped)
  );

endmodule
