// ===========================================================================
// delay_line.sv
// Branch delay of D samples in two SRAMs
// ===========================================================================

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] x0,
  input  logic [31:0] x1,
  input  logic [8:0]  delay,
  input  logic        restart,
  output logic [31:0] xd0,
  output logic [31:0] xd1,
  output logic        xd_valid
);

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // x(n) is written before x(n - D) is read, so D = 0 reads the new sample back
  logic       accept;
  logic [3:0] step;
  logic [8:0] write_pointer;
  logic [8:0] filled;
  logic       live;
  logic       live_held;
  logic       live_out;

  assign accept = push && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      step <= '0;
    end else begin
      step <= {step[2:0], accept};
    end
  end

  assign xd_valid = step[3];

  // D is taken as it stood in the acceptance cycle, one cycle before push,
  // which is the value that the window framing used for the same pair.
  logic [8:0] delay_seen;
  logic [8:0] pair_delay;

  always_ff @(posedge clk) begin
    delay_seen <= delay;
    if (accept) begin
      pair_delay <= delay_seen;
    end
  end

  // Fill count of pairs since reset or restart, saturating at the largest D
  assign live = (filled >= delay_seen);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      filled <= '0;
    end else if (accept && filled != 9'd511) begin
      filled <= filled + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (step[0]) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      live_held <= live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      live_out <= 1'b0;
    end else if (step[2]) begin
      live_out <= live_held;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] ram_data0;
  logic [31:0] ram_data1;
  logic [31:0] ram_read0;
  logic [31:0] ram_read1;
  logic [31:0] delayed0;
  logic [31:0] delayed1;
  logic        read_done;
  logic        data_enable;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_address <= '0;
    end else if (accept) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b1;
      ram_address <= write_pointer;
    end else if (step[0]) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b0;
      ram_address <= write_pointer - pair_delay;
    end else begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
    end
  end

  sram_512x32 u_branch0_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data0),
    .write_mask ({32{1'b1}}),
    .read_data  (ram_read0)
  );

  sram_512x32 u_branch1_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data1),
    .write_mask ({32{1'b1}}),
    .read_data  (ram_read1)
  );

  // Data clock. The macros change their outputs only on a read, so the
  // captured words need a clock edge only in the cycle after one.
  always_ff @(posedge clk) begin
    read_done <= ram_enable && !ram_write;
  end

  assign data_enable = !rst_n || accept || read_done;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      ram_data0 <= '0;
      ram_data1 <= '0;
    end else if (accept) begin
      ram_data0 <= x0;
      ram_data1 <= x1;
    end
  end

  always_ff @(posedge data_clk) begin
    delayed0 <= ram_read0;
    delayed1 <= ram_read1;
  end

  // The captured words stay put until the next read, one push later
  assign xd0 = live_out ? delayed0 : 32'd0;
  assign xd1 = live_out ? delayed1 : 32'd0;

endmodule
