// ===========================================================================
// host_output.sv
// Four-entry host sample FIFO and link
// ===========================================================================

module host_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        host_push,
  input  logic [31:0] host_sample,
  input  logic        host_ready,
  output logic        host_valid,
  output logic [15:0] host_i,
  output logic [15:0] host_q,
  output logic        host_drop
);

  localparam int ENTRIES = 4;

  // Entry 0 is the head and drives the link
  logic [31:0]        entry   [ENTRIES];
  logic [ENTRIES-1:0] occupied;
  logic               pop;
  logic [ENTRIES:0]   kept;
  logic [ENTRIES-1:0] placed;
  logic               full;

  // host_ready goes straight to the pop decision, because a registered ready
  // would let a sample be taken twice.
  assign pop = occupied[0] && host_ready;

  // Occupancy after the pop, and the slot that a push fills
  always_comb begin
    kept = {1'b0, occupied};
    if (pop) begin
      kept = {1'b0, kept[ENTRIES:1]};
    end
    for (int k = 0; k < ENTRIES; k++) begin
      placed[k] = host_push && !kept[k] && (k == 0 || kept[k-1]);
    end
  end

  assign full = kept[ENTRIES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied  <= '0;
      host_drop <= 1'b0;
    end else begin
      occupied  <= kept[ENTRIES-1:0] | placed;
      host_drop <= host_push && full;
    end
  end

  // Entry clock. A pop needs occupied[0], which keeps host_ready off the enable.
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = host_push || occupied[0];

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (placed[k]) begin
        entry[k] <= host_sample;
      end else if (pop && k < ENTRIES - 1) begin
        entry[k] <= entry[k+1];
      end
    end
  end

  assign host_valid = occupied[0];
  assign host_i     = entry[0][31:16];
  assign host_q     = entry[0][15:0];

endmodule
