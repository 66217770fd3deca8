// Four-state check of the control outputs

`timescale 1ns/1ps

module hpp_xprop_tb;

  logic          core_clk       = 1'b0;
  logic          hclk           = 1'b0;
  logic          rck0           = 1'b0;
  logic          rck1           = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          ahb_hresetn    = 1'b0;
  logic          host_req_valid = 1'b0;
  logic          host_req_write = 1'b0;
  logic [45:0]   host_req_addr  = 46'd0;
  logic [7:0]    host_req_tag   = 8'd0;
  logic [575:0]  host_req_wdata = 576'd0;
  logic          sched_cmd_ready = 1'b1;
  logic          ahb_hsel       = 1'b0;
  logic [11:0]   ahb_haddr      = 12'd0;
  logic [1:0]    ahb_htrans     = 2'b00;
  logic          ahb_hwrite     = 1'b0;
  logic [2:0]    ahb_hsize      = 3'd2;
  logic [31:0]   ahb_hwdata     = 32'd0;

  wire           host_req_ready;
  wire           host_rsp_valid;
  wire           host_rsp_write;
  wire  [7:0]    host_rsp_tag;
  wire  [575:0]  host_rsp_rdata;
  wire           sched_cmd_valid;
  wire           sched_cmd_write;
  wire           sched_cmd_pmem;
  wire           sched_cmd_sub;
  wire  [33:0]   sched_cmd_addr;
  wire           tck0;
  wire           tck1;
  wire           phy_wr0_valid;
  wire  [287:0]  phy_wr0_data;
  wire           phy_wr1_valid;
  wire  [287:0]  phy_wr1_data;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [15:0]   scan_out;

  hpp dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_wdata  (host_req_wdata),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_rdata  (host_rsp_rdata),
    .sched_cmd_valid (sched_cmd_valid),
    .sched_cmd_ready (sched_cmd_ready),
    .sched_cmd_write (sched_cmd_write),
    .sched_cmd_pmem  (sched_cmd_pmem),
    .sched_cmd_sub   (sched_cmd_sub),
    .sched_cmd_addr  (sched_cmd_addr),
    .rck0            (rck0),
    .phy_rd0_valid   (1'b0),
    .phy_rd0_data    (288'd0),
    .rck1            (rck1),
    .phy_rd1_valid   (1'b0),
    .phy_rd1_data    (288'd0),
    .tck0            (tck0),
    .phy_wr0_valid   (phy_wr0_valid),
    .phy_wr0_data    (phy_wr0_data),
    .tck1            (tck1),
    .phy_wr1_valid   (phy_wr1_valid),
    .phy_wr1_data    (phy_wr1_data),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // clocks at their own phases
  always begin
    #0.468 core_clk = 1'b1;
    #0.469 core_clk = 1'b0;
  end

  initial begin
    #0.300;
    forever begin
      #0.468 rck0 = 1'b1;
      #0.469 rck0 = 1'b0;
    end
  end

  initial begin
    #0.700;
    forever begin
      #0.468 rck1 = 1'b1;
      #0.469 rck1 = 1'b0;
    end
  end

  initial begin
    #1.100;
    forever #1.25 hclk = ~hclk;
  end

  // every output except the wide data buses
  wire [113:0] control = {host_req_ready, host_rsp_valid, host_rsp_write, host_rsp_tag,
                          sched_cmd_valid, sched_cmd_write, sched_cmd_pmem, sched_cmd_sub, sched_cmd_addr,
                          tck0, tck1, phy_wr0_valid, phy_wr1_valid,
                          ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out};

  bit     checking   = 1'b0;
  string  last_names = "";
  integer failures = 0;
  integer samples  = 0;

  task automatic report_unknown(input string clock_name);
    string names;
    names = "";
    if ($isunknown(host_req_ready))  names = {names, " host_req_ready"};
    if ($isunknown(host_rsp_valid))  names = {names, " host_rsp_valid"};
    if ($isunknown(host_rsp_write))  names = {names, " host_rsp_write"};
    if ($isunknown(host_rsp_tag))    names = {names, " host_rsp_tag"};
    if ($isunknown(sched_cmd_valid)) names = {names, " sched_cmd_valid"};
    if ($isunknown(sched_cmd_write)) names = {names, " sched_cmd_write"};
    if ($isunknown(sched_cmd_pmem))  names = {names, " sched_cmd_pmem"};
    if ($isunknown(sched_cmd_sub))   names = {names, " sched_cmd_sub"};
    if ($isunknown(sched_cmd_addr))  names = {names, " sched_cmd_addr"};
    if ($isunknown(tck0))            names = {names, " tck0"};
    if ($isunknown(tck1))            names = {names, " tck1"};
    if ($isunknown(phy_wr0_valid))   names = {names, " phy_wr0_valid"};
    if ($isunknown(phy_wr1_valid))   names = {names, " phy_wr1_valid"};
    if ($isunknown(ahb_hrdata))      names = {names, " ahb_hrdata"};
    if ($isunknown(ahb_hreadyout))   names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))       names = {names, " ahb_hresp"};
    if ($isunknown(scan_out))        names = {names, " scan_out"};
    failures = failures + 1;
    if (names != last_names)
      $display("[%0t] unknown at %0s:%0s", $realtime, clock_name, names);
    last_names = names;
  endtask

  // sample away from the edges, so that zero-delay ordering plays no part
  always @(posedge core_clk)
    if (checking) begin
      #0.2;
      samples = samples + 1;
      if ($isunknown(control))
        report_unknown("core_clk high");
    end

  always @(negedge core_clk)
    if (checking) begin
      #0.2;
      if ($isunknown(control))
        report_unknown("core_clk low");
    end

  always @(posedge hclk)
    if (checking) begin
      #0.2;
      if ($isunknown(control))
        report_unknown("hclk high");
    end

  // one AHB transfer, address phase at this hclk edge
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
    integer waits;
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= addr;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      waits = waits + 1;
      @(posedge hclk);
    end
    $display("[%0t] AHB %0s %03h: %0s after %0d wait states, hrdata %h", $realtime,
             write ? "write" : "read", addr, ahb_hresp ? "ERROR" : "OKAY", waits, ahb_hrdata);
  endtask

  // one host request, held until it is accepted
  task automatic host_request(input bit write, input logic [45:0] addr, input logic [7:0] tag);
    integer waits;
    @(posedge core_clk);
    host_req_valid <= 1'b1;
    host_req_write <= write;
    host_req_addr  <= addr;
    host_req_tag   <= tag;
    host_req_wdata <= {18{32'hA5A5_0F0F}};
    waits = 0;
    @(posedge core_clk);
    while (host_req_ready !== 1'b1 && waits < 1000) begin
      waits = waits + 1;
      @(posedge core_clk);
    end
    host_req_valid <= 1'b0;
    $display("[%0t] host %0s %h accepted after %0d cycles", $realtime, write ? "write" : "read", addr, waits);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    $display("[%0t] resets asserted", $realtime);
    repeat (8) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (80) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0t] resets released, checking every edge", $realtime);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    ahb_transfer(1'b0, 12'h008, 32'd0);
    repeat (300) @(posedge core_clk);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    host_request(1'b0, {6'h20, 28'h000_1234, 6'd5, 6'd0}, 8'd1);
    host_request(1'b1, {6'h01, 28'h100_0000, 6'd6, 6'd0}, 8'd2);
    host_request(1'b1, {6'h20, 28'h000_1234, 6'd7, 6'd0}, 8'd3);
    ahb_transfer(1'b1, 12'h014, 32'h0000_0004);
    ahb_transfer(1'b0, 12'h014, 32'd0);
    repeat (200) @(posedge core_clk);
    if (failures == 0 && samples > 0)
      $display("XPROP PASS: no unknown control output in %0d core_clk edges after reset", samples);
    else
      $display("XPROP FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
