// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains      = 16;
  localparam int ExtraCycles = 96;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Both clocks run together at the 100 MHz shift rate, as from the tester.
  // Every other input stays low: with scan_en high no flop reads its D input.
  logic              clk;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;

  phlox_iq dut (
    .clk      (clk),
    .pclk     (clk),
    .rst_n    (1'b0),
    .presetn  (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  // One word a chain: bit 31 is the inversion parity, bits 30:0 the flops.
  logic [31:0] chain_word [Chains];
  int          flops      [Chains];
  bit          parity     [Chains];
  bit          history    [Chains][$];
  int          checked    [Chains];
  int          errors     [Chains];
  logic [30:0] lfsr       [Chains];

  initial begin
    string table_path;
    int    longest;
    int    cycles;
    int    failed;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    for (int k = 0; k < Chains; k++) begin
      chain_word[k] = '1;
    end
    $readmemh(table_path, chain_word);

    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (chain_word[k] === '1 || $isunknown(chain_word[k])) begin
        $fatal(1, "scan shift: chain %0d missing from %s", k, table_path);
      end
      flops[k]  = int'(chain_word[k][30:0]);
      parity[k] = chain_word[k][31];
      lfsr[k]   = 31'h1234567 + 31'(k * 7919);
      if (flops[k] > longest) begin
        longest = flops[k];
      end
    end
    cycles = longest + ExtraCycles;

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------
    // Bit t enters before rising edge t. After that edge the last flop holds
    // bit t - flops + 1, inverted once for each inverting element.
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #10;
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < Chains; k++) begin
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
        history[k].push_back(lfsr[k][0]);
        scan_in[k] = lfsr[k][0];
      end
      #5 clk = 1'b1;
      #2.5;
      for (int k = 0; k < Chains; k++) begin
        if (t >= flops[k] - 1) begin
          checked[k]++;
          if (scan_out[k] !== (history[k][t - flops[k] + 1] ^ parity[k])) begin
            if (errors[k] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", k, t,
                       scan_out[k], history[k][t - flops[k] + 1] ^ parity[k]);
            end
            errors[k]++;
          end
        end
      end
      #2.5 clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------
    failed = 0;
    for (int k = 0; k < Chains; k++) begin
      $display("scan shift: chain %2d  %5d flops  parity %0d  %5d bits checked  %5d errors",
               k, flops[k], parity[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < ExtraCycles) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, Chains);
    end
    $display("scan shift: PASS, %0d chains", Chains);
    $finish;
  end

endmodule
