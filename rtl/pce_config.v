`include "pce_defs.vh"

module pce_config (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          clock_gate_test,

  input  wire [127:0]  packet,
  input  wire [4:0]    packet_slot,
  input  wire [3:0]    next_opcode,
  input  wire [2:0]    next_way,
  input  wire [7:0]    next_address,
  input  wire          packet_load,
  input  wire          next_config,
  input  wire          capture,
  output wire          answer_local,
  output wire [1:0]    answer_kind,
  output wire [31:0]   answer_word,
  output wire          to_bank,
  output wire          block,
  output wire          stop_lookups,
  output wire          write_wait_next,
  input  wire [3:0]    lane_quiet,
  input  wire [63:0]   dropped_keys,

  input  wire [3:0]    return_valid,
  input  wire [7:0]    return_kind,
  input  wire [1151:0] return_rule_n,
  output wire [31:0]   return_word,

  output wire          position_answer,
  output wire [4:0]    position_slot,
  output wire [31:0]   position_word,
  output wire          invalidate,

  output wire [13:0]   bank_position,
  output wire [223:0]  bucket_position
);

  localparam WAYS = `PCE_WAYS;

  // the packet is decoded from lane 0's FIFO head and registered with it in
  // lane 0's lookup register, so the answer path starts at flops
  wire [3:0]  next_part = next_address[3:0];

  wire next_bank_opcode = (next_opcode >= `PCE_OP_VALUE_LO) & (next_opcode <= `PCE_OP_DELETE);
  wire next_position = (next_opcode == `PCE_OP_BUCKET_POS) | (next_opcode == `PCE_OP_BANK_POS);
  wire next_read = (next_opcode == `PCE_OP_READ_REG);
  wire next_way_ok = ({29'd0, next_way} < WAYS);
  wire next_part_ok = (next_part <= 4'd8);
  wire next_address_ok = (next_address <= 8'h08) | ((next_address >= 8'h10) & (next_address <= 8'h13));
  wire next_to_bank = next_bank_opcode & next_way_ok & ((next_opcode != `PCE_OP_READ_RULE) | next_part_ok);
  wire next_read_ok = next_read & next_address_ok;
  wire next_rule_write = next_config & ((next_opcode == `PCE_OP_COMMIT) | (next_opcode == `PCE_OP_DELETE)) & next_way_ok;

  reg        to_bank_q;
  reg        position_q;
  reg        read_ok_q;
  reg        field_error_q;
  reg        opcode_error_q;
  reg [3:0]  select_dropped;
  reg        select_bank;
  reg [7:0]  select_bucket;
  wire       decode_gated_clk;

  pce_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (clock_gate_test),
    .clk_gated   (decode_gated_clk)
  );

  // register selects, one-hot and only for a valid read
  always @(posedge decode_gated_clk) begin : decode
    integer n;
    to_bank_q <= next_to_bank;
    position_q <= next_position;
    read_ok_q <= next_read_ok;
    field_error_q <= (next_bank_opcode | next_read) & !next_to_bank & !next_read_ok;
    opcode_error_q <= !next_bank_opcode & !next_read & !next_position;
    for (n = 0; n < 4; n = n + 1) begin
      select_dropped[n] <= next_read_ok & (next_address == {6'b000100, n[1:0]});
    end
    select_bank <= next_read_ok & (next_address == 8'h08);
    for (n = 0; n < 8; n = n + 1) begin
      select_bucket[n] <= next_read_ok & (next_address == {5'd0, n[2:0]});
    end
  end

  wire [3:0]  opcode = packet[123:120];
  wire [1:0]  bank = packet[119:118];
  wire [55:0] payload = packet[69:14];
  wire [3:0]  part = payload[3:0];
  wire        position_opcode = position_q;

  assign to_bank = to_bank_q;
  assign answer_local = !to_bank_q & !position_q;

  // register read
  wire [223:0] bucket_q;
  wire [13:0]  bank_q;
  reg  [31:0]  register_value;

  always @* begin : register_read
    integer n;
    register_value = {18'd0, bank_q & {14{select_bank}}};
    for (n = 0; n < 4; n = n + 1) begin
      register_value = register_value | {16'd0, dropped_keys[16*n +: 16] & {16{select_dropped[n]}}};
    end
    for (n = 0; n < 8; n = n + 1) begin
      register_value = register_value | {4'd0, bucket_q[28*n +: 28] & {28{select_bucket[n]}}};
    end
  end

  assign answer_kind = read_ok_q ? `PCE_KIND_CONFIG : `PCE_KIND_ERROR;
  assign answer_word = register_value | (`PCE_ERROR_FIELD & {32{field_error_q}}) | (`PCE_ERROR_OPCODE & {32{opcode_error_q}});

  // one packet is outstanding at a time, so its opcode and part are held here
  reg        busy;
  reg        position_pending;
  reg [3:0]  held_opcode;
  reg [3:0]  held_part;
  reg [1:0]  held_bank;
  reg [55:0] held_positions;
  reg [4:0]  held_slot;

  wire start = capture & (to_bank | position_opcode);
  wire [3:0] config_return = return_valid & {return_kind[7:6] == `PCE_KIND_CONFIG, return_kind[5:4] == `PCE_KIND_CONFIG, return_kind[3:2] == `PCE_KIND_CONFIG, return_kind[1:0] == `PCE_KIND_CONFIG};
  wire bank_answer = |config_return;

  // a position write waits until every issued request has returned
  wire apply = position_pending & (&lane_quiet);

  // a commit or delete waits in lane 0's lookup register from the edge at
  // which it loads until every lane is quiet, and the cache is cleared as it
  // leaves. each lane's keys then see the old rule and then the new one,
  // because no key compares or reaches the bank between the drain and the
  // write's grant.
  reg  write_wait;
  wire release_write = write_wait & (&lane_quiet);
  wire position_next = (capture & position_opcode) | (position_pending & !apply);

  assign write_wait_next = (packet_load & next_rule_write) | (write_wait & !release_write);

  // one stop register for both waits, so the lanes' load enables see a flop
  reg stop;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      position_pending <= 1'b0;
      write_wait <= 1'b0;
      stop <= 1'b0;
    end else begin
      write_wait <= write_wait_next;
      stop <= position_next | write_wait_next;
      if (start) begin
        busy <= 1'b1;
      end else if (bank_answer | apply) begin
        busy <= 1'b0;
      end
      position_pending <= position_next;
    end
  end

  wire held_gated_clk;

  pce_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (clock_gate_test),
    .clk_gated   (held_gated_clk)
  );

  always @(posedge held_gated_clk) begin
    held_opcode <= opcode;
    held_part <= part;
    held_bank <= bank;
    held_positions <= payload;
    held_slot <= packet_slot;
  end

  assign block = busy;
  assign stop_lookups = stop;

  // key bit positions, loaded by reset or by an applied position write. they
  // are held inverted, because the flops have only an inverted output and the
  // positions fan out to every lane.
  reg  [13:0] bank_n;
  wire apply_bank = apply & (held_opcode == `PCE_OP_BANK_POS);
  wire apply_bucket = apply & (held_opcode == `PCE_OP_BUCKET_POS);
  wire bank_gated_clk;

  pce_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (!rst_n | apply_bank),
    .test_enable (clock_gate_test),
    .clk_gated   (bank_gated_clk)
  );

  always @(posedge bank_gated_clk) begin
    bank_n <= ~(rst_n ? held_positions[13:0] : {7'd15, 7'd14});
  end

  assign bank_q = ~bank_n;

  genvar g;
  genvar r;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_bucket
      localparam [1:0] BANK = g;
      wire       gated_clk;
      reg [55:0] positions_n;

      pce_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | (apply_bucket & (held_bank == BANK))),
        .test_enable (clock_gate_test),
        .clk_gated   (gated_clk)
      );

      always @(posedge gated_clk) begin
        positions_n <= ~(rst_n ? held_positions : {7'd23, 7'd22, 7'd21, 7'd20, 7'd19, 7'd18, 7'd17, 7'd16});
      end

      assign bucket_q[56*g +: 56] = ~positions_n;
    end
  endgenerate

  assign bank_position = bank_q;
  assign bucket_position = bucket_q;

  assign position_answer = apply;
  assign position_slot = held_slot;
  assign position_word = {28'd0, held_opcode};

  // the cache is cleared in the cycle after the positions change or a rule
  // write is released, which no lookup or return can see, because every lane
  // is quiet in that cycle and starts its next lookup only after it. this
  // keeps the wait for the lanes out of the cache's victim choice.
  reg invalidate_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= apply | release_write;
    end
  end

  assign invalidate = invalidate_q;

  // answer word of a bank's configuration return, one part of its rule. the
  // select runs on the inverted rule. at most one part of one return is
  // selected, and the word is used only when one is, so this is exact.
  wire [15:0]  value_enable;
  wire [15:0]  mask_enable;
  wire [127:0] slice_part_n;
  reg  [31:0]  word_part_n;
  reg  [31:0]  rule_part_n;
  wire [31:0]  rule_part = ~rule_part_n;

  // parts 0 to 3 are the value words, 4 to 7 the mask words and 8 the action word
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_word
      assign value_enable[4*g +: 4] = config_return & {4{held_part == g}};
      assign mask_enable[4*g +: 4] = config_return & {4{held_part == g + 4}};
    end
  endgenerate

  // value and mask bits in slices of 16, slice s on bits 16*s to 16*s + 15
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_answer
      wire [63:0] value_n;
      wire [63:0] mask_n;

      for (r = 0; r < 4; r = r + 1) begin : g_return
        assign value_n[16*r +: 16] = return_rule_n[288*r + 160 + 16*g +: 16];
        assign mask_n[16*r +: 16] = return_rule_n[288*r + 32 + 16*g +: 16];
      end

      pce_answer_slice #(
        .WIDTH (16)
      ) u_part (
        .return_value_n (value_n),
        .return_mask_n  (mask_n),
        .value_enable   (value_enable[4*(g/2) +: 4]),
        .mask_enable    (mask_enable[4*(g/2) +: 4]),
        .part_n         (slice_part_n[16*g +: 16])
      );
    end
  endgenerate

  // action word, then the slices into the low or high half of the part
  always @* begin : answer_select
    integer b;
    integer n;
    word_part_n = 32'd0;
    for (b = 0; b < 4; b = b + 1) begin
      if (config_return[b] & (held_part == 4'd8)) begin
        word_part_n = word_part_n | return_rule_n[288*b +: 32];
      end
    end
    rule_part_n = word_part_n;
    for (n = 0; n < 8; n = n + 1) begin
      rule_part_n[16*(n % 2) +: 16] = rule_part_n[16*(n % 2) +: 16] | slice_part_n[16*n +: 16];
    end
  end

  assign return_word = (held_opcode == `PCE_OP_READ_RULE) ? rule_part : {28'd0, held_opcode};

endmodule
