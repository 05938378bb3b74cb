// Creamery-FRA top level: four port partitions around the flash read path.
//
// The partitions raise demand and prefetch requests, the arbiter launches one flash read at a
// time, and the decoded line is broadcast on the fill bus to every partition. The command link
// suspends and resumes reads, invalidates a sector in every partition and sets the wait states,
// cache enable and prefetch enables. A clock mux, the reset synchronizer and the MBIST scheduler
// serve all partitions.
module creamery_fra (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,

  // masters
  input  logic         ahb0_hsel,
  input  logic [21:3]  ahb0_haddr,
  input  logic [1:0]   ahb0_htrans,
  input  logic         ahb0_hwrite,
  input  logic [2:0]   ahb0_hburst,
  input  logic         ahb0_hready,
  output logic [63:0]  ahb0_hrdata,
  output logic         ahb0_hreadyout,
  output logic         ahb0_hresp,

  input  logic         ahb1_hsel,
  input  logic [21:3]  ahb1_haddr,
  input  logic [1:0]   ahb1_htrans,
  input  logic         ahb1_hwrite,
  input  logic [2:0]   ahb1_hburst,
  input  logic         ahb1_hready,
  output logic [63:0]  ahb1_hrdata,
  output logic         ahb1_hreadyout,
  output logic         ahb1_hresp,

  input  logic         ahb2_hsel,
  input  logic [21:3]  ahb2_haddr,
  input  logic [1:0]   ahb2_htrans,
  input  logic         ahb2_hwrite,
  input  logic [2:0]   ahb2_hburst,
  input  logic         ahb2_hready,
  output logic [63:0]  ahb2_hrdata,
  output logic         ahb2_hreadyout,
  output logic         ahb2_hresp,

  input  logic         ahb3_hsel,
  input  logic [21:3]  ahb3_haddr,
  input  logic [1:0]   ahb3_htrans,
  input  logic         ahb3_hwrite,
  input  logic [2:0]   ahb3_hburst,
  input  logic         ahb3_hready,
  output logic [63:0]  ahb3_hrdata,
  output logic         ahb3_hreadyout,
  output logic         ahb3_hresp,

  // flash
  output logic [16:0]  flash_addr,
  output logic         flash_rd,
  input  logic [287:0] flash_rdata,

  // command link
  input  logic         link_valid,
  input  logic [31:0]  link_data,
  output logic         link_ready,

  // test
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic [19:0]  mbist_pass,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  logic             core_clk;
  logic             core_rst_n;

  logic [3:0]       demand_valid;
  logic [3:0][16:0] demand_line;
  logic [3:0]       demand_ack;
  logic [3:0]       prefetch_valid;
  logic [3:0][16:0] prefetch_line;
  logic [3:0]       prefetch_ack;

  logic             launch_free;
  logic             launch_enable;
  logic             launch_hold;
  logic             launch;
  logic [16:0]      launch_line;
  logic [3:0]       wait_states;
  logic             array_active;
  logic             array_busy;
  logic             input_valid;
  logic [16:0]      input_line;
  logic             block_valid;
  logic [7:0]       block_sector;

  logic             fill_valid;
  logic [16:0]      fill_line;
  logic [255:0]     fill_data;
  logic [3:0]       fill_error;

  logic             ctl_invalidate;
  logic [7:0]       ctl_sector;
  logic [3:0]       ctl_done;
  logic             ctl_cache_enable;
  logic [3:0]       ctl_prefetch_enable;

  logic             port_mbist_en;
  logic [3:0]       port_mbist_done;
  logic [19:0]      port_mbist_pass;

  // clock and reset
  fra_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  fra_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // command link
  fra_link u_link (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .link_valid          (link_valid),
    .link_data           (link_data),
    .link_ready          (link_ready),
    .array_active        (array_active),
    .array_busy          (array_busy),
    .array_sector        (flash_addr[16:9]),
    .input_valid         (input_valid),
    .input_sector        (input_line[16:9]),
    .launch_hold         (launch_hold),
    .block_valid         (block_valid),
    .block_sector        (block_sector),
    .wait_states         (wait_states),
    .ctl_invalidate      (ctl_invalidate),
    .ctl_sector          (ctl_sector),
    .ctl_done            (ctl_done),
    .ctl_cache_enable    (ctl_cache_enable),
    .ctl_prefetch_enable (ctl_prefetch_enable)
  );

  // arbiter
  assign launch_enable = launch_free & ~launch_hold;

  fra_arbiter u_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .demand_valid   (demand_valid),
    .demand_line    (demand_line),
    .prefetch_valid (prefetch_valid),
    .prefetch_line  (prefetch_line),
    .demand_ack     (demand_ack),
    .prefetch_ack   (prefetch_ack),
    .launch_enable  (launch_enable),
    .launch         (launch),
    .launch_line    (launch_line),
    .array_busy     (array_busy),
    .array_line     (flash_addr),
    .input_valid    (input_valid),
    .input_line     (input_line),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .block_valid    (block_valid),
    .block_sector   (block_sector)
  );

  // flash read path
  fra_flash_port u_flash_port (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .launch       (launch),
    .launch_line  (launch_line),
    .wait_states  (wait_states),
    .launch_free  (launch_free),
    .flash_addr   (flash_addr),
    .flash_rd     (flash_rd),
    .flash_rdata  (flash_rdata),
    .array_active (array_active),
    .array_busy   (array_busy),
    .input_valid  (input_valid),
    .input_line   (input_line),
    .fill_valid   (fill_valid),
    .fill_line    (fill_line),
    .fill_data    (fill_data),
    .fill_error   (fill_error)
  );

  // MBIST
  fra_mbist_scheduler u_mbist_scheduler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mbist_en        (mbist_en),
    .port_mbist_en   (port_mbist_en),
    .port_mbist_done (port_mbist_done),
    .port_mbist_pass (port_mbist_pass),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass)
  );

  // The flow stitches the top's own chains on scan_in[27:24].
  assign scan_out[27:24] = 4'b0000;

  // port partitions
  fra_port u_port0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ahb_hsel            (ahb0_hsel),
    .ahb_haddr           (ahb0_haddr),
    .ahb_htrans          (ahb0_htrans),
    .ahb_hwrite          (ahb0_hwrite),
    .ahb_hburst          (ahb0_hburst),
    .ahb_hready          (ahb0_hready),
    .ahb_hrdata          (ahb0_hrdata),
    .ahb_hreadyout       (ahb0_hreadyout),
    .ahb_hresp           (ahb0_hresp),
    .req_demand_valid    (demand_valid[0]),
    .req_demand_line     (demand_line[0]),
    .req_demand_ack      (demand_ack[0]),
    .req_prefetch_valid  (prefetch_valid[0]),
    .req_prefetch_line   (prefetch_line[0]),
    .req_prefetch_ack    (prefetch_ack[0]),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .ctl_invalidate      (ctl_invalidate),
    .ctl_sector          (ctl_sector),
    .ctl_done            (ctl_done[0]),
    .ctl_cache_enable    (ctl_cache_enable),
    .ctl_prefetch_enable (ctl_prefetch_enable[0]),
    .mbist_en            (port_mbist_en),
    .mbist_done          (port_mbist_done[0]),
    .mbist_pass          (port_mbist_pass[4:0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:0]),
    .scan_out            (scan_out[5:0])
  );

  fra_port u_port1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ahb_hsel            (ahb1_hsel),
    .ahb_haddr           (ahb1_haddr),
    .ahb_htrans          (ahb1_htrans),
    .ahb_hwrite          (ahb1_hwrite),
    .ahb_hburst          (ahb1_hburst),
    .ahb_hready          (ahb1_hready),
    .ahb_hrdata          (ahb1_hrdata),
    .ahb_hreadyout       (ahb1_hreadyout),
    .ahb_hresp           (ahb1_hresp),
    .req_demand_valid    (demand_valid[1]),
    .req_demand_line     (demand_line[1]),
    .req_demand_ack      (demand_ack[1]),
    .req_prefetch_valid  (prefetch_valid[1]),
    .req_prefetch_line   (prefetch_line[1]),
    .req_prefetch_ack    (prefetch_ack[1]),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .ctl_invalidate      (ctl_invalidate),
    .ctl_sector          (ctl_sector),
    .ctl_done            (ctl_done[1]),
    .ctl_cache_enable    (ctl_cache_enable),
    .ctl_prefetch_enable (ctl_prefetch_enable[1]),
    .mbist_en            (port_mbist_en),
    .mbist_done          (port_mbist_done[1]),
    .mbist_pass          (port_mbist_pass[9:5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:6]),
    .scan_out            (scan_out[11:6])
  );

  fra_port u_port2 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ahb_hsel            (ahb2_hsel),
    .ahb_haddr           (ahb2_haddr),
    .ahb_htrans          (ahb2_htrans),
    .ahb_hwrite          (ahb2_hwrite),
    .ahb_hburst          (ahb2_hburst),
    .ahb_hready          (ahb2_hready),
    .ahb_hrdata          (ahb2_hrdata),
    .ahb_hreadyout       (ahb2_hreadyout),
    .ahb_hresp           (ahb2_hresp),
    .req_demand_valid    (demand_valid[2]),
    .req_demand_line     (demand_line[2]),
    .req_demand_ack      (demand_ack[2]),
    .req_prefetch_valid  (prefetch_valid[2]),
    .req_prefetch_line   (prefetch_line[2]),
    .req_prefetch_ack    (prefetch_ack[2]),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .ctl_invalidate      (ctl_invalidate),
    .ctl_sector          (ctl_sector),
    .ctl_done            (ctl_done[2]),
    .ctl_cache_enable    (ctl_cache_enable),
    .ctl_prefetch_enable (ctl_prefetch_enable[2]),
    .mbist_en            (port_mbist_en),
    .mbist_done          (port_mbist_done[2]),
    .mbist_pass          (port_mbist_pass[14:10]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[17:12]),
    .scan_out            (scan_out[17:12])
  );

  fra_port u_port3 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ahb_hsel            (ahb3_hsel),
    .ahb_haddr           (ahb3_haddr),
    .ahb_htrans          (ahb3_htrans),
    .ahb_hwrite          (ahb3_hwrite),
    .ahb_hburst          (ahb3_hburst),
    .ahb_hready          (ahb3_hready),
    .ahb_hrdata          (ahb3_hrdata),
    .ahb_hreadyout       (ahb3_hreadyout),
    .ahb_hresp           (ahb3_hresp),
    .req_demand_valid    (demand_valid[3]),
    .req_demand_line     (demand_line[3]),
    .req_demand_ack      (demand_ack[3]),
    .req_prefetch_valid  (prefetch_valid[3]),
    .req_prefetch_line   (prefetch_line[3]),
    .req_prefetch_ack    (prefetch_ack[3]),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .ctl_invalidate      (ctl_invalidate),
    .ctl_sector          (ctl_sector),
    .ctl_done            (ctl_done[3]),
    .ctl_cache_enable    (ctl_cache_enable),
    .ctl_prefetch_enable (ctl_prefetch_enable[3]),
    .mbist_en            (port_mbist_en),
    .mbist_done          (port_mbist_done[3]),
    .mbist_pass          (port_mbist_pass[19:15]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:18]),
    .scan_out            (scan_out[23:18])
  );

endmodule
