`timescale 1ns/1ps

// feature memory behind the AXI4 read port, the same function as memory_byte in model/nae_ref.py
package nae_tb_memory;

  localparam int PATTERN_LIMIT = 64;

  int pattern_count = 0;
  logic [39:0] pattern_address [PATTERN_LIMIT];
  logic [255:0] pattern_beat [PATTERN_LIMIT * 4];

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = (value ^ (value >> 16)) * 32'h045D9F3B;
    value = (value ^ (value >> 16)) * 32'h045D9F3B;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [31:0] high;
    high = 32'(address[39:32]) * 32'h27D4EB2D;
    return 8'(mix32(address[31:0] ^ high));
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] data;
    for (int index = 0; index < pattern_count; index++) begin
      if (pattern_address[index][39:7] == address[39:7])
        return pattern_beat[index * 4 + int'(address[6:5])];
    end
    for (int offset = 0; offset < 32; offset++)
      data[8 * offset +: 8] = memory_byte(address + 40'(offset));
    return data;
  endfunction

endpackage
