// memory BIST of the netlists, pimento_pce with its four banks
module bist_tb;

  localparam int FAIL_BITS = 52;
  localparam int LIMIT = 6000;
  // +break=cycles tightens the limit to 100 cycles, to see the check fail
  localparam int BROKEN_LIMIT = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_bist_mode = 1'b0;
  logic test_bist_start = 1'b0;
  wire [3:0] key_credit;
  wire [3:0] res_valid;
  wire [191:0] res_data;
  wire [3:0] scan_out;
  wire bist_done;
  wire [FAIL_BITS-1:0] bist_fail;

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
    .test_bist_mode   (test_bist_mode),
    .test_scan_in     (4'd0),
    .test_scan_out    (scan_out),
    .test_bist_start  (test_bist_start),
    .test_bist_done   (bist_done),
    .test_bist_fail   (bist_fail)
  );

  // 1.0 GHz
  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int output_errors = 0;
  string macro[FAIL_BITS];
  string fault;
  string break_name;
  int limit = LIMIT;
  bit expect_fail[FAIL_BITS];

  always @(posedge clk)
    cycle++;

  // credits and results stay low while test_bist_mode is high
  always @(negedge clk) begin
    if (test_bist_mode && cycle > 4 && (key_credit !== 4'd0 || res_valid !== 4'd0)) begin
      output_errors++;
      if (output_errors <= 4)
        $display("bist: key_credit %b res_valid %b at cycle %0d", key_credit, res_valid, cycle);
    end
  end

  task automatic read_map();
    string path;
    int file;
    int bit_index;
    string name;
    if (!$value$plusargs("map=%s", path)) begin
      $display("BIST FAIL: no +map");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BIST FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s\n", bit_index, name) == 2) begin
      if (bit_index >= 0 && bit_index < FAIL_BITS)
        macro[bit_index] = name;
    end
    $fclose(file);
    for (int i = 0; i < FAIL_BITS; i++) begin
      if (macro[i] == "") begin
        $display("BIST FAIL: no macro for fail bit %0d in %s", i, path);
        $finish;
      end
    end
  endtask

  initial begin
    int start_cycle;
    int done_cycle;
    int planted;
    int bit_errors;
    read_map();
    if ($value$plusargs("break=%s", break_name) && break_name == "cycles")
      limit = BROKEN_LIMIT;
    planted = 0;
    if ($value$plusargs("fault=%s", fault)) begin
      for (int i = 0; i < FAIL_BITS; i++) begin
        expect_fail[i] = macro[i] == fault;
        planted += expect_fail[i];
      end
      if (planted != 1) begin
        $display("BIST FAIL: fault target %s is not in the map", fault);
        $finish;
      end
    end

    // rst_n low while the mode is set, then at least 16 cycles out of reset
    @(negedge clk);
    repeat (4) @(negedge clk);
    test_bist_mode = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    if (bist_done !== 1'b0) begin
      $display("bist: test_bist_done is %b before test_bist_start", bist_done);
      errors++;
    end
    test_bist_start = 1'b1;
    @(negedge clk);
    start_cycle = cycle;
    test_bist_start = 1'b0;

    done_cycle = -1;
    while (cycle - start_cycle < 9000) begin
      @(negedge clk);
      if (bist_done === 1'b1) begin
        done_cycle = cycle;
        break;
      end
    end
    if (done_cycle < 0) begin
      $display("bist: test_bist_done did not rise within 9000 cycles");
      errors++;
    end else begin
      $display("bist: test_bist_done rose %0d cycles after test_bist_start, limit %0d", done_cycle - start_cycle, limit);
      if (done_cycle - start_cycle >= limit)
        errors++;
    end

    repeat (16) begin
      @(negedge clk);
      if (bist_done !== 1'b1) begin
        $display("bist: test_bist_done fell to %b at cycle %0d", bist_done, cycle);
        errors++;
        break;
      end
    end

    bit_errors = 0;
    for (int i = 0; i < FAIL_BITS; i++) begin
      string verdict;
      verdict = bist_fail[i] === 1'b0 ? "pass" : bist_fail[i] === 1'b1 ? "fail" : "unknown";
      $display("bist: bit %2d %-42s %s%s", i, macro[i], verdict, expect_fail[i] ? " (fault planted)" : "");
      if (bist_fail[i] !== expect_fail[i])
        bit_errors++;
    end
    $display("bist: %0d of %0d fail bits as expected, planted faults %0d", FAIL_BITS - bit_errors, FAIL_BITS, planted);
    errors += bit_errors + output_errors;
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
