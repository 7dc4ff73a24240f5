// AES round unit
module mee_aes_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] load_block,
  input  logic         load_context,
  input  logic         start_next,
  input  logic         last,
  input  logic [127:0] round_key_0,
  input  logic [127:0] round_key_1,
  output logic [127:0] result
);

  logic [7:0]   start;
  logic [127:0] loaded_block;
  logic         loaded_context;
  logic [127:0] stage_in;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] stage_a_block;
  logic         stage_a_context;
  logic [127:0] mixed;
  logic [127:0] round_key;
  logic [127:0] stage_b_block;
  logic         stage_b_context;

  function automatic logic [7:0] double(input logic [7:0] value);
    double = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // The core drives load_block every cycle and raises start in the cycle after a fill, so the load register needs
  // no enable.
  always_ff @(posedge clk) begin
    loaded_block <= load_block;
    loaded_context <= load_context;
  end

  // Register the start select once for each pair of S-boxes, and keep the copies from being merged. A single start
  // register, which synthesis shared between the units, took a fifth of the cycle in buffering.
  for (genvar copy = 0; copy < 8; copy++) begin : g_start
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        start[copy] <= 1'b0;
      end else begin
        start[copy] <= start_next;
      end
    end

    assign stage_in[127-16*copy -: 16] = start[copy] ? loaded_block[127-16*copy -: 16] : stage_b_block[127-16*copy -: 16];
  end

  // stage A: SubBytes and ShiftRows
  for (genvar n = 0; n < 16; n++) begin : g_sbox
    mee_aes_sbox u_sbox (
      .in  (stage_in[127-8*n -: 8]),
      .out (substituted[127-8*n -: 8])
    );
  end

  for (genvar row = 0; row < 4; row++) begin : g_shift_row
    for (genvar column = 0; column < 4; column++) begin : g_shift_column
      assign shifted[127-8*(row+4*column) -: 8] = substituted[127-8*(row+4*((column+row)%4)) -: 8];
    end
  end

  always_ff @(posedge clk) begin
    stage_a_block <= shifted;
    stage_a_context <= start[0] ? loaded_context : stage_b_context;
  end

  // stage B: MixColumns and AddRoundKey
  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [31:0] product;

    assign a0 = stage_a_block[127-32*column -: 8];
    assign a1 = stage_a_block[119-32*column -: 8];
    assign a2 = stage_a_block[111-32*column -: 8];
    assign a3 = stage_a_block[103-32*column -: 8];
    assign product[31:24] = double(a0) ^ double(a1) ^ a1 ^ a2 ^ a3;
    assign product[23:16] = a0 ^ double(a1) ^ double(a2) ^ a2 ^ a3;
    assign product[15:8] = a0 ^ a1 ^ double(a2) ^ double(a3) ^ a3;
    assign product[7:0] = double(a0) ^ a0 ^ a1 ^ a2 ^ double(a3);
    assign mixed[127-32*column -: 32] = last ? stage_a_block[127-32*column -: 32] : product;
  end

  assign round_key = stage_a_context ? round_key_1 : round_key_0;

  always_ff @(posedge clk) begin
    stage_b_block <= mixed ^ round_key;
    stage_b_context <= stage_a_context;
  end

  assign result = stage_b_block;

endmodule
