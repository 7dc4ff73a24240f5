// AES S-box exhaustive check
`timescale 1ns / 1ps
module tb_aes_sbox;

  // FIPS-197 S-box, row x of the table in line x
  localparam logic [2047:0] TABLE = {
    128'h637c777bf26b6fc53001672bfed7ab76,
    128'hca82c97dfa5947f0add4a2af9ca472c0,
    128'hb7fd9326363ff7cc34a5e5f171d83115,
    128'h04c723c31896059a071280e2eb27b275,
    128'h09832c1a1b6e5aa0523bd6b329e32f84,
    128'h53d100ed20fcb15b6acbbe394a4c58cf,
    128'hd0efaafb434d338545f9027f503c9fa8,
    128'h51a3408f929d38f5bcb6da2110fff3d2,
    128'hcd0c13ec5f974417c4a77e3d645d1973,
    128'h60814fdc222a908846eeb814de5e0bdb,
    128'he0323a0a4906245cc2d3ac629195e479,
    128'he7c8376d8dd54ea96c56f4ea657aae08,
    128'hba78252e1ca6b4c6e8dd741f4bbd8b8a,
    128'h703eb5664803f60e613557b986c11d9e,
    128'he1f8981169d98e949b1e87e9ce5528df,
    128'h8ca1890dbfe6426841992d0fb054bb16
  };

  logic [7:0] value;
  logic [7:0] result;
  logic [7:0] expected;
  integer     errors;

  mee_aes_sbox u_sbox (
    .in  (value),
    .out (result)
  );

  initial begin
    errors = 0;
    $display("aes sbox: checking all 256 inputs against the FIPS-197 table");

    // apply every input and compare
    for (int n = 0; n < 256; n++) begin
      value = n[7:0];
      expected = TABLE[2047-8*n -: 8];
      #1;
      if (result !== expected) begin
        errors = errors + 1;
        if (errors <= 8) begin
          $display("aes sbox: S(%h) = %h, expected %h", value, result, expected);
        end
      end
    end

    // report
    if (errors == 0) begin
      $display("aes sbox: 256 inputs match");
      $display("1 passed, 0 failed");
    end else begin
      $display("aes sbox: %0d of 256 inputs differ", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
