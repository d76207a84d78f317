package ede_pkg;

  localparam int FRAME_SIZE = 1024;
  localparam int BANKS = 4;

  // transport registers behind each stream port register
  localparam int STREAM_STAGES = 2;

  // sum of the five base-4 digits, mod 4
  function automatic logic [1:0] bank_of(input logic [9:0] index);
    logic [1:0] sum;
    sum = index[1:0] + index[3:2] + index[5:4] + index[7:6] + index[9:8];
    return sum;
  endfunction

  // word = [7:1], half = [0]
  function automatic logic [7:0] address_of(input logic [9:0] index);
    return index[9:2];
  endfunction

  function automatic logic [9:0] digit_reverse(input logic [9:0] index);
    return {index[1:0], index[3:2], index[5:4], index[7:6], index[9:8]};
  endfunction

endpackage
