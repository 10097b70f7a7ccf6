// Four-state check that every output of tcc_top is known once each reset has acted.
`timescale 1ns/1ps
module tcc_reset_x_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic daq_clk = 1'b0;

  always #0.4717 core_clk = ~core_clk;
  always #1.5625 daq_clk = ~daq_clk;

  // PORTS
  logic core_rst_n, cfg_rst_n, daq_rst_n;
  logic [7:0] energy_valid, tag_valid;
  logic [319:0] energy_data;
  logic [447:0] tag_data;
  logic l1a;
  logic [11:0] s_axi_awaddr, s_axi_araddr;
  logic s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic [15:0] scan_in;
  wire cfg_clk_out;
  wire [3:0] prim_valid;
  wire [47:0] prim_data;
  wire [27:0] prim_tower;
  wire [5:0] prim_crossing;
  wire daq_valid, daq_last;
  wire [63:0] daq_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [15:0] scan_out;

  tcc_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n), .cfg_clk_out(cfg_clk_out),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .energy_valid(energy_valid), .energy_data(energy_data), .tag_valid(tag_valid), .tag_data(tag_data),
    .prim_valid(prim_valid), .prim_data(prim_data), .prim_tower(prim_tower), .prim_crossing(prim_crossing),
    .daq_clk(daq_clk), .daq_rst_n(daq_rst_n), .daq_valid(daq_valid), .daq_last(daq_last), .daq_data(daq_data),
    .l1a(l1a),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready)
  );

  // OUTPUT GROUPS
  wire [1:0] core_outputs_x = {^{prim_valid, prim_data, prim_tower, prim_crossing} === 1'bx, cfg_clk_out === 1'bx};
  wire axi_outputs_x = ^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rdata, s_axi_rresp} === 1'bx;
  wire daq_outputs_x = ^{daq_valid, daq_last, daq_data} === 1'bx;
  // scan_out shows the last flop of each chain in a netlist, often a data
  // register without reset, so it is left out

  // STIMULUS
  int unsigned errors = 0;
  int unsigned checked = 0;
  logic checking = 1'b0;
  logic skip_reset;

  initial begin
    skip_reset = $test$plusargs("noreset");
    core_rst_n = skip_reset;
    cfg_rst_n = skip_reset;
    daq_rst_n = skip_reset;
    energy_valid = '0;
    energy_data = '0;
    tag_valid = '0;
    tag_data = '0;
    l1a = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    scan_in = '0;

    // Resets at their minimum lengths; cfg_clk runs only once the core is out of reset.
    repeat (16) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (16) @(posedge daq_clk);
    #0.1 daq_rst_n = 1'b1;
    // cfg_clk_out is counted in core cycles, since an unknown divider never toggles
    repeat (40) @(posedge core_clk);
    #0.1 cfg_rst_n = 1'b1;

    // Handshakes and synchronizers settle within a few cycles of each clock
    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    checking = 1'b0;
    if (checked == 0)
      errors++;
    if (errors == 0)
      $display("XCHECK PASS: %0d edges checked, no unknown output", checked);
    else
      $display("XCHECK FAIL: %0d edges with an unknown output", errors);
    $finish;
  end

  // CHECKS
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if (|core_outputs_x || axi_outputs_x || daq_outputs_x) begin
        errors++;
        if (errors <= 5)
          $display("unknown output at %0.3f ns: core %b axi %b daq %b", $realtime, core_outputs_x,
                   axi_outputs_x, daq_outputs_x);
      end
    end
  end

endmodule
