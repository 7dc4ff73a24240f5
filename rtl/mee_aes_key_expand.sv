// AES key expander
module mee_aes_key_expand (
  input  logic               clk,
  input  logic               load,
  input  logic [1:0][127:0]  load_key,
  input  logic [1:0][31:0]   load_word,
  input  logic [3:0]         round,
  output logic [1:0][127:0]  round_key
);

  logic [7:0] round_constant;

  // look up the constant of the round that stage B produces
  always_comb begin
    case (round)
      4'd1: round_constant = 8'h01;
      4'd2: round_constant = 8'h02;
      4'd3: round_constant = 8'h04;
      4'd4: round_constant = 8'h08;
      4'd5: round_constant = 8'h10;
      4'd6: round_constant = 8'h20;
      4'd7: round_constant = 8'h40;
      4'd8: round_constant = 8'h80;
      4'd9: round_constant = 8'h1b;
      4'd10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  for (genvar path = 0; path < 2; path++) begin : g_path
    logic [127:0] stage_key;
    logic [31:0]  stage_word;
    logic [31:0]  rotated;
    logic [31:0]  substituted;
    logic [31:0]  mixed_word;
    logic [31:0]  word_0;
    logic [31:0]  word_1;
    logic [31:0]  word_2;
    logic [31:0]  word_3;
    logic [127:0] next_key;

    // stage A: SubWord(RotWord(w3)) of the current round key
    assign rotated = {round_key[path][23:0], round_key[path][31:24]};

    for (genvar n = 0; n < 4; n++) begin : g_sbox
      mee_aes_sbox u_sbox (
        .in  (rotated[31-8*n -: 8]),
        .out (substituted[31-8*n -: 8])
      );
    end

    // A load brings its own SubWord value, so that the new context skips the S-box in the fill cycle.
    always_ff @(posedge clk) begin
      stage_key <= load ? load_key[path] : round_key[path];
      stage_word <= load ? load_word[path] : substituted;
    end

    // stage B: word chain
    assign mixed_word = stage_word ^ {round_constant, 24'h000000};
    assign word_0 = stage_key[127:96] ^ mixed_word;
    assign word_1 = stage_key[95:64] ^ word_0;
    assign word_2 = stage_key[63:32] ^ word_1;
    assign word_3 = stage_key[31:0] ^ word_2;
    assign next_key = {word_0, word_1, word_2, word_3};

    always_ff @(posedge clk) begin
      round_key[path] <= next_key;
    end
  end

endmodule
