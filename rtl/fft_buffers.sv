// ===========================================================================
// fft_buffers.sv
// Ping-pong FFT banks and symbol sequencing
// ===========================================================================

module fft_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fill side
  input  logic        residual_valid,
  input  logic [10:0] residual_position,
  input  logic [31:0] residual0,
  input  logic [31:0] residual1,

  // Symbol sequencing
  output logic        fft_start,
  output logic        bank_reclaim,
  output logic        window_done,
  input  logic        fft_done,
  output logic        estimator_start,
  input  logic        estimator_done,
  output logic        combiner_start,

  // FFT engine
  input  logic        fft_work0_enable,
  input  logic        fft_work0_write,
  input  logic        fft_work0_half,
  input  logic [8:0]  fft_work0_word,
  input  logic [63:0] fft_work0_wdata,
  input  logic [63:0] fft_work0_wmask,
  output logic [63:0] fft_work0_rdata,
  input  logic        fft_work1_enable,
  input  logic        fft_work1_write,
  input  logic        fft_work1_half,
  input  logic [8:0]  fft_work1_word,
  input  logic [63:0] fft_work1_wdata,
  input  logic [63:0] fft_work1_wmask,
  output logic [63:0] fft_work1_rdata,

  // Channel estimator
  input  logic        est_work0_enable,
  input  logic        est_work0_write,
  input  logic        est_work0_half,
  input  logic [8:0]  est_work0_word,
  input  logic [63:0] est_work0_wdata,
  input  logic [63:0] est_work0_wmask,
  output logic [63:0] est_work0_rdata,
  input  logic        est_work1_enable,
  input  logic        est_work1_write,
  input  logic        est_work1_half,
  input  logic [8:0]  est_work1_word,
  input  logic [63:0] est_work1_wdata,
  input  logic [63:0] est_work1_wmask,
  output logic [63:0] est_work1_rdata,

  // Combiner
  input  logic        comb_work0_enable,
  input  logic        comb_work0_write,
  input  logic        comb_work0_half,
  input  logic [8:0]  comb_work0_word,
  input  logic [63:0] comb_work0_wdata,
  input  logic [63:0] comb_work0_wmask,
  output logic [63:0] comb_work0_rdata,
  input  logic        comb_work1_enable,
  input  logic        comb_work1_write,
  input  logic        comb_work1_half,
  input  logic [8:0]  comb_work1_word,
  input  logic [63:0] comb_work1_wdata,
  input  logic [63:0] comb_work1_wmask,
  output logic [63:0] comb_work1_rdata
);

  localparam logic [1:0] OWNER_NONE      = 2'd0;
  localparam logic [1:0] OWNER_FFT       = 2'd1;
  localparam logic [1:0] OWNER_ESTIMATOR = 2'd2;
  localparam logic [1:0] OWNER_COMBINER  = 2'd3;

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  logic        fill_enable;
  logic        fill_last;
  logic        fill_half;
  logic [8:0]  fill_word;
  logic        fill_lane;
  logic [31:0] fill_data0;
  logic [31:0] fill_data1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_enable <= 1'b0;
      fill_last   <= 1'b0;
      fill_half   <= 1'b0;
      fill_word   <= 9'd0;
      fill_lane   <= 1'b0;
      fill_data0  <= 32'd0;
      fill_data1  <= 32'd0;
    end else begin
      fill_enable <= residual_valid;
      fill_last   <= residual_position == 11'd2047;
      fill_half   <= residual_position[10];
      fill_word   <= residual_position[9:1];
      fill_lane   <= residual_position[0];
      fill_data0  <= residual0;
      fill_data1  <= residual1;
    end
  end

  // ==========================================================================
  // Bank swap and owner of the work bank
  // ==========================================================================

  // The bank written at position 2047 becomes the work bank in the next
  // cycle. Every requester of the former work bank loses it at that edge.
  logic       swap;
  logic       fill_bank;
  logic       work_bank;
  logic [1:0] owner;
  logic       fft_finished;
  logic       estimator_finished;

  assign swap               = fill_enable & fill_last;
  assign work_bank          = !fill_bank;
  assign fft_finished       = fft_done & (owner == OWNER_FFT);
  assign estimator_finished = estimator_done & (owner == OWNER_ESTIMATOR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank       <= 1'b0;
      owner           <= OWNER_NONE;
      fft_start       <= 1'b0;
      bank_reclaim    <= 1'b0;
      window_done     <= 1'b0;
      estimator_start <= 1'b0;
      combiner_start  <= 1'b0;
    end else begin
      fft_start       <= swap;
      bank_reclaim    <= swap;
      window_done     <= !swap & fft_finished;
      estimator_start <= !swap & fft_finished;
      combiner_start  <= !swap & estimator_finished;
      if (swap) begin
        fill_bank <= !fill_bank;
        owner     <= OWNER_FFT;
      end else if (fft_finished) begin
        owner <= OWNER_ESTIMATOR;
      end else if (estimator_finished) begin
        owner <= OWNER_COMBINER;
      end
    end
  end

  // ==========================================================================
  // Work port selection
  // ==========================================================================

  logic [1:0]        work_enable;
  logic [1:0]        work_write;
  logic [1:0]        work_half;
  logic [1:0][8:0]   work_word;
  logic [1:0][63:0]  work_wdata;
  logic [1:0][63:0]  work_wmask;

  always_comb begin
    case (owner)
      OWNER_FFT: begin
        work_enable = {fft_work1_enable, fft_work0_enable};
        work_write  = {fft_work1_write, fft_work0_write};
        work_half   = {fft_work1_half, fft_work0_half};
        work_word   = {fft_work1_word, fft_work0_word};
        work_wdata  = {fft_work1_wdata, fft_work0_wdata};
        work_wmask  = {fft_work1_wmask, fft_work0_wmask};
      end
      OWNER_ESTIMATOR: begin
        work_enable = {est_work1_enable, est_work0_enable};
        work_write  = {est_work1_write, est_work0_write};
        work_half   = {est_work1_half, est_work0_half};
        work_word   = {est_work1_word, est_work0_word};
        work_wdata  = {est_work1_wdata, est_work0_wdata};
        work_wmask  = {est_work1_wmask, est_work0_wmask};
      end
      OWNER_COMBINER: begin
        work_enable = {comb_work1_enable, comb_work0_enable};
        work_write  = {comb_work1_write, comb_work0_write};
        work_half   = {comb_work1_half, comb_work0_half};
        work_word   = {comb_work1_word, comb_work0_word};
        work_wdata  = {comb_work1_wdata, comb_work0_wdata};
        work_wmask  = {comb_work1_wmask, comb_work0_wmask};
      end
      default: begin
        work_enable = 2'b00;
        work_write  = 2'b00;
        work_half   = 2'b00;
        work_word   = '0;
        work_wdata  = '0;
        work_wmask  = '0;
      end
    endcase
  end

  // ==========================================================================
  // Macro inputs, index {bank, branch, half}
  // ==========================================================================

  logic [7:0]        macro_enable;
  logic [7:0]        macro_write;
  logic [7:0][8:0]   macro_address;
  logic [7:0][63:0]  macro_wdata;
  logic [7:0][63:0]  macro_wmask;
  logic [7:0][63:0]  macro_rdata;
  logic [63:0]       fill_mask;

  assign fill_mask = {{32{fill_lane}}, {32{!fill_lane}}};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (index[2] == fill_bank) begin
        macro_enable[index]  = fill_enable & (fill_half == index[0]);
        macro_write[index]   = 1'b1;
        macro_address[index] = fill_word;
        macro_wdata[index]   = index[1] ? {fill_data1, fill_data1} : {fill_data0, fill_data0};
        macro_wmask[index]   = fill_mask;
      end else begin
        macro_enable[index]  = work_enable[index[1]] & (work_half[index[1]] == index[0]);
        macro_write[index]   = work_write[index[1]];
        macro_address[index] = work_word[index[1]];
        macro_wdata[index]   = work_wdata[index[1]];
        macro_wmask[index]   = work_wmask[index[1]];
      end
    end
  end

  sram_512x64 u_bank0_branch0_half0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_wdata[0]),
    .write_mask (macro_wmask[0]),
    .read_data  (macro_rdata[0])
  );

  sram_512x64 u_bank0_branch0_half1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_wdata[1]),
    .write_mask (macro_wmask[1]),
    .read_data  (macro_rdata[1])
  );

  sram_512x64 u_bank0_branch1_half0 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_wdata[2]),
    .write_mask (macro_wmask[2]),
    .read_data  (macro_rdata[2])
  );

  sram_512x64 u_bank0_branch1_half1 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_wdata[3]),
    .write_mask (macro_wmask[3]),
    .read_data  (macro_rdata[3])
  );

  sram_512x64 u_bank1_branch0_half0 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (macro_wdata[4]),
    .write_mask (macro_wmask[4]),
    .read_data  (macro_rdata[4])
  );

  sram_512x64 u_bank1_branch0_half1 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (macro_wdata[5]),
    .write_mask (macro_wmask[5]),
    .read_data  (macro_rdata[5])
  );

  sram_512x64 u_bank1_branch1_half0 (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (macro_wdata[6]),
    .write_mask (macro_wmask[6]),
    .read_data  (macro_rdata[6])
  );

  sram_512x64 u_bank1_branch1_half1 (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (macro_wdata[7]),
    .write_mask (macro_wmask[7]),
    .read_data  (macro_rdata[7])
  );

  // ==========================================================================
  // Read capture and return
  // ==========================================================================

  // Each macro output is registered at the macro with no logic in front, so
  // the return mux sits after the capture registers and follows the bank and
  // half of the read two cycles back.
  logic [7:0][63:0] capture;
  logic [1:0][1:0]  read_select_delay1;
  logic [1:0][1:0]  read_select_delay2;
  logic [1:0][63:0] return_data;

  // Capture clocks, one for the four macros of each branch. A macro output
  // changes only at a read, so its capture needs a clock edge only in the
  // cycle after one. The fill bank is only written.
  logic [7:0] macro_read;
  logic [1:0] read_done;
  logic [1:0] capture_enable;
  logic [1:0] capture_clk;

  assign macro_read = macro_enable & ~macro_write;

  always_ff @(posedge clk) begin
    read_done[0] <= macro_read[0] | macro_read[1] | macro_read[4] | macro_read[5];
    read_done[1] <= macro_read[2] | macro_read[3] | macro_read[6] | macro_read[7];
  end

  assign capture_enable[0] = read_done[0] | !rst_n;
  assign capture_enable[1] = read_done[1] | !rst_n;

  clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (capture_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (capture_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    capture[0] <= macro_rdata[0];
    capture[1] <= macro_rdata[1];
    capture[4] <= macro_rdata[4];
    capture[5] <= macro_rdata[5];
  end

  always_ff @(posedge capture_clk[1]) begin
    capture[2] <= macro_rdata[2];
    capture[3] <= macro_rdata[3];
    capture[6] <= macro_rdata[6];
    capture[7] <= macro_rdata[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_delay1 <= '0;
      read_select_delay2 <= '0;
    end else begin
      read_select_delay1 <= {{work_bank, work_half[1]}, {work_bank, work_half[0]}};
      read_select_delay2 <= read_select_delay1;
    end
  end

  assign return_data[0] = capture[{read_select_delay2[0][1], 1'b0, read_select_delay2[0][0]}];
  assign return_data[1] = capture[{read_select_delay2[1][1], 1'b1, read_select_delay2[1][0]}];

  assign fft_work0_rdata  = return_data[0];
  assign fft_work1_rdata  = return_data[1];
  assign est_work0_rdata  = return_data[0];
  assign est_work1_rdata  = return_data[1];
  assign comb_work0_rdata = return_data[0];
  assign comb_work1_rdata = return_data[1];

endmodule
