module pce_cache_slice #(
  parameter integer WIDTH = 16
) (
  input  wire [4*WIDTH-1:0] key,
  input  wire [4*WIDTH-1:0] entry_one,
  input  wire [4*WIDTH-1:0] entry_zero,
  output wire [15:0]        differ,

  input  wire [4*WIDTH-1:0] return_value_n,
  input  wire [4*WIDTH-1:0] return_mask_n,
  input  wire [15:0]        take,
  output wire [4*WIDTH-1:0] next_one_n,
  output wire [4*WIDTH-1:0] next_zero_n
);

  genvar e;
  genvar l;

  // compare, differ[4*l + e] for lane l against entry e
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      wire [WIDTH-1:0] lane_key = key[WIDTH*l +: WIDTH];

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        wire [WIDTH-1:0] one = entry_one[WIDTH*e +: WIDTH];
        wire [WIDTH-1:0] zero = entry_zero[WIDTH*e +: WIDTH];
        wire [WIDTH-1:0] bits = (~lane_key & one) | (lane_key & zero);

        assign differ[4*l + e] = |bits;
      end
    end
  endgenerate

  // returns in the held form
  wire [4*WIDTH-1:0] insert_one_n = return_value_n | return_mask_n;
  wire [4*WIDTH-1:0] insert_zero_n = return_mask_n | ~return_value_n;

  // insert select, take[4*e + k] loads return k into entry e. an entry
  // takes at most one return, so the OR of the inverted bits is exact.
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_select
      reg [WIDTH-1:0] one_n;
      reg [WIDTH-1:0] zero_n;

      always @* begin : select
        integer k;
        one_n = {WIDTH{1'b0}};
        zero_n = {WIDTH{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
          if (take[4*e + k]) begin
            one_n = one_n | insert_one_n[WIDTH*k +: WIDTH];
            zero_n = zero_n | insert_zero_n[WIDTH*k +: WIDTH];
          end
        end
      end

      assign next_one_n[WIDTH*e +: WIDTH] = one_n;
      assign next_zero_n[WIDTH*e +: WIDTH] = zero_n;
    end
  endgenerate

endmodule
