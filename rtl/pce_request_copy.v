module pce_request_copy (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clock_gate_test,

  input  wire [3:0]   lane_target,
  input  wire [3:0]   lane_issue,
  input  wire [511:0] lane_key_n,
  input  wire [19:0]  lane_slot_n,
  input  wire [31:0]  lane_index_n,

  output wire [3:0]   req_valid,
  output wire [511:0] req_key,
  output wire [31:0]  req_index,
  output wire [19:0]  req_slot
);

  genvar l;

  // request registers, one set per lane. every one is held inverted, so that
  // the bank pins are driven straight from the flops' inverted outputs.
  reg [3:0] valid_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_n <= 4'hF;
    end else begin
      valid_n <= ~lane_issue;
    end
  end

  assign req_valid = ~valid_n;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      wire         gated_clk;
      wire [127:0] key_n = lane_key_n[128*l +: 128];
      reg  [127:0] request_key_n;
      reg  [7:0]   request_index_n;
      reg  [4:0]   request_slot_n;

      // the gate is open while the lane holds a request for this bank, which
      // covers the edge at which it issues. its enable comes straight from a
      // lane register, because the gate sits beside the bank, far from the
      // lane's issue logic.
      pce_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_target[l]),
        .test_enable (clock_gate_test),
        .clk_gated   (gated_clk)
      );

      always @(posedge gated_clk) begin
        request_key_n <= key_n;
        request_index_n <= lane_index_n[8*l +: 8];
        request_slot_n <= lane_slot_n[5*l +: 5];
      end

      assign req_key[128*l +: 128] = ~request_key_n;
      assign req_index[8*l +: 8] = ~request_index_n;
      assign req_slot[5*l +: 5] = ~request_slot_n;
    end
  endgenerate

endmodule
