// AES core four-state reset check
`timescale 1ns / 1ps
module tb_aes_core_x;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_rd_valid = 1'b0;
  logic [5:0]   key_rd_id = '0;
  logic         ja_valid = 1'b0;
  logic         ja_ready;
  logic         jb_valid = 1'b0;
  logic         jb_ready;
  logic         kw_valid = 1'b0;
  logic         kw_ready;
  logic [5:0]   kw_id = '0;
  logic [255:0] kw_data = '0;
  logic [2:0]   res_valid;
  logic [2:0]   res_port;
  logic [17:0]  res_tag;
  logic [8:0]   res_block;
  logic [383:0] res_data;
  logic [191:0] res_hkey;
  logic [63:0]  key_valid;
  logic         idle;
  integer       unknown = 0;
  integer       results = 0;

  mee_aes_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_rd_valid (key_rd_valid),
    .key_rd_id    (key_rd_id),
    .ja_valid     (ja_valid),
    .ja_ready     (ja_ready),
    .ja_kind      (2'd0),
    .ja_write     (1'b0),
    .ja_tag       (6'd7),
    .ja_key       (6'd3),
    .ja_major     (64'h0123456789abcdef),
    .ja_minor     (7'd5),
    .ja_addr      (34'h123456789),
    .jb_valid     (jb_valid),
    .jb_ready     (jb_ready),
    .jb_kind      (2'd2),
    .jb_tag       (6'd1),
    .jb_key       (6'd0),
    .jb_major     (64'h0),
    .jb_minor     (7'd0),
    .jb_addr      (34'h0),
    .res_valid    (res_valid),
    .res_port     (res_port),
    .res_tag      (res_tag),
    .res_block    (res_block),
    .res_data     (res_data),
    .res_hkey     (res_hkey),
    .kw_valid     (kw_valid),
    .kw_ready     (kw_ready),
    .kw_id        (kw_id),
    .kw_data      (kw_data),
    .key_valid    (key_valid),
    .idle         (idle)
  );

  always #0.4545 clk = ~clk;

  // flag any unknown control output once reset has been applied
  always @(negedge clk) begin
    if (rst_n) begin
      if ((^{ja_ready, jb_ready, kw_ready, res_valid, res_port, res_tag, res_block, key_valid, idle}) === 1'bx) begin
        if (unknown == 0) begin
          $display("aes x-check: unknown at %t: ready %b%b%b valid %b port %b tag %h block %h keys %h idle %b", $time,
                   ja_ready, jb_ready, kw_ready, res_valid, res_port, res_tag, res_block, key_valid, idle);
        end
        unknown = unknown + 1;
      end
      if (res_valid != 3'b000) begin
        results = results + 1;
      end
    end
  end

  initial begin
    $display("aes x-check: reset for 8 cycles");
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;

    $display("aes x-check: key writes");
    kw_valid = 1'b1;
    kw_id = 6'd3;
    kw_data = {64'h0, 64'h1111222233334444, 128'h000102030405060708090a0b0c0d0e0f};
    @(posedge clk);
    #0.1 kw_id = 6'd0;
    @(posedge clk);
    #0.1 kw_valid = 1'b0;

    $display("aes x-check: one line job and one record pad");
    key_rd_valid = 1'b1;
    key_rd_id = 6'd3;
    @(posedge clk);
    #0.1 key_rd_valid = 1'b0;
    jb_valid = 1'b1;
    @(posedge clk);
    #0.1 jb_valid = 1'b0;
    @(posedge clk);
    #0.1 ja_valid = 1'b1;
    @(posedge clk);
    #0.1 ja_valid = 1'b0;
    repeat (80) @(posedge clk);

    if (unknown == 0 && results > 0 && idle === 1'b1) begin
      $display("aes x-check: %0d result cycles, no unknown control output", results);
      $display("1 passed, 0 failed");
    end else begin
      $display("aes x-check: %0d unknown samples, %0d result cycles, idle %b", unknown, results, idle);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
