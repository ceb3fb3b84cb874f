`timescale 1ns/1ps

package wue_tb_pkg;

  // tracker field width; the engine's own count is read from STATUS
  localparam int MAX_TRACKERS = 64;
  localparam int CREDIT_RESET = 16;
  localparam int SOCKETS = 8;

  localparam logic [1:0] OP_OWN = 2'd0;
  localparam logic [1:0] OP_SHARE = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] RSP_CLEAR = 2'd0;
  localparam logic [1:0] RSP_CONFLICT = 2'd1;
  localparam logic [1:0] RSP_REJECT = 2'd2;

  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_MISS = 2'd1;
  localparam logic [1:0] CPL_DATA_ERROR = 2'd2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;
  localparam logic [7:0] REG_DROPPED_ACKS = 8'h04;
  localparam logic [7:0] REG_DROPPED_CREDITS = 8'h05;
  localparam logic [7:0] REG_CORRECTED = 8'h06;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h07;
  localparam logic [7:0] REG_INJECT = 8'h08;
  localparam logic [7:0] REG_COMPLETED = 8'h09;
  localparam logic [7:0] REG_REVISION = 8'h0A;

  localparam logic [15:0] ID_VALUE = 16'h5745;

  // word outcome of the inbound check
  localparam int WORD_CLEAN = 0;
  localparam int WORD_CORRECTED = 1;
  localparam int WORD_UNCORRECTABLE = 2;

  // code position of data bit j: the positive integers that are not powers of two
  function automatic int code_position(int bit_index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // data bits that feed each of check bits 0 to 6
  function automatic logic [6:0][63:0] check_masks();
    logic [6:0][63:0] masks;
    int position;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      position = code_position(j);
      for (int i = 0; i < 7; i++) begin
        masks[i][j] = position[i];
      end
    end
    return masks;
  endfunction

  // data bit at each code position, plus one, or 0 where no data bit sits
  function automatic logic [127:0][6:0] position_bits();
    logic [127:0][6:0] bits;
    bits = '0;
    for (int j = 0; j < 64; j++) begin
      bits[code_position(j)] = 7'(j + 1);
    end
    return bits;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = check_masks();
  localparam logic [127:0][6:0] POSITION_BITS = position_bits();

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    check[0] = ^(data & CHECK_MASKS[0]);
    check[1] = ^(data & CHECK_MASKS[1]);
    check[2] = ^(data & CHECK_MASKS[2]);
    check[3] = ^(data & CHECK_MASKS[3]);
    check[4] = ^(data & CHECK_MASKS[4]);
    check[5] = ^(data & CHECK_MASKS[5]);
    check[6] = ^(data & CHECK_MASKS[6]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // corrects one word; returns the word outcome
  function automatic int ecc_decode(logic [63:0] data, logic [7:0] check,
                                    output logic [63:0] fixed_data, output logic [7:0] fixed_check);
    logic [7:0] computed;
    logic [6:0] syndrome;
    logic parity;
    logic [6:0] data_bit;
    computed = ecc_encode(data);
    syndrome = check[6:0] ^ computed[6:0];
    parity = ^data ^ ^check;
    fixed_data = data;
    fixed_check = computed;
    if (!parity && syndrome == 0) begin
      return WORD_CLEAN;
    end
    if (!parity || syndrome > 71) begin
      return WORD_UNCORRECTABLE;
    end
    data_bit = POSITION_BITS[syndrome];
    if (data_bit != 0) begin
      fixed_data[data_bit - 1] = ~data[data_bit - 1];
      fixed_check = ecc_encode(fixed_data);
    end
    return WORD_CORRECTED;
  endfunction

  function automatic logic [63:0] line_check(logic [511:0] data);
    logic [63:0] check;
    for (int w = 0; w < 8; w++) begin
      check[8*w +: 8] = ecc_encode(data[64*w +: 64]);
    end
    return check;
  endfunction

  function automatic logic [511:0] merge_bytes(logic [511:0] old_data, logic [511:0] new_data,
                                               logic [63:0] byte_en);
    logic [511:0] result;
    for (int b = 0; b < 64; b++) begin
      result[8*b +: 8] = byte_en[b] ? new_data[8*b +: 8] : old_data[8*b +: 8];
    end
    return result;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic logic [9:0] line_row(logic [36:0] line);
    return {line[3:2], line[11:4]};
  endfunction

  function automatic logic [36:0] make_line(int bank, int set, int tag, int low);
    logic [36:0] line;
    line = '0;
    line[1:0] = low[1:0];
    line[3:2] = bank[1:0];
    line[11:4] = set[7:0];
    line[36:12] = tag[24:0];
    return line;
  endfunction

  function automatic logic [63:0] make_own_req(logic [1:0] op, logic [2:0] socket, logic [36:0] line,
                                               logic [7:0] tag, logic sole);
    logic [63:0] request;
    request = '0;
    request[1:0] = op;
    request[4:2] = socket;
    request[41:5] = line;
    request[49:42] = tag;
    request[50] = sole;
    return request;
  endfunction

  function automatic logic [15:0] make_ack(logic [5:0] tracker, logic gen, logic [2:0] source);
    logic [15:0] slot;
    slot = '0;
    slot[0] = 1'b1;
    slot[6:1] = tracker;
    slot[7] = gen;
    slot[10:8] = source;
    return slot;
  endfunction

endpackage
