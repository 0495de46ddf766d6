// shift bench of a netlist, pce_bank alone or pimento_pce with its banks (PCE_TOP)
module scan_shift_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef PCE_TOP
  wire [3:0] key_credit;
  wire [3:0] res_valid;
  wire [191:0] res_data;
  wire bist_done;
  wire [51:0] bist_fail;

  pimento_pce dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .key_valid        (4'd0),
    .key_data         (512'd0),
    .key_credit       (key_credit),
    .res_valid        (res_valid),
    .res_ready        (4'd0),
    .res_data         (res_data),
    .test_mode        (1'b1),
    .test_scan_enable (1'b1),
    .test_bist_mode   (1'b0),
    .test_scan_in     (scan_in),
    .test_scan_out    (scan_out),
    .test_bist_start  (1'b0),
    .test_bist_done   (bist_done),
    .test_bist_fail   (bist_fail)
  );
`else
  wire [3:0] req_credit;
  wire ret_valid;
  wire [1:0] ret_lane;
  wire [4:0] ret_slot;
  wire [1:0] ret_kind;
  wire [13:0] ret_tag;
  wire [7:0] ret_bucket;
  wire [2:0] ret_way;
  wire [287:0] ret_rule;
  wire bist_done;
  wire [11:0] bist_fail;

  pce_bank dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .req_valid        (4'd0),
    .req_key          (512'd0),
    .req_index        (32'd0),
    .req_slot         (20'd0),
    .req_credit       (req_credit),
    .ret_valid        (ret_valid),
    .ret_lane         (ret_lane),
    .ret_slot         (ret_slot),
    .ret_kind         (ret_kind),
    .ret_tag          (ret_tag),
    .ret_bucket       (ret_bucket),
    .ret_way          (ret_way),
    .ret_rule         (ret_rule),
    .test_mode        (1'b1),
    .test_scan_enable (1'b1),
    .test_bist_mode   (1'b0),
    .test_bist_start  (1'b0),
    .test_scan_in     (scan_in),
    .test_scan_out    (scan_out),
    .test_bist_done   (bist_done),
    .test_bist_fail   (bist_fail)
  );
`endif

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int length[CHAINS];
  int invert[CHAINS];
  int out_index[CHAINS];
  bit history[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int output_errors = 0;
  int cycles = 0;
  int longest = 0;
  logic [31:0] lfsr[CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]) ||
          !$value$plusargs($sformatf("out%0d=%%d", k), out_index[k])) begin
        $display("SCAN FAIL: no +length%0d, +invert%0d or +out%0d", k, k, k);
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      lfsr[k] = 32'h1 + 32'h9e3779b9 * (k + 1);
    end
    // load the longest chain twice over, so every chain is filled and then emptied with known data
    cycles = 2 * longest + 64;
    $display("scan shift: %0d cycles, chains of %0d %0d %0d %0d flops", cycles, length[0], length[1], length[2], length[3]);
  end

  // inputs change at the falling edge, after the output of the previous shift is compared
  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      int shifts;
      logic expected;
      shifts = history[k].size();
      if (shifts >= length[k]) begin
        expected = history[k][shifts - length[k]] ^ invert[k][0];
        compared[k]++;
        if (scan_out[out_index[k]] !== expected) begin
          mismatches[k]++;
          if (mismatches[k] <= 4)
            $display("scan chain %0d: bit %0d left as %b after %0d shifts, expected %b",
                     k, shifts - length[k], scan_out[out_index[k]], shifts, expected);
        end
      end
      lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      scan_in[k] = lfsr[k][0];
      history[k].push_back(lfsr[k][0]);
    end

`ifdef PCE_TOP
    // outputs stay low while test_mode is high
    if (key_credit !== 4'd0 || res_valid !== 4'd0) begin
      output_errors++;
      if (output_errors <= 4)
        $display("scan: key_credit %b res_valid %b while test_mode is high, after %0d shifts",
                 key_credit, res_valid, history[0].size() - 1);
    end
`endif

    if (cycles > 0 && history[0].size() > cycles)
      finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = output_errors;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan chain %0d: %0d flops, output inverted %0d, %0d bits compared at test_scan_out[%0d], %0d mismatches",
               k, length[k], invert[k], compared[k], out_index[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < length[k])
        failed++;
    end
`ifdef PCE_TOP
    $display("scan: key_credit and res_valid low in %0d of %0d shift cycles", cycles + 1 - output_errors, cycles + 1);
`endif
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  endtask

endmodule
