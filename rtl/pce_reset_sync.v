module pce_reset_sync (
  input  wire       clk,
  input  wire       rst_n,
  output wire       next_rst_n,
  output wire       core_rst_n,
  output wire [3:0] lane_rst_n,
  output wire [3:0] bank_rst_n
);

  wire synced_rst_n;

  pce_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // One register per destination, so that each drives its own tree. Synthesis merges equal
  // registers, and a keep on the reg alone did not stop it, so each block is kept.
  genvar i;
  reg       core_q;
  reg [3:0] lane_q;
  reg [3:0] bank_q;

  (* keep *) always @(posedge clk) begin
    core_q <= synced_rst_n;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_copy
      (* keep *) always @(posedge clk) begin
        lane_q[i] <= synced_rst_n;
      end

      (* keep *) always @(posedge clk) begin
        bank_q[i] <= synced_rst_n;
      end
    end
  endgenerate

  assign next_rst_n = synced_rst_n;
  assign core_rst_n = core_q;
  assign lane_rst_n = lane_q;
  assign bank_rst_n = bank_q;

endmodule
