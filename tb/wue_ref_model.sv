`timescale 1ns/1ps

package wue_ref_model_pkg;

  import wue_tb_pkg::*;

  // way code states
  localparam int WAY_CLEAN = 0;
  localparam int WAY_SINGLE = 1;
  localparam int WAY_DOUBLE = 2;

  class wue_ref_model;

    bit way_valid [1024][4];
    bit [26:0] way_tag [1024][4];
    bit [7:0] way_vector [1024][4];
    int way_code [1024][4];
    bit [1:0] pointer [1024];
    bit [1:0] inject;
    int corrected;
    int uncorrectable;

    function new();
      sweep();
    endfunction

    function void sweep();
      for (int row = 0; row < 1024; row++) begin
        for (int way = 0; way < 4; way++) begin
          way_valid[row][way] = 1'b0;
          way_tag[row][way] = '0;
          way_vector[row][way] = '0;
          way_code[row][way] = WAY_CLEAN;
        end
        pointer[row] = 2'd0;
      end
      inject = 2'd0;
      corrected = 0;
      uncorrectable = 0;
    endfunction

    // every request that the lookup reads counts the errors of its whole row
    function void count_row(int row);
      for (int way = 0; way < 4; way++) begin
        if (way_code[row][way] == WAY_SINGLE) begin
          corrected++;
        end
        if (way_code[row][way] == WAY_DOUBLE) begin
          uncorrectable++;
        end
      end
    endfunction

    function int find(logic [36:0] line);
      int row;
      row = int'(line_row(line));
      for (int way = 0; way < 4; way++) begin
        if (way_valid[row][way] && way_code[row][way] != WAY_DOUBLE && way_tag[row][way] == {line[36:12], line[1:0]}) begin
          return way;
        end
      end
      return -1;
    endfunction

    function void lookup(logic [36:0] line, output bit hit, output logic [7:0] vector);
      int way;
      count_row(int'(line_row(line)));
      way = find(line);
      hit = (way >= 0);
      vector = hit ? way_vector[int'(line_row(line))][way] : 8'h00;
    endfunction

    // correctable ways are written back corrected, uncorrectable ones as read
    function void rewrite(int row);
      for (int way = 0; way < 4; way++) begin
        if (way_code[row][way] == WAY_SINGLE) begin
          way_code[row][way] = WAY_CLEAN;
        end
      end
    endfunction

    function int injected_code();
      case (inject)
        2'd0: return WAY_CLEAN;
        2'd3: return WAY_DOUBLE;
        default: return WAY_SINGLE;
      endcase
    endfunction

    // applies a decided ownership operation; conflict comes from the response
    function void ownership(logic [1:0] op, logic [2:0] socket, logic [36:0] line, logic sole, bit conflict);
      int row;
      int way;
      int victim;
      int effective_pointer;
      row = int'(line_row(line));
      count_row(row);
      if (conflict || op == OP_RESERVED) begin
        return;
      end
      way = find(line);
      case (op)
        OP_OWN: begin
          if (way >= 0) begin
            rewrite(row);
            way_valid[row][way] = 1'b0;
          end
        end
        OP_EVICT: begin
          if (way >= 0) begin
            rewrite(row);
            way_vector[row][way][socket] = 1'b0;
          end
        end
        OP_SHARE: begin
          if (way >= 0) begin
            rewrite(row);
            if (sole) begin
              way_vector[row][way] = 8'h00;
            end
            way_vector[row][way][socket] = 1'b1;
            way_code[row][way] = injected_code();
            inject = 2'd0;
          end else if (sole) begin
            effective_pointer = (way_code[row][0] == WAY_DOUBLE) ? 0 : int'(pointer[row]);
            victim = -1;
            for (int candidate = 3; candidate >= 0; candidate--) begin
              if (!way_valid[row][candidate] || way_code[row][candidate] == WAY_DOUBLE) begin
                victim = candidate;
              end
            end
            if (victim == 0 && way_code[row][0] == WAY_DOUBLE) begin
              pointer[row] = 2'd0;
            end
            if (victim < 0) begin
              victim = effective_pointer;
              pointer[row] = 2'(effective_pointer + 1);
            end
            rewrite(row);
            way_valid[row][victim] = 1'b1;
            way_tag[row][victim] = {line[36:12], line[1:0]};
            way_vector[row][victim] = 8'h00;
            way_vector[row][victim][socket] = 1'b1;
            way_code[row][victim] = injected_code();
            inject = 2'd0;
          end
        end
        default: begin
        end
      endcase
    endfunction

  endclass

endpackage
