// Unit testbench of the tap store's word check: a word written as {check, accumulator} must
// pass, and every single flip and every burst of 2 to 4 adjacent bits of it must fail,
// under every tag nibble, for random accumulators and a few fixed ones.
`timescale 1ns/1ps
module iqc_store_check_tb;
  import iqc_pkg::*;

  localparam int WORD_BITS = ACC_WIDTH + 4;

  logic [3:0]           tag;
  logic [ACC_WIDTH-1:0] write_acc;
  logic [3:0]           write_check;
  logic [ACC_WIDTH-1:0] read_acc;
  logic [3:0]           read_check;

  iqc_store_check u_write (
    .tag   (tag),
    .acc   (write_acc),
    .check (write_check)
  );

  iqc_store_check u_read (
    .tag   (tag),
    .acc   (read_acc),
    .check (read_check)
  );

  // the check as the specification states it
  function automatic logic [3:0] expected_check(input logic [3:0] tag_nibble, input logic [ACC_WIDTH-1:0] acc);
    logic [3:0] parity = '0;
    for (int position = 0; position < ACC_WIDTH; position++) begin
      parity[position % 4] ^= acc[position];
    end
    return tag_nibble ^ parity;
  endfunction

  int words = 0;
  int patterns = 0;
  int misses = 0;

  task automatic judge(input logic [WORD_BITS-1:0] word, input logic expect_pass, input string what);
    read_acc = word[ACC_WIDTH-1:0];
    #1;
    if ((word[WORD_BITS-1:ACC_WIDTH] == read_check) != expect_pass) begin
      misses++;
      if (misses <= 10) begin
        $display("STORE CHECK FAIL: tag %h, word %h: %s %s", tag, word, what, expect_pass ? "fails" : "passes");
      end
    end
  endtask

  task automatic try_word(input logic [ACC_WIDTH-1:0] acc);
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] burst;
    words++;
    for (int tag_value = 0; tag_value < 16; tag_value++) begin
      tag = 4'(tag_value);
      write_acc = acc;
      #1;
      if (write_check !== expected_check(tag, acc)) begin
        misses++;
        $display("STORE CHECK FAIL: tag %h, accumulator %h: check %h, expected %h", tag, acc, write_check,
                 expected_check(tag, acc));
      end
      word = {write_check, acc};
      judge(word, 1'b1, "the unflipped word");
      for (int length = 1; length <= 4; length++) begin
        for (int low = 0; low + length <= WORD_BITS; low++) begin
          burst = ((WORD_BITS'(1) << length) - 1) << low;
          patterns++;
          judge(word ^ burst, 1'b0, $sformatf("a flip of bits %0d to %0d", low, low + length - 1));
        end
      end
    end
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    try_word('0);
    try_word('1);
    try_word(24'h800000);
    try_word(24'h400000);
    for (int count = 0; count < 250; count++) begin
      try_word(ACC_WIDTH'($urandom));
    end
    $display("store check: %0d accumulators under 16 tags, %0d flips and bursts, %0d misses", words, patterns, misses);
    if (misses == 0 && words > 0 && patterns == words * 16 * 106) begin
      $display("STORE CHECK PASS");
    end else begin
      $display("STORE CHECK FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
