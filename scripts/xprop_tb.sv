`timescale 1ns/1ps

module xprop_tb;

  localparam realtime SCLK_HALF = 0.4715;
  localparam realtime FCLK_HALF = 0.4545;
  localparam realtime TCLK_HALF = 5.0;
  localparam realtime PCLK_HALF = 5.0;
  localparam int SCLK_RESET_CYCLES = 8;
  localparam int FCLK_RESET_CYCLES = 8;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam realtime RUN_TIME = 4000.0;

  // CLOCKS
  logic sclk = 1'b0;
  logic fclk = 1'b0;
  logic tclk = 1'b0;
  logic pclk = 1'b0;
  always #(SCLK_HALF) sclk = ~sclk;
  always #(FCLK_HALF) fclk = ~fclk;
  always #(TCLK_HALF) tclk = ~tclk;
  always #(PCLK_HALF) pclk = ~pclk;

  // PORTS
  logic        sclk_rst_n = 1'b0;
  logic        fclk_rst_n = 1'b0;
  logic        pclk_rst_n = 1'b0;
  logic [47:0] simd_event [4];
  logic [3:0]  simd_valid = '0;
  logic        axi_awvalid;
  logic        axi_awready = 1'b1;
  logic [47:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [3:0]  axi_awcache;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready = 1'b1;
  logic [127:0] axi_wdata;
  logic        axi_wlast;
  logic        axi_bvalid = 1'b0;
  logic        axi_bready;
  logic [1:0]  axi_bresp = 2'b00;
  logic [47:0] ts_gray = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      simd_event[n] = '0;
    end
  end

  ttu dut (
    .simd0_valid (simd_valid[0]),
    .simd0_event (simd_event[0]),
    .simd1_valid (simd_valid[1]),
    .simd1_event (simd_event[1]),
    .simd2_valid (simd_valid[2]),
    .simd2_event (simd_event[2]),
    .simd3_valid (simd_valid[3]),
    .simd3_event (simd_event[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .ts_gray     (ts_gray),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sclk        (sclk),
    .sclk_rst_n  (sclk_rst_n),
    .fclk        (fclk),
    .fclk_rst_n  (fclk_rst_n),
    .tclk        (tclk),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // RESETS AT THEIR MINIMUM LENGTH
  // Every register starts unknown. Each reset is held for exactly its minimum length in
  // its own clock, so the domains leave reset at different times.
  logic sclk_checked = 1'b0;
  logic fclk_checked = 1'b0;
  logic pclk_checked = 1'b0;

  // The design's assertions are held off until every reset has acted, because an unknown
  // synchronous reset does not disable them.
  initial begin
    $assertoff(0, dut);
    wait (sclk_checked && fclk_checked && pclk_checked);
    $asserton(0, dut);
  end

  initial begin
    repeat (SCLK_RESET_CYCLES) @(posedge sclk);
    @(negedge sclk);
    sclk_rst_n = 1'b1;
    sclk_checked = 1'b1;
  end

  initial begin
    repeat (FCLK_RESET_CYCLES) @(posedge fclk);
    @(negedge fclk);
    fclk_rst_n = 1'b1;
    fclk_checked = 1'b1;
  end

  initial begin
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    pclk_rst_n = 1'b1;
    pclk_checked = 1'b1;
  end

  // TIMESTAMP
  logic [47:0] time_count = '0;
  always @(posedge tclk) begin
    time_count <= time_count + 48'd1;
    ts_gray <= (time_count + 48'd1) ^ ((time_count + 48'd1) >> 1);
  end

  // AXI WRITE RESPONSES
  // Every burst gets an OKAY one fclk cycle after its last beat.
  int burst_count = 0;
  always @(posedge fclk) begin
    axi_bvalid <= fclk_rst_n && axi_wvalid && axi_wready && axi_wlast;
    if (axi_awvalid === 1'b1 && axi_awready) begin
      burst_count++;
    end
  end

  // APB WRITES
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A short trace with events on every SIMD, so that the crossings and the drain move.
  initial begin
    wait (pclk_checked && sclk_checked && fclk_checked);
    apb_write(12'h018, 32'd1);
    apb_write(12'h000, 32'd0);
    apb_write(12'h000, 32'd1);
    #1000.0;
    apb_write(12'h000, 32'd0);
  end

  always @(posedge sclk) begin
    for (int n = 0; n < 4; n++) begin
      simd_valid[n] <= sclk_checked && ($time % 7 == n);
      simd_event[n] <= {32'($time), 16'(n * 4)};
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  int unknown_count = 0;
  int sample_count = 0;

  task automatic note_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("%s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge fclk) begin
    if (fclk_checked) begin
      sample_count++;
      note_unknown("axi_awvalid", axi_awvalid);
      note_unknown("axi_wvalid", axi_wvalid);
      note_unknown("axi_wlast", axi_wlast);
      note_unknown("axi_bready", axi_bready);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checked) begin
      sample_count++;
      note_unknown("apb_pready", apb_pready);
      note_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // The scan outputs are tied low in the RTL, so they are known from the start.
  always @(negedge sclk) begin
    sample_count++;
    for (int k = 0; k < 8; k++) begin
      note_unknown($sformatf("scan_out[%0d]", k), scan_out[k]);
    end
  end

  // RESULT
  initial begin
    #(RUN_TIME);
    if (unknown_count == 0) begin
      $display("CHECK xprop PASS 0 unknown control outputs in %0d samples over %0.0f ns (%0d bursts)",
               sample_count, RUN_TIME, burst_count);
    end else begin
      $display("CHECK xprop FAIL %0d unknown control outputs in %0d samples over %0.0f ns (%0d bursts)",
               unknown_count, sample_count, RUN_TIME, burst_count);
    end
    $finish;
  end

endmodule
