// Properties of the elastic-buffer pointer code at one depth
module eb_gray_props
  import fps_gray_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input logic [CODE_W_MAX-1:0] position,
  input logic [CODE_W_MAX-1:0] other
);

  localparam int LENGTH = 2 * DEPTH;
  localparam int CODE_W = code_width(DEPTH);

  logic [CODE_W_MAX-1:0] following;
  logic [CODE_W_MAX-1:0] code;
  logic [CODE_W_MAX-1:0] change;

  assign following = (position == CODE_W_MAX'(LENGTH - 1)) ? '0 : position + 1'b1;
  assign code = gray_encode(DEPTH, position);
  assign change = code ^ gray_encode(DEPTH, following);

  always_comb begin
    if (position < CODE_W_MAX'(LENGTH)) begin
      // One bit per step, the wrap from the last position included
      one_bit_step: assert (change != '0 && (change & (change - 1'b1)) == '0);

      // The code fits the synchronized bus
      fits_width: assert ((code >> CODE_W) == '0);

      decode_inverts: assert (gray_decode(DEPTH, code) == position);

      if (other < CODE_W_MAX'(LENGTH) && other != position) begin
        codes_distinct: assert (code != gray_encode(DEPTH, other));
      end
    end
  end

endmodule
