// AES datapath known answer
`timescale 1ns / 1ps
module tb_aes_datapath;

  localparam logic [127:0] KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              load = 1'b0;
  logic              start_next = 1'b0;
  logic              last = 1'b0;
  logic [3:0]        round = '0;
  logic [31:0]       rotated;
  logic [31:0]       key_word;
  logic [1:0][127:0] load_key;
  logic [1:0][31:0]  load_word;
  logic [1:0][127:0] round_key;
  logic [127:0]      result;
  integer            cycle;

  // prepare SubWord(RotWord(w3)) of the key as the core does
  assign rotated = {KEY[23:0], KEY[31:24]};

  for (genvar n = 0; n < 4; n++) begin : g_sbox
    mee_aes_sbox u_sbox (
      .in  (rotated[31-8*n -: 8]),
      .out (key_word[31-8*n -: 8])
    );
  end

  assign load_key = {128'h0, KEY};
  assign load_word = {32'h0, key_word};

  mee_aes_key_expand u_key_expand (
    .clk       (clk),
    .load      (load),
    .load_key  (load_key),
    .load_word (load_word),
    .round     (round),
    .round_key (round_key)
  );

  mee_aes_round u_round (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_block   (PLAIN ^ KEY),
    .load_context (1'b0),
    .start_next   (start_next),
    .last         (last),
    .round_key_0  (round_key[0]),
    .round_key_1  (round_key[1]),
    .result       (result)
  );

  always #0.4545 clk = ~clk;

  // run one block in the even phase of a batch
  initial begin
    $display("aes datapath: FIPS-197 C.1 key and plaintext");
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (cycle = 0; cycle <= 20; cycle = cycle + 1) begin
      load = cycle == 0;
      start_next = cycle == 0;
      last = cycle == 20;
      round = 4'((cycle + 1) / 2);
      @(posedge clk);
      #0.1;
    end
    if (result === CIPHER) begin
      $display("aes datapath: ciphertext %h", result);
      $display("1 passed, 0 failed");
    end else begin
      $display("aes datapath: ciphertext %h, expected %h", result, CIPHER);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
