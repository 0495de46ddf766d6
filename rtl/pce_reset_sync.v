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

  // one register per destination, kept apart so that each drives its own tree
  (* keep *) reg       core_q;
  (* keep *) reg [3:0] lane_q;
  (* keep *) reg [3:0] bank_q;

  always @(posedge clk) begin
    core_q <= synced_rst_n;
    lane_q <= {4{synced_rst_n}};
    bank_q <= {4{synced_rst_n}};
  end

  assign next_rst_n = synced_rst_n;
  assign core_rst_n = core_q;
  assign lane_rst_n = lane_q;
  assign bank_rst_n = bank_q;

endmodule
