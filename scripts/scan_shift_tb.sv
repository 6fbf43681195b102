`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 100000;
  localparam int EXTRA_CYCLES = 256;   // pattern bits compared at the scan outputs

  // CLOCK
  // Shift mode runs both clocks at 10 ns. The cell models have no delay, and flops start from random values.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  ustka_attn dut (
    .core_clk (clock),
    .ring_clk (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  attn_tile dut (
    .core_clk (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAIN TABLE
  // One line per chain from the layout: scan input, scan output, flops, and inversions along the chain.
  int    length [CHAINS];
  bit    invert [CHAINS];
  string chain_file;
  int    longest = 0;

  initial begin
    int    stream;
    int    count;
    string in_port;
    string out_port;
    int    inversions;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE");
    stream = $fopen(chain_file, "r");
    if (stream == 0)
      $fatal(1, "cannot read %s", chain_file);
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(stream, "%s %s %d %d\n", in_port, out_port, length[c], inversions);
      if (count != 4 || length[c] < 1 || length[c] > MAX_LENGTH)
        $fatal(1, "%s: line %0d is not a chain", chain_file, c + 1);
      invert[c] = inversions[0];
      if (length[c] > longest)
        longest = length[c];
      $display("chain %0d: %0d flops, %0d inversions", c, length[c], inversions);
    end
    $fclose(stream);
  end

  // PATTERN
  // A PRBS31 sequence for each chain, from its own seed.
  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][MAX_LENGTH + EXTRA_CYCLES];

  initial
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 31'h1234567 + 31'(c) * 31'h9e3779b;

  // SHIFT
  // The input bit set after falling edge n is sampled on the next rising edge and must reach the scan output
  // after exactly length rising edges, so it is compared after falling edge n + length.
  int cycle = 0;
  int errors = 0;
  int compared = 0;

  always @(negedge clock) begin
    if (longest > 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + EXTRA_CYCLES) begin
          compared++;
          if (scan_out[c] !== (sent[c][cycle - length[c]] ^ invert[c])) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                       sent[c][cycle - length[c]] ^ invert[c]);
          end
        end
        scan_in[c] = lfsr[c][30];
        sent[c][cycle] = lfsr[c][30];
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
      end
      cycle++;
      if (cycle == longest + EXTRA_CYCLES) begin
        $display("compared %0d scan output bits over %0d cycles", compared, cycle);
        if (errors == 0 && compared == CHAINS * EXTRA_CYCLES)
          $display("SCAN SHIFT PASS");
        else
          $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
        $finish;
      end
    end
  end

endmodule
