// GF(2^64) line hash
module mee_gf_hash (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ph_valid,
  output logic          ph_ready,
  input  logic [127:0]  ph_data,
  input  logic          ph_last,
  input  logic [63:0]   ph_key,
  input  logic [6:0]    ph_tag,
  output logic          ph_done,
  output logic [63:0]   ph_value,
  output logic [6:0]    ph_done_tag,

  input  logic          wh_valid,
  output logic          wh_ready,
  input  logic [127:0]  wh_data,
  input  logic          wh_last,
  input  logic [63:0]   wh_key,
  output logic          wh_done,
  output logic [63:0]   wh_value
);

  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_PENDING = 2'd1;
  localparam logic [1:0] OWNER_WALKER  = 2'd2;

  // carry-less product of a word and 16 bits of the key
  function automatic logic [78:0] clmul_64x16(input logic [63:0] a, input logic [15:0] b);
    logic [78:0] product;
    product = '0;
    for (int i = 0; i < 16; i++) begin
      product = product ^ ({79{b[i]}} & ({15'd0, a} << i));
    end
    return product;
  endfunction

  // reduce modulo x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] gf_reduce(input logic [126:0] product);
    logic [62:0] high;
    logic [66:0] fold;
    logic [2:0]  carry;
    logic [63:0] result;
    high   = product[126:64];
    fold   = {4'd0, high} ^ {3'd0, high, 1'b0} ^ {1'd0, high, 3'b0} ^ {high, 4'b0};
    carry  = fold[66:64];
    result = product[63:0] ^ fold[63:0] ^ {61'd0, carry} ^ {60'd0, carry, 1'b0} ^ {58'd0, carry, 3'b0}
             ^ {57'd0, carry, 4'b0};
    return result;
  endfunction

  logic [1:0]   owner;
  logic         beat_valid;
  logic         beat_high;
  logic         beat_first;
  logic         beat_last;
  logic         beat_port;
  logic [6:0]   beat_tag;
  logic [127:0] beat_data;
  logic [63:0]  beat_key;

  logic         product_valid;
  logic         product_last;
  logic         product_port;
  logic [6:0]   product_tag;
  logic [78:0]  partial [4];
  logic [63:0]  acc;

  logic         issue;
  logic         can_load;
  logic         load_pending;
  logic         load_walker;
  logic [63:0]  word;
  logic [63:0]  operand;
  logic [126:0] product;
  logic [63:0]  reduced;

  // issue a word when the accumulator of its line is ready
  assign issue = beat_valid && ((beat_first && !beat_high) || !product_valid);

  // load a beat once the last word of the held one issues
  assign can_load = !beat_valid || (issue && beat_high);

  // hold a line's port from its first beat to its last
  assign ph_ready = can_load && (owner == OWNER_PENDING || owner == OWNER_NONE);
  assign wh_ready = can_load && (owner == OWNER_WALKER || (owner == OWNER_NONE && !ph_valid));

  assign load_pending = ph_valid && ph_ready;
  assign load_walker  = wh_valid && wh_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner      <= OWNER_NONE;
      beat_valid <= 1'b0;
      beat_high  <= 1'b0;
      beat_first <= 1'b1;
      beat_last  <= 1'b0;
      beat_port  <= 1'b0;
      beat_tag   <= '0;
      beat_data  <= '0;
      beat_key   <= '0;
    end else begin
      if (load_pending) begin
        beat_valid <= 1'b1;
        beat_high  <= 1'b0;
        beat_first <= (owner == OWNER_NONE);
        beat_last  <= ph_last;
        beat_port  <= 1'b0;
        beat_tag   <= ph_tag;
        beat_data  <= ph_data;
        if (owner == OWNER_NONE) begin
          beat_key <= ph_key;
        end
        owner <= ph_last ? OWNER_NONE : OWNER_PENDING;
      end else if (load_walker) begin
        beat_valid <= 1'b1;
        beat_high  <= 1'b0;
        beat_first <= (owner == OWNER_NONE);
        beat_last  <= wh_last;
        beat_port  <= 1'b1;
        beat_tag   <= '0;
        beat_data  <= wh_data;
        if (owner == OWNER_NONE) begin
          beat_key <= wh_key;
        end
        owner <= wh_last ? OWNER_NONE : OWNER_WALKER;
      end else if (issue) begin
        if (beat_high) begin
          beat_valid <= 1'b0;
        end
        beat_high <= 1'b1;
      end
    end
  end

  // add the word and form four partial products
  assign word    = beat_high ? beat_data[127:64] : beat_data[63:0];
  assign operand = (beat_first && !beat_high) ? word : (acc ^ word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      product_port  <= 1'b0;
      product_tag   <= '0;
      for (int g = 0; g < 4; g++) begin
        partial[g] <= '0;
      end
    end else begin
      product_valid <= issue;
      if (issue) begin
        product_last <= beat_last && beat_high;
        product_port <= beat_port;
        product_tag  <= beat_tag;
        for (int g = 0; g < 4; g++) begin
          partial[g] <= clmul_64x16(operand, beat_key[16*g +: 16]);
        end
      end
    end
  end

  // combine the partial products and reduce
  assign product = {48'd0, partial[0]} ^ {32'd0, partial[1], 16'd0} ^ {16'd0, partial[2], 32'd0}
                   ^ {partial[3], 48'd0};
  assign reduced = gf_reduce(product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc         <= '0;
      ph_done     <= 1'b0;
      wh_done     <= 1'b0;
      ph_done_tag <= '0;
    end else begin
      ph_done <= product_valid && product_last && !product_port;
      wh_done <= product_valid && product_last && product_port;
      if (product_valid) begin
        acc <= reduced;
      end
      if (product_valid && product_last) begin
        ph_done_tag <= product_tag;
      end
    end
  end

  assign ph_value = acc;
  assign wh_value = acc;

endmodule
