// Bad input for the pointer-code proof: the plain reflected code, without
// the centred window, which must fail the one-bit step at the wrap
package fps_gray_pkg;

  localparam int CODE_W_MAX = 5;

  function automatic int code_width(input int depth);
    return $clog2(2 * depth);
  endfunction

  function automatic logic [CODE_W_MAX-1:0] gray_encode(
    input int depth,
    input logic [CODE_W_MAX-1:0] count
  );
    return count ^ (count >> 1);
  endfunction

  function automatic logic [CODE_W_MAX-1:0] gray_decode(
    input int depth,
    input logic [CODE_W_MAX-1:0] code
  );
    logic [CODE_W_MAX-1:0] binary;
    binary[CODE_W_MAX-1] = code[CODE_W_MAX-1];
    for (int bit_index = CODE_W_MAX - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ code[bit_index];
    end
    return binary;
  endfunction

endpackage
