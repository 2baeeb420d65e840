// Drives random bits into every scan line and checks what comes out of each.
module scan_flush #(
  parameter int LINES = 4
) (
  input  logic clk,
  output logic [LINES-1:0] scan_in,
  input  logic [LINES-1:0] scan_out
);

  localparam int ERROR_LIMIT = 10;         // mismatches printed per line

  logic [31:0] line_words [LINES];         // bit 31 inverts, bits 30:0 count flops
  int length [LINES];
  logic invert [LINES];
  int mismatches [LINES];
  int checked [LINES];
  logic [LINES-1:0] sent [];
  int longest;
  int cycles;
  int failed_lines;
  string path;

  initial begin
    scan_in = '0;

    // LINE TABLE
    if (!$value$plusargs("lines=%s", path)) begin
      $fatal(1, "no +lines=FILE given");
    end
    $readmemh(path, line_words);
    longest = 0;
    for (int line = 0; line < LINES; line++) begin
      if ($isunknown(line_words[line])) begin
        $fatal(1, "%s has no entry for line %0d", path, line);
      end
      length[line] = int'(line_words[line][30:0]);
      invert[line] = line_words[line][31];
      mismatches[line] = 0;
      checked[line] = 0;
      if (length[line] > longest) begin
        longest = length[line];
      end
    end

    // Twice the longest line fills every line with the pattern and shifts all of it out again.
    cycles = 2 * longest + 64;
    sent = new[cycles];

    // SHIFT
    for (int shift = 0; shift < cycles; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
        for (int line = 0; line < LINES; line++) begin
          if (shift >= length[line]) begin
            logic expected;
            expected = sent[shift - length[line]][line] ^ invert[line];
            checked[line]++;
            if (scan_out[line] !== expected) begin
              mismatches[line]++;
              if (mismatches[line] <= ERROR_LIMIT) begin
                $display("scan_out[%0d] mismatch at shift %0d: %b, expected %b", line, shift, scan_out[line],
                         expected);
              end
            end
          end
        end
      end
      sent[shift] = LINES'({$urandom, $urandom});
      scan_in = sent[shift];
    end

    // SUMMARY
    failed_lines = 0;
    for (int line = 0; line < LINES; line++) begin
      $display("line %0d: %0d flops, %s, %0d bits checked, %0d mismatches", line, length[line],
               invert[line] ? "inverting" : "not inverting", checked[line], mismatches[line]);
      if (mismatches[line] != 0) begin
        failed_lines++;
      end
    end
    if (failed_lines != 0) begin
      $error("FLUSH FAIL: %0d of %0d lines", failed_lines, LINES);
    end else begin
      $display("FLUSH PASS: %0d lines, %0d shifts", LINES, cycles);
    end
    $finish;
  end

endmodule
