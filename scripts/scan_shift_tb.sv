`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam realtime SCAN_HALF = 5.0;

  // SCAN CLOCK AND PORTS
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  ttu dut (
    .simd0_valid (1'b0),
    .simd0_event (48'd0),
    .simd1_valid (1'b0),
    .simd1_event (48'd0),
    .simd2_valid (1'b0),
    .simd2_event (48'd0),
    .simd3_valid (1'b0),
    .simd3_event (48'd0),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bresp   (2'b00),
    .ts_gray     (48'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .sclk        (1'b0),
    .sclk_rst_n  (1'b1),
    .fclk        (1'b0),
    .fclk_rst_n  (1'b1),
    .tclk        (1'b0),
    .pclk        (1'b0),
    .pclk_rst_n  (1'b1),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT AND COMPARE
  // The bit driven before rising edge n leaves chain k after CHAIN_LENGTH[k] edges,
  // inverted where the chain holds an odd number of inversions. Every flop starts
  // unknown, so a known output before that count means the chain is shorter.
  int longest = 0;
  int shortest = 1 << 30;
  int mismatches [CHAINS];
  int early_known [CHAINS];
  logic pattern [CHAINS][$];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      early_known[k] = 0;
      if (CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
      if (CHAIN_LENGTH[k] < shortest) begin
        shortest = CHAIN_LENGTH[k];
      end
    end

    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int position;
        position = edge_count - CHAIN_LENGTH[k];
        if (position < 0) begin
          if (!$isunknown(scan_out[k])) begin
            early_known[k]++;
          end
        end else if (position < PATTERN_BITS) begin
          if (scan_out[k] !== (pattern[k][position] ^ CHAIN_INVERTS[k])) begin
            mismatches[k]++;
          end
        end
        pattern[k].push_back(logic'($urandom_range(1)));
        scan_in[k] = pattern[k][edge_count];
      end
      @(negedge scan_clk);
    end

    // RESULT
    begin
      int failed_chains;
      int untied_spares;
      string figure;
      failed_chains = 0;
      figure = "";
      untied_spares = spare_flops_untied();
      $display("spare flops: %0d off the chains, %0d without their tie value", SPARE_FLOPS, untied_spares);
      if (untied_spares != 0) begin
        $error("%0d spare flops do not hold their tie value after the shift", untied_spares);
      end
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, %0d known too early", k, CHAIN_LENGTH[k],
                 CHAIN_INVERTS[k] ? "inverting" : "true", mismatches[k], PATTERN_BITS, early_known[k]);
        if (mismatches[k] != 0 || early_known[k] != 0) begin
          failed_chains++;
          $error("chain %0d does not shift", k);
        end
      end
      if (failed_chains == 0 && untied_spares == 0 && SPARE_FLOPS_ON_CHAINS > 0) begin
        $display("CHECK scan_shift PASS 8 chains of %0d to %0d flops shift %0d bits intact, %0d spare flops shift on the chains",
                 shortest, longest, PATTERN_BITS, SPARE_FLOPS_ON_CHAINS);
      end else if (failed_chains == 0 && untied_spares == 0) begin
        $display("CHECK scan_shift PASS 8 chains of %0d to %0d flops shift %0d bits intact, %0d spare flops hold their tie",
                 shortest, longest, PATTERN_BITS, SPARE_FLOPS);
      end else if (failed_chains == 0) begin
        $display("CHECK scan_shift FAIL %0d of %0d spare flops do not hold their tie", untied_spares, SPARE_FLOPS);
      end else begin
        $display("CHECK scan_shift FAIL %0d of 8 chains do not shift %0d bits intact", failed_chains, PATTERN_BITS);
      end
    end
    $finish;
  end

endmodule
