// Minyar-CE hand-off test top: the block, a few flops on its ports and four chip buses across it
module handoff_top (
  clk_core,
  clk_half,
  scan_enable,
  bus_south,
  bus_north
);
  input clk_core;
  input clk_half;
  input scan_enable;
  input [3:0] bus_south;
  output [3:0] bus_north;

  // chip buses
  assign bus_north = bus_south;

  // clock drivers
  wire block_clk_core;
  wire block_clk_half;
  wire west_clk_core;
  wire east_clk_core;
  wire north_clk_core;
  wire north_clk_half;

  BUFx12f_ASAP7_75t_R block_core_driver (.A(clk_core), .Y(block_clk_core));
  BUFx12f_ASAP7_75t_R block_half_driver (.A(clk_half), .Y(block_clk_half));
  BUFx4_ASAP7_75t_R west_core_driver (.A(clk_core), .Y(west_clk_core));
  BUFx4_ASAP7_75t_R east_core_driver (.A(clk_core), .Y(east_clk_core));
  BUFx4_ASAP7_75t_R north_core_driver (.A(clk_core), .Y(north_clk_core));
  BUFx4_ASAP7_75t_R north_half_driver (.A(clk_half), .Y(north_clk_half));

  // sample stream, west
  // Every block input is driven by a BUFx4, the driving cell that the block's own constraints assume.
  wire sample_valid;
  wire sample_start;
  wire [255:0] sample_data;
  wire sample_valid_state;
  wire sample_start_state;
  wire sample_data_0_state;
  wire sample_data_128_state;
  wire sample_data_255_state;

  DFFHQNx1_ASAP7_75t_R sample_valid_launch (.CLK(west_clk_core), .D(sample_valid_state), .QN(sample_valid_state));
  BUFx4_ASAP7_75t_R sample_valid_driver (.A(sample_valid_state), .Y(sample_valid));
  DFFHQNx1_ASAP7_75t_R sample_start_launch (.CLK(west_clk_core), .D(sample_start_state), .QN(sample_start_state));
  BUFx4_ASAP7_75t_R sample_start_driver (.A(sample_start_state), .Y(sample_start));
  DFFHQNx1_ASAP7_75t_R sample_data_0_launch (.CLK(west_clk_core), .D(sample_data_0_state), .QN(sample_data_0_state));
  BUFx4_ASAP7_75t_R sample_data_0_driver (.A(sample_data_0_state), .Y(sample_data[0]));
  DFFHQNx1_ASAP7_75t_R sample_data_128_launch (.CLK(west_clk_core), .D(sample_data_128_state), .QN(sample_data_128_state));
  BUFx4_ASAP7_75t_R sample_data_128_driver (.A(sample_data_128_state), .Y(sample_data[128]));
  DFFHQNx1_ASAP7_75t_R sample_data_255_launch (.CLK(west_clk_core), .D(sample_data_255_state), .QN(sample_data_255_state));
  BUFx4_ASAP7_75t_R sample_data_255_driver (.A(sample_data_255_state), .Y(sample_data[255]));

  // coefficient stream, east
  wire coef_ready;
  wire coef_valid;
  wire coef_last;
  wire [7:0] coef_bin;
  wire [127:0] coef_data;
  wire coef_ready_state;

  DFFHQNx1_ASAP7_75t_R coef_ready_launch (.CLK(east_clk_core), .D(coef_ready_state), .QN(coef_ready_state));
  BUFx4_ASAP7_75t_R coef_ready_driver (.A(coef_ready_state), .Y(coef_ready));
  DFFHQNx1_ASAP7_75t_R coef_valid_capture (.CLK(east_clk_core), .D(coef_valid), .QN());
  DFFHQNx1_ASAP7_75t_R coef_last_capture (.CLK(east_clk_core), .D(coef_last), .QN());
  DFFHQNx1_ASAP7_75t_R coef_bin_7_capture (.CLK(east_clk_core), .D(coef_bin[7]), .QN());
  DFFHQNx1_ASAP7_75t_R coef_data_0_capture (.CLK(east_clk_core), .D(coef_data[0]), .QN());
  DFFHQNx1_ASAP7_75t_R coef_data_127_capture (.CLK(east_clk_core), .D(coef_data[127]), .QN());

  // register port and interrupt, north
  wire axil_awvalid;
  wire [11:0] axil_awaddr;
  wire axil_wvalid;
  wire [31:0] axil_wdata;
  wire [3:0] axil_wstrb;
  wire axil_arvalid;
  wire [11:0] axil_araddr;
  wire axil_rready;
  wire axil_bready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;
  wire axil_awvalid_state;
  wire axil_awaddr_11_state;
  wire axil_wvalid_state;
  wire axil_wdata_0_state;
  wire axil_wstrb_3_state;
  wire axil_arvalid_state;
  wire axil_araddr_2_state;
  wire axil_rready_state;
  wire axil_bready_state;

  DFFHQNx1_ASAP7_75t_R axil_awvalid_launch (.CLK(north_clk_half), .D(axil_awvalid_state), .QN(axil_awvalid_state));
  BUFx4_ASAP7_75t_R axil_awvalid_driver (.A(axil_awvalid_state), .Y(axil_awvalid));
  DFFHQNx1_ASAP7_75t_R axil_awaddr_11_launch (.CLK(north_clk_half), .D(axil_awaddr_11_state), .QN(axil_awaddr_11_state));
  BUFx4_ASAP7_75t_R axil_awaddr_11_driver (.A(axil_awaddr_11_state), .Y(axil_awaddr[11]));
  DFFHQNx1_ASAP7_75t_R axil_wvalid_launch (.CLK(north_clk_half), .D(axil_wvalid_state), .QN(axil_wvalid_state));
  BUFx4_ASAP7_75t_R axil_wvalid_driver (.A(axil_wvalid_state), .Y(axil_wvalid));
  DFFHQNx1_ASAP7_75t_R axil_wdata_0_launch (.CLK(north_clk_half), .D(axil_wdata_0_state), .QN(axil_wdata_0_state));
  BUFx4_ASAP7_75t_R axil_wdata_0_driver (.A(axil_wdata_0_state), .Y(axil_wdata[0]));
  DFFHQNx1_ASAP7_75t_R axil_wstrb_3_launch (.CLK(north_clk_half), .D(axil_wstrb_3_state), .QN(axil_wstrb_3_state));
  BUFx4_ASAP7_75t_R axil_wstrb_3_driver (.A(axil_wstrb_3_state), .Y(axil_wstrb[3]));
  DFFHQNx1_ASAP7_75t_R axil_arvalid_launch (.CLK(north_clk_half), .D(axil_arvalid_state), .QN(axil_arvalid_state));
  BUFx4_ASAP7_75t_R axil_arvalid_driver (.A(axil_arvalid_state), .Y(axil_arvalid));
  DFFHQNx1_ASAP7_75t_R axil_araddr_2_launch (.CLK(north_clk_half), .D(axil_araddr_2_state), .QN(axil_araddr_2_state));
  BUFx4_ASAP7_75t_R axil_araddr_2_driver (.A(axil_araddr_2_state), .Y(axil_araddr[2]));
  DFFHQNx1_ASAP7_75t_R axil_rready_launch (.CLK(north_clk_half), .D(axil_rready_state), .QN(axil_rready_state));
  BUFx4_ASAP7_75t_R axil_rready_driver (.A(axil_rready_state), .Y(axil_rready));
  DFFHQNx1_ASAP7_75t_R axil_bready_launch (.CLK(north_clk_half), .D(axil_bready_state), .QN(axil_bready_state));
  BUFx4_ASAP7_75t_R axil_bready_driver (.A(axil_bready_state), .Y(axil_bready));
  DFFHQNx1_ASAP7_75t_R axil_awready_capture (.CLK(north_clk_half), .D(axil_awready), .QN());
  DFFHQNx1_ASAP7_75t_R axil_wready_capture (.CLK(north_clk_half), .D(axil_wready), .QN());
  DFFHQNx1_ASAP7_75t_R axil_bvalid_capture (.CLK(north_clk_half), .D(axil_bvalid), .QN());
  DFFHQNx1_ASAP7_75t_R axil_bresp_1_capture (.CLK(north_clk_half), .D(axil_bresp[1]), .QN());
  DFFHQNx1_ASAP7_75t_R axil_arready_capture (.CLK(north_clk_half), .D(axil_arready), .QN());
  DFFHQNx1_ASAP7_75t_R axil_rvalid_capture (.CLK(north_clk_half), .D(axil_rvalid), .QN());
  DFFHQNx1_ASAP7_75t_R axil_rdata_31_capture (.CLK(north_clk_half), .D(axil_rdata[31]), .QN());
  DFFHQNx1_ASAP7_75t_R axil_rresp_1_capture (.CLK(north_clk_half), .D(axil_rresp[1]), .QN());
  DFFHQNx1_ASAP7_75t_R irq_capture (.CLK(north_clk_half), .D(irq), .QN());

  // resets, north, one flop in each domain
  wire rst_core_n;
  wire rst_half_n;
  wire rst_core_n_state;
  wire rst_half_n_state;

  DFFHQNx1_ASAP7_75t_R rst_core_n_launch (.CLK(north_clk_core), .D(rst_core_n_state), .QN(rst_core_n_state));
  BUFx4_ASAP7_75t_R rst_core_n_driver (.A(rst_core_n_state), .Y(rst_core_n));
  DFFHQNx1_ASAP7_75t_R rst_half_n_launch (.CLK(north_clk_half), .D(rst_half_n_state), .QN(rst_half_n_state));
  BUFx4_ASAP7_75t_R rst_half_n_driver (.A(rst_half_n_state), .Y(rst_half_n));

  // scan ports stay open: the chains are a test-mode interface
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  // block
  minyar_ce u_block (
    .clk_core     (block_clk_core),
    .clk_half     (block_clk_half),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_data  (sample_data),
    .coef_valid   (coef_valid),
    .coef_last    (coef_last),
    .coef_bin     (coef_bin),
    .coef_data    (coef_data),
    .coef_ready   (coef_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
