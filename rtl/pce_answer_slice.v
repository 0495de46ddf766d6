module pce_answer_slice #(
  parameter integer WIDTH = 16
) (
  input  wire [4*WIDTH-1:0] return_value_n,
  input  wire [4*WIDTH-1:0] return_mask_n,
  input  wire [3:0]         value_enable,
  input  wire [3:0]         mask_enable,
  output wire [WIDTH-1:0]   part_n
);

  reg [WIDTH-1:0] selected_n;

  // at most one enable is set, so the OR of the inverted bits is exact
  always @* begin : select
    integer k;
    selected_n = {WIDTH{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
      if (value_enable[k]) begin
        selected_n = selected_n | return_value_n[WIDTH*k +: WIDTH];
      end
      if (mask_enable[k]) begin
        selected_n = selected_n | return_mask_n[WIDTH*k +: WIDTH];
      end
    end
  end

  assign part_n = selected_n;

endmodule
