module pce_result_out (
  input  wire         clk,
  input  wire [3:0]   rst_n,
  input  wire         clock_gate_test,
  input  wire         func_enable,
  input  wire         enable_next,

  input  wire [3:0]   issue,
  output wire [3:0]   space,
  input  wire [3:0]   push_valid,
  input  wire [191:0] push_data,

  output wire [3:0]   res_valid,
  input  wire [3:0]   res_ready,
  output wire [191:0] res_data
);

  // each lane holds five results, the output register and four behind it.
  // five cover the SRAM path of the reorder buffer, from its issue to the
  // free count seeing the result taken.
  localparam DEPTH = 4;

  genvar i;
  genvar k;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      reg  [2:0]  free;
      reg  [1:0]  write_pointer;
      reg  [3:0]  read_select;
      reg  [2:0]  count;
      reg         out_valid;
      reg         shown;
      reg  [47:0] out_data_n;
      reg  [47:0] skid_word;
      wire [47:0] skid_entry_n [0:DEPTH-1];
      wire [47:0] incoming = push_data[48*i +: 48];

      wire take = out_valid & res_ready[i];
      wire out_free = !out_valid | res_ready[i];
      wire buffered = (count != 3'd0);
      wire bypass = out_free & !buffered & push_valid[i];
      wire skid_push = push_valid[i] & !bypass;
      wire skid_pop = out_free & buffered;
      wire valid_next = out_free ? (buffered | push_valid[i]) : out_valid;

      for (k = 0; k < DEPTH; k = k + 1) begin : g_skid
        localparam [1:0] INDEX = k;
        wire        gated_clk;
        reg  [47:0] entry_n;

        pce_clock_gate u_gate (
          .clk         (clk),
          .enable      (skid_push & (write_pointer == INDEX)),
          .test_enable (clock_gate_test),
          .clk_gated   (gated_clk)
        );

        always @(posedge gated_clk) begin
          entry_n <= ~incoming;
        end

        assign skid_entry_n[k] = entry_n;
      end

      always @(posedge clk) begin
        if (!rst_n[i]) begin
          free <= 3'd5;
          write_pointer <= 2'd0;
          read_select <= 4'b0001;
          count <= 3'd0;
          out_valid <= 1'b0;
        end else begin
          free <= free - {2'd0, issue[i]} + {2'd0, take};
          if (skid_push) begin
            write_pointer <= write_pointer + 2'd1;
          end
          if (skid_pop) begin
            read_select <= {read_select[2:0], read_select[3]};
          end
          count <= count + {2'd0, skid_push} - {2'd0, skid_pop};
          out_valid <= valid_next;
        end
      end

      // the port's valid is registered with the reset enable that gates it,
      // so each port bit is one gate after flops
      always @(posedge clk) begin
        if (!rst_n[i]) begin
          shown <= 1'b0;
        end else begin
          shown <= valid_next & enable_next;
        end
      end

      // the skid entries and the output register hold the word inverted,
      // because the flops have only an inverted output, and the read select
      // is one-hot
      always @* begin : skid_read
        integer n;
        skid_word = 48'd0;
        for (n = 0; n < DEPTH; n = n + 1) begin
          skid_word = skid_word | (~skid_entry_n[n] & {48{read_select[n]}});
        end
      end

      always @(posedge clk) begin
        if (out_free) begin
          out_data_n <= ~(buffered ? skid_word : incoming);
        end
      end

      // held low in reset and in the test modes, data zero while not valid.
      // the static test inputs gate the port directly, because in shift mode
      // shown holds scan data.
      assign space[i] = (free != 3'd0);
      assign res_valid[i] = shown & func_enable;
      assign res_data[48*i +: 48] = ~out_data_n & {48{shown}} & {48{func_enable}};
    end
  endgenerate

endmodule
