// Hot-page promoter, one channel

module hpp #(
  parameter int HOT_ENTRIES = 16
) (
  // core clock, reset and scan
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // host request
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic          host_req_write,
  input  logic [45:0]   host_req_addr,
  input  logic [7:0]    host_req_tag,
  input  logic [575:0]  host_req_wdata,

  // host response
  output logic          host_rsp_valid,
  output logic          host_rsp_write,
  output logic [7:0]    host_rsp_tag,
  output logic [575:0]  host_rsp_rdata,

  // scheduler command
  output logic          sched_cmd_valid,
  input  logic          sched_cmd_ready,
  output logic          sched_cmd_write,
  output logic          sched_cmd_pmem,
  output logic          sched_cmd_sub,
  output logic [33:0]   sched_cmd_addr,

  // read lane 0
  input  logic          rck0,
  input  logic          phy_rd0_valid,
  input  logic [287:0]  phy_rd0_data,

  // read lane 1
  input  logic          rck1,
  input  logic          phy_rd1_valid,
  input  logic [287:0]  phy_rd1_data,

  // write lane 0
  output logic          tck0,
  output logic          phy_wr0_valid,
  output logic [287:0]  phy_wr0_data,

  // write lane 1
  output logic          tck1,
  output logic          phy_wr1_valid,
  output logic [287:0]  phy_wr1_data,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

endmodule
