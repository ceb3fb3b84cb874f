package wue_pkg;

  localparam int IW = 6;

  localparam logic [1:0] OP_OWN = 2'd0;
  localparam logic [1:0] OP_SHARE = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;

  localparam logic [1:0] RSP_CLEAR = 2'd0;
  localparam logic [1:0] RSP_CONFLICT = 2'd1;
  localparam logic [1:0] RSP_REJECT = 2'd2;

  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_MISS = 2'd1;
  localparam logic [1:0] CPL_DATA_ERROR = 2'd2;

  // code position of data bit j: the (j+1)-th integer from 3 up that is not a power of two
  function automatic int code_position(int j);
    int position;
    position = j + 1;
    for (int k = 0; k < 7; k++) begin
      if (position >= (1 << k)) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [6:0] secded64_hamming(logic [63:0] data);
    logic [6:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 7; i++) begin
        if (((code_position(j) >> i) & 1) == 1) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  // Check bit 7 is built directly from the data bits whose position has an even number of ones.
  // That equals the XOR over data and check bits 0 to 6, but gives one tree instead of a cascade.
  function automatic logic [7:0] secded64_encode(logic [63:0] data);
    logic overall;
    int   ones;
    overall = 1'b0;
    for (int j = 0; j < 64; j++) begin
      ones = 0;
      for (int i = 0; i < 7; i++) begin
        ones = ones + ((code_position(j) >> i) & 1);
      end
      if (ones % 2 == 0) begin
        overall = overall ^ data[j];
      end
    end
    return {overall, secded64_hamming(data)};
  endfunction

  // {q, s[6:0]}
  function automatic logic [7:0] secded64_syndrome(logic [63:0] data, logic [7:0] check);
    return {(^data) ^ (^check), check[6:0] ^ secded64_hamming(data)};
  endfunction

  // {corrected, uncorrectable}
  function automatic logic [1:0] secded64_status(logic [7:0] syndrome);
    logic q;
    logic [6:0] s;
    q = syndrome[7];
    s = syndrome[6:0];
    return {q && s <= 7'd71, (q && s > 7'd71) || (!q && s != 7'd0)};
  endfunction

  // {check, data}, unchanged unless a single error is found
  function automatic logic [71:0] secded64_correct(logic [63:0] data, logic [7:0] check, logic [7:0] syndrome);
    logic [63:0] fixed_data;
    logic [7:0]  fixed_check;
    logic [6:0]  s;
    s = syndrome[6:0];
    fixed_data = data;
    fixed_check = check;
    if (syndrome[7]) begin
      if (s == 7'd0) begin
        fixed_check[7] = ~check[7];
      end
      for (int i = 0; i < 7; i++) begin
        if (s == 7'(1 << i)) begin
          fixed_check[i] = ~check[i];
        end
      end
      for (int j = 0; j < 64; j++) begin
        if (s == 7'(code_position(j))) begin
          fixed_data[j] = ~data[j];
        end
      end
    end
    return {fixed_check, fixed_data};
  endfunction

  // shortened code: data in bits 55:0, check bits in 63:56
  function automatic logic [7:0] secded56_check(logic [55:0] data);
    return secded64_encode({8'd0, data});
  endfunction

  function automatic logic [63:0] secded56_encode(logic [55:0] data);
    return {secded56_check(data), data};
  endfunction

  function automatic logic [7:0] secded56_syndrome(logic [63:0] word);
    return secded64_syndrome({8'd0, word[55:0]}, word[63:56]);
  endfunction

  // positions 63 and 65 to 71 belong to data bits 56 to 63, which the shortened code lacks
  function automatic logic [1:0] secded56_status(logic [7:0] syndrome);
    logic outside;
    logic [1:0] status;
    outside = syndrome[7] && (syndrome[6:0] == 7'd63 || (syndrome[6:0] > 7'd64 && syndrome[6:0] < 7'd72));
    status = secded64_status(syndrome);
    return {status[1] && !outside, status[0] || outside};
  endfunction

  function automatic logic [63:0] secded56_correct(logic [63:0] word, logic [7:0] syndrome);
    logic [63:0] fixed;
    logic [6:0]  s;
    s = syndrome[6:0];
    fixed = word;
    if (syndrome[7]) begin
      if (s == 7'd0) begin
        fixed[63] = ~word[63];
      end
      for (int i = 0; i < 7; i++) begin
        if (s == 7'(1 << i)) begin
          fixed[56+i] = ~word[56+i];
        end
      end
      for (int j = 0; j < 56; j++) begin
        if (s == 7'(code_position(j))) begin
          fixed[j] = ~word[j];
        end
      end
    end
    return fixed;
  endfunction

endpackage
