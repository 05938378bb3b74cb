// Either level's netlist behind one set of test pins, with every other input held idle
module netlist_harness #(
  parameter int TOP = 1
) (
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic [19:0] mbist_pass,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  output logic [3:0]  hreadyout,
  output logic [3:0]  hresp,
  output logic [16:0] flash_addr,
  output logic        flash_rd,
  output logic        demand_valid,
  output logic [16:0] demand_line,
  output logic        prefetch_valid,
  output logic [16:0] prefetch_line,
  output logic        ctl_done
);

  generate
    if (TOP) begin : g_top
      creamery_fra dut (
        .clk            (clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .ahb0_hsel      (1'b0),
        .ahb0_haddr     (19'd0),
        .ahb0_htrans    (2'd0),
        .ahb0_hwrite    (1'b0),
        .ahb0_hburst    (3'd0),
        .ahb0_hready    (1'b1),
        .ahb0_hrdata    (),
        .ahb0_hreadyout (hreadyout[0]),
        .ahb0_hresp     (hresp[0]),
        .ahb1_hsel      (1'b0),
        .ahb1_haddr     (19'd0),
        .ahb1_htrans    (2'd0),
        .ahb1_hwrite    (1'b0),
        .ahb1_hburst    (3'd0),
        .ahb1_hready    (1'b1),
        .ahb1_hrdata    (),
        .ahb1_hreadyout (hreadyout[1]),
        .ahb1_hresp     (hresp[1]),
        .ahb2_hsel      (1'b0),
        .ahb2_haddr     (19'd0),
        .ahb2_htrans    (2'd0),
        .ahb2_hwrite    (1'b0),
        .ahb2_hburst    (3'd0),
        .ahb2_hready    (1'b1),
        .ahb2_hrdata    (),
        .ahb2_hreadyout (hreadyout[2]),
        .ahb2_hresp     (hresp[2]),
        .ahb3_hsel      (1'b0),
        .ahb3_haddr     (19'd0),
        .ahb3_htrans    (2'd0),
        .ahb3_hwrite    (1'b0),
        .ahb3_hburst    (3'd0),
        .ahb3_hready    (1'b1),
        .ahb3_hrdata    (),
        .ahb3_hreadyout (hreadyout[3]),
        .ahb3_hresp     (hresp[3]),
        .flash_addr     (flash_addr),
        .flash_rd       (flash_rd),
        .flash_rdata    ({288{1'b1}}),
        .link_valid     (link_valid),
        .link_data      (link_data),
        .link_ready     (link_ready),
        .mbist_en       (mbist_en),
        .mbist_done     (mbist_done),
        .mbist_pass     (mbist_pass),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );

      assign demand_valid   = 1'b0;
      assign demand_line    = 17'd0;
      assign prefetch_valid = 1'b0;
      assign prefetch_line  = 17'd0;
      assign ctl_done       = 1'b0;
    end else begin : g_port
      fra_port dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .ahb_hsel            (1'b0),
        .ahb_haddr           (19'd0),
        .ahb_htrans          (2'd0),
        .ahb_hwrite          (1'b0),
        .ahb_hburst          (3'd0),
        .ahb_hready          (1'b1),
        .ahb_hrdata          (),
        .ahb_hreadyout       (hreadyout[0]),
        .ahb_hresp           (hresp[0]),
        .req_demand_valid    (demand_valid),
        .req_demand_line     (demand_line),
        .req_demand_ack      (1'b0),
        .req_prefetch_valid  (prefetch_valid),
        .req_prefetch_line   (prefetch_line),
        .req_prefetch_ack    (1'b0),
        .fill_valid          (1'b0),
        .fill_line           (17'd0),
        .fill_data           ({256{1'b1}}),
        .fill_error          (4'd0),
        .ctl_invalidate      (1'b0),
        .ctl_sector          (8'd0),
        .ctl_done            (ctl_done),
        .ctl_cache_enable    (1'b1),
        .ctl_prefetch_enable (1'b1),
        .mbist_en            (mbist_en),
        .mbist_done          (mbist_done),
        .mbist_pass          (mbist_pass[4:0]),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[5:0]),
        .scan_out            (scan_out[5:0])
      );

      assign scan_out[27:6]   = 22'd0;
      assign mbist_pass[19:5] = 15'd0;
      assign link_ready       = 1'b0;
      assign hreadyout[3:1]   = 3'd0;
      assign hresp[3:1]       = 3'd0;
      assign flash_addr       = 17'd0;
      assign flash_rd         = 1'b0;
    end
  endgenerate

endmodule
