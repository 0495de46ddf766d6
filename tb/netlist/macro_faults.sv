package macro_fault;

  // +fault=PATH names one macro by its path below the design (u_bank2.g_way[1].u_way/u_value/u_macro),
  // and +fault_bit=N the read data bit that it holds at 1
  function automatic logic [127:0] stuck_bits(string path, int width);
    string target;
    int position = 0;
    stuck_bits = '0;
    if (!$value$plusargs("fault=%s", target))
      return stuck_bits;
    void'($value$plusargs("fault_bit=%d", position));
    if (path.len() > target.len() && path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin
      if (position < 0 || position >= width) begin
        $display("fault: bit %0d is outside the %0d bits of read data of %s, nothing planted", position, width, path);
        return stuck_bits;
      end
      stuck_bits[position] = 1'b1;
      $display("fault: read data bit %0d of %s held at 1", position, path);
    end
  endfunction

endpackage

// each wrapper holds the project's own model, renamed with _model by the make rule

module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  wire [127:0] model_out;
  logic [127:0] stuck_one;

  fakeram_256x128_model u_model (
    .rd_out  (model_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial stuck_one = macro_fault::stuck_bits($sformatf("%m"), 128);

  assign rd_out = model_out | stuck_one;

endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  wire [31:0]  model_out;
  logic [127:0] stuck_one;

  fakeram7_256x32_model u_model (
    .rd_out  (model_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial stuck_one = macro_fault::stuck_bits($sformatf("%m"), 32);

  assign rd_out = model_out | stuck_one[31:0];

endmodule

module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [45:0] wmask_in
);

  wire [45:0]  model_out;
  logic [127:0] stuck_one;

  fakeregfile_32x46_model u_model (
    .rdata_out (model_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .rclk      (rclk),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wclk      (wclk),
    .wmask_in  (wmask_in)
  );

  initial stuck_one = macro_fault::stuck_bits($sformatf("%m"), 46);

  assign rdata_out = model_out | stuck_one[45:0];

endmodule
