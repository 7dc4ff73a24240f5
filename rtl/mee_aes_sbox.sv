// AES S-box
module mee_aes_sbox (
  input  logic [7:0] in,
  output logic [7:0] out
);

  logic [8:0] high_term;
  logic [8:0] low_term;
  logic [8:0] norm_product;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [8:0] inverse_term;
  logic [8:0] high_product;
  logic [8:0] low_product;

  // The tower field uses normal bases throughout (W = 8'hbc, N = W, nu = 8'hec in the AES polynomial basis).
  // The change of basis is folded into the nine Karatsuba operands of each half to keep every multiplier
  // input within three XOR levels. The chained form is smaller but leaves stage A without margin.

  // form the terms of the high half
  assign high_term[0] = in[0];
  assign high_term[1] = in[7] ^ in[4] ^ in[3] ^ in[1] ^ in[0];
  assign high_term[2] = in[7] ^ in[4] ^ in[3] ^ in[1];
  assign high_term[3] = in[6] ^ in[3] ^ in[2] ^ in[1] ^ in[0];
  assign high_term[4] = in[6] ^ in[5] ^ in[0];
  assign high_term[5] = in[5] ^ in[3] ^ in[2] ^ in[1];
  assign high_term[6] = in[6] ^ in[3] ^ in[2] ^ in[1];
  assign high_term[7] = in[7] ^ in[6] ^ in[5] ^ in[4] ^ in[3] ^ in[1];
  assign high_term[8] = in[7] ^ in[5] ^ in[4] ^ in[2];

  // form the terms of the low half
  assign low_term[0] = in[6] ^ in[5] ^ in[4] ^ in[0];
  assign low_term[1] = in[7] ^ in[6] ^ in[5] ^ in[2] ^ in[1] ^ in[0];
  assign low_term[2] = in[7] ^ in[4] ^ in[2] ^ in[1];
  assign low_term[3] = in[7] ^ in[6] ^ in[5] ^ in[0];
  assign low_term[4] = in[6] ^ in[5] ^ in[1] ^ in[0];
  assign low_term[5] = in[7] ^ in[1];
  assign low_term[6] = in[7] ^ in[4];
  assign low_term[7] = in[7] ^ in[2];
  assign low_term[8] = in[4] ^ in[2];

  // multiply the halves
  assign norm_product = high_term & low_term;

  // add the squared and scaled sum
  assign norm[3] = norm_product[7] ^ norm_product[6] ^ norm_product[2] ^ norm_product[0] ^ in[6] ^ in[5] ^ in[4] ^ in[3] ^ in[2] ^ in[1];
  assign norm[2] = norm_product[8] ^ norm_product[6] ^ norm_product[2] ^ norm_product[1] ^ in[7] ^ in[6] ^ in[4] ^ in[3] ^ in[2] ^ in[1];
  assign norm[1] = norm_product[7] ^ norm_product[6] ^ norm_product[5] ^ norm_product[3] ^ in[7] ^ in[5] ^ in[3] ^ in[2] ^ in[1];
  assign norm[0] = norm_product[8] ^ norm_product[6] ^ norm_product[5] ^ norm_product[4] ^ in[7] ^ in[5] ^ in[3] ^ in[2];

  // invert in GF(2^4)
  always_comb begin
    case (norm)
      4'h0: norm_inverse = 4'h0;
      4'h1: norm_inverse = 4'h4;
      4'h2: norm_inverse = 4'hc;
      4'h3: norm_inverse = 4'h8;
      4'h4: norm_inverse = 4'h1;
      4'h5: norm_inverse = 4'ha;
      4'h6: norm_inverse = 4'he;
      4'h7: norm_inverse = 4'hd;
      4'h8: norm_inverse = 4'h3;
      4'h9: norm_inverse = 4'hb;
      4'ha: norm_inverse = 4'h5;
      4'hb: norm_inverse = 4'h9;
      4'hc: norm_inverse = 4'h2;
      4'hd: norm_inverse = 4'h7;
      4'he: norm_inverse = 4'h6;
      4'hf: norm_inverse = 4'hf;
    endcase
  end

  // form the terms of the inverse
  assign inverse_term[0] = norm_inverse[3];
  assign inverse_term[1] = norm_inverse[2];
  assign inverse_term[2] = norm_inverse[3] ^ norm_inverse[2];
  assign inverse_term[3] = norm_inverse[1];
  assign inverse_term[4] = norm_inverse[0];
  assign inverse_term[5] = norm_inverse[1] ^ norm_inverse[0];
  assign inverse_term[6] = norm_inverse[3] ^ norm_inverse[1];
  assign inverse_term[7] = norm_inverse[2] ^ norm_inverse[0];
  assign inverse_term[8] = norm_inverse[3] ^ norm_inverse[2] ^ norm_inverse[1] ^ norm_inverse[0];

  // multiply both halves by the inverse
  assign high_product = high_term & inverse_term;
  assign low_product = low_term & inverse_term;

  // map back with the affine transform
  assign out[7] = high_product[8] ^ high_product[6] ^ high_product[5] ^ high_product[4] ^ low_product[8] ^ low_product[6] ^ low_product[2] ^ low_product[1];
  assign out[6] = ~(high_product[8] ^ high_product[6] ^ high_product[2] ^ high_product[1] ^ low_product[8] ^ low_product[6] ^ low_product[2] ^ low_product[1]);
  assign out[5] = ~(high_product[7] ^ high_product[6] ^ high_product[2] ^ high_product[0] ^ low_product[7] ^ low_product[6] ^ low_product[5] ^ low_product[3]);
  assign out[4] = high_product[5] ^ high_product[4] ^ high_product[2] ^ high_product[1] ^ low_product[8] ^ low_product[6] ^ low_product[2] ^ low_product[1];
  assign out[3] = high_product[4] ^ high_product[3] ^ high_product[1] ^ high_product[0] ^ low_product[8] ^ low_product[6] ^ low_product[2] ^ low_product[1];
  assign out[2] = high_product[8] ^ high_product[7] ^ high_product[5] ^ high_product[4] ^ high_product[2] ^ high_product[0] ^ low_product[8] ^ low_product[6] ^ low_product[5] ^ low_product[3] ^ low_product[1] ^ low_product[0];
  assign out[1] = ~(high_product[8] ^ high_product[7] ^ high_product[4] ^ high_product[3] ^ low_product[8] ^ low_product[6] ^ low_product[5] ^ low_product[4]);
  assign out[0] = ~(high_product[5] ^ high_product[3] ^ high_product[2] ^ high_product[0] ^ low_product[8] ^ low_product[6] ^ low_product[5] ^ low_product[4]);

endmodule
