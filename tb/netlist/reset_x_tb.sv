// four-state reset of the netlists, pimento_pce with its four banks, from
// power-up with every flop and macro word unknown
module reset_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  // key_credit and res_valid are low from the fourth edge after rst_n falls
  localparam int QUIET_EDGE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire [3:0] key_credit;
  wire [3:0] res_valid;
  wire [191:0] res_data;
  wire [3:0] scan_out;
  wire bist_done;
  wire [51:0] bist_fail;

  pimento_pce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .key_valid        (4'd0),
    .key_data         (512'd0),
    .key_credit       (key_credit),
    .res_valid        (res_valid),
    .res_ready        (4'hF),
    .res_data         (res_data),
    .test_mode        (1'b0),
    .test_scan_enable (1'b0),
    .test_bist_mode   (1'b0),
    .test_scan_in     (4'd0),
    .test_scan_out    (scan_out),
    .test_bist_start  (1'b0),
    .test_bist_done   (bist_done),
    .test_bist_fail   (bist_fail)
  );

  always #1 clk = ~clk;

  int edges = 0;
  int unknown[5];
  int last_unknown[5];
  int credits = 0;
  int quiet_errors = 0;
  string names[5] = '{"key_credit", "res_valid", "test_bist_done", "test_bist_fail", "test_scan_out"};

  always @(posedge clk)
    edges++;

  function automatic bit is_unknown(int output_index);
    case (output_index)
      0: return $isunknown(key_credit);
      1: return $isunknown(res_valid);
      2: return $isunknown(bist_done);
      3: return $isunknown(bist_fail);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  initial begin
    for (int i = 0; i < 5; i++) begin
      last_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (edges >= QUIET_EDGE) begin
      for (int i = 0; i < 5; i++) begin
        if (is_unknown(i)) begin
          unknown[i]++;
          last_unknown[i] = edges;
        end
      end
      if (!rst_n && (key_credit !== 4'd0 || res_valid !== 4'd0)) begin
        quiet_errors++;
        if (quiet_errors <= 4)
          $display("reset: key_credit %b res_valid %b at edge %0d while rst_n is low", key_credit, res_valid, edges);
      end
      if (rst_n && key_credit !== 4'd0 && !$isunknown(key_credit))
        credits += $countones(key_credit);
    end
    if (edges == RESET_CYCLES)
      rst_n = 1'b1;
    if (edges == RESET_CYCLES + RUN_CYCLES)
      finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    for (int i = 0; i < 5; i++) begin
      $display("reset: %-14s unknown in %0d of %0d cycles from edge %0d, last unknown at edge %0d",
               names[i], unknown[i], RESET_CYCLES + RUN_CYCLES - QUIET_EDGE + 1, QUIET_EDGE, last_unknown[i]);
      if (unknown[i] != 0)
        failed++;
    end
    $display("reset: key_credit and res_valid low in reset from edge %0d, %0d exceptions", QUIET_EDGE, quiet_errors);
    $display("reset: rst_n released at edge %0d, %0d key credits returned by edge %0d", RESET_CYCLES, credits, edges);
    if (quiet_errors != 0)
      failed++;
    if (failed == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  endtask

endmodule
