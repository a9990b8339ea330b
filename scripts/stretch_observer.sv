`timescale 1ns/1ps

module stretch_observer;

  localparam int BANKS = ttu_pkg::BUF_WORDS / 128;

  // EDGE COUNTS
  // The counts run from time zero, so that the edges of a stretch are the difference
  // between its two ends. The SRAM clocks are counted at the first macro of each bank,
  // which shares both clocks with the second.
  longint sclk_edges = 0;
  longint fclk_edges = 0;
  longint wclk_edges [BANKS];
  longint rclk_edges [BANKS];
  longint sram_wclk_edges;   // summed over the banks
  longint sram_rclk_edges;

  always @(posedge ttu_tb.dut.sclk) sclk_edges++;
  always @(posedge ttu_tb.dut.fclk) fclk_edges++;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    initial begin
      wclk_edges[b] = 0;
      rclk_edges[b] = 0;
    end
    always @(posedge ttu_tb.dut.u_buffer.g_bank[b].g_half[0].u_sram.wclk) wclk_edges[b]++;
    always @(posedge ttu_tb.dut.u_buffer.g_bank[b].g_half[0].u_sram.rclk) rclk_edges[b]++;
  end

  always_comb begin
    sram_wclk_edges = 0;
    sram_rclk_edges = 0;
    for (int b = 0; b < BANKS; b++) begin
      sram_wclk_edges += wclk_edges[b];
      sram_rclk_edges += rclk_edges[b];
    end
  end

  // REPORT
  function automatic string state_name(input logic [2:0] state);
    case (state)
      3'd0:    return "RESTART";
      3'd1:    return "IDLE";
      3'd2:    return "START";
      3'd3:    return "RUN";
      3'd4:    return "STOPPING";
      3'd5:    return "FLUSH";
      3'd6:    return "STOPPED";
      default: return $sformatf("%b", state);
    endcase
  endfunction

  function automatic string line(input string what);
    return $sformatf("OBSERVE %s %0.3f tracing=%b stopped=%b state=%s drain_idle=%b sclk_rst_n=%b fclk_rst_n=%b sclk_edges=%0d fclk_edges=%0d sram_wclk_edges=%0d sram_rclk_edges=%0d",
                     what, $realtime, ttu_tb.dut.u_buffer.tracing, ttu_tb.dut.u_buffer.stopped,
                     state_name(ttu_tb.dut.u_buffer.state), ttu_tb.dut.u_drain.idle,
                     ttu_tb.dut.sclk_rst_n, ttu_tb.dut.fclk_rst_n,
                     sclk_edges, fclk_edges, sram_wclk_edges, sram_rclk_edges);
  endfunction

  initial begin
    #0;
    $display("%s", line("begin"));
  end

  // The drain's idle flag is printed but not watched, because it changes with every burst.
  always @(ttu_tb.dut.u_buffer.tracing or ttu_tb.dut.u_buffer.stopped or ttu_tb.dut.u_buffer.state
           or ttu_tb.dut.sclk_rst_n or ttu_tb.dut.fclk_rst_n) begin
    $display("%s", line("change"));
  end

  final $display("%s", line("end"));

endmodule

bind ttu_tb stretch_observer u_stretch_observer ();
