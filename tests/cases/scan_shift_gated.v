// Scan netlist whose chain 5 is clocked through a clock gate that shift mode leaves closed.
module ttu (simd0_valid, simd0_event, simd1_valid, simd1_event, simd2_valid, simd2_event,
  simd3_valid, simd3_event, axi_awvalid, axi_awready, axi_awaddr, axi_awlen, axi_awcache,
  axi_awprot, axi_wvalid, axi_wready, axi_wdata, axi_wlast, axi_bvalid, axi_bready, axi_bresp,
  ts_gray, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready,
  apb_pslverr, sclk, sclk_rst_n, fclk, fclk_rst_n, tclk, pclk, pclk_rst_n, scan_clk, scan_mode,
  scan_en, scan_in, scan_out);
 input simd0_valid, simd1_valid, simd2_valid, simd3_valid;
 input [47:0] simd0_event, simd1_event, simd2_event, simd3_event;
 output axi_awvalid, axi_wvalid, axi_wlast, axi_bready;
 input axi_awready, axi_wready, axi_bvalid;
 output [47:0] axi_awaddr;
 output [7:0] axi_awlen;
 output [3:0] axi_awcache;
 output [2:0] axi_awprot;
 output [127:0] axi_wdata;
 input [1:0] axi_bresp;
 input [47:0] ts_gray;
 input apb_psel, apb_penable, apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready, apb_pslverr;
 input sclk, sclk_rst_n, fclk, fclk_rst_n, tclk, pclk, pclk_rst_n;
 input scan_clk, scan_mode, scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(scan_clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R first_0 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
 SDFHx1_ASAP7_75t_R second_0 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_0), .QN(end_0));
 BUFx2_ASAP7_75t_R out_0 (.A(end_0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R first_1 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link_1));
 SDFHx1_ASAP7_75t_R second_1 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_1), .QN(end_1));
 BUFx2_ASAP7_75t_R out_1 (.A(end_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R first_2 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
 SDFHx1_ASAP7_75t_R second_2 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_2), .QN(end_2));
 BUFx2_ASAP7_75t_R out_2 (.A(end_2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R first_3 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link_3));
 SDFHx1_ASAP7_75t_R second_3 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_3), .QN(end_3));
 BUFx2_ASAP7_75t_R out_3 (.A(end_3), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R first_4 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(link_4));
 SDFHx1_ASAP7_75t_R second_4 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_4), .QN(end_4));
 BUFx2_ASAP7_75t_R out_4 (.A(end_4), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R first_5 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link_5));
 SDFHx1_ASAP7_75t_R second_5 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(link_5), .QN(end_5));
 BUFx2_ASAP7_75t_R out_5 (.A(end_5), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R first_6 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(link_6));
 SDFHx1_ASAP7_75t_R second_6 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_6), .QN(end_6));
 BUFx2_ASAP7_75t_R out_6 (.A(end_6), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R first_7 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(link_7));
 SDFHx1_ASAP7_75t_R second_7 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(link_7), .QN(end_7));
 BUFx2_ASAP7_75t_R out_7 (.A(end_7), .Y(scan_out[7]));
endmodule
