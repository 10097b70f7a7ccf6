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

  // AXI MASTER
  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned stalls = 0;
  int unsigned misses = 0;
  logic checking = 1'b0;
  logic skip_reset;

  // A handshake that never completes is counted once and abandoned, so that
  // an unknown ready or valid cannot hang the run.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int guard;
    logic aw_done, w_done;
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    while (!(aw_done && w_done) && guard < 50) begin
      @(posedge cfg_clk_out);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      #0.1;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      guard++;
    end
    while (s_axi_bvalid !== 1'b1 && guard < 50) begin
      @(posedge cfg_clk_out);
      guard++;
    end
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (guard >= 50)
      stalls++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int guard;
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    guard = 0;
    do begin
      @(posedge cfg_clk_out);
      guard++;
    end while (s_axi_arready !== 1'b1 && guard < 50);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && guard < 50) begin
      @(posedge cfg_clk_out);
      guard++;
    end
    data = s_axi_rdata;
    @(posedge cfg_clk_out);
    if (guard >= 50)
      stalls++;
  endtask

  // LINKS AND L1As
  // Crossings 26 cycles apart from the traffic start, energy word 0 at the
  // start of each, tag word 0 ten cycles later; an L1A every 97 cycles.
  localparam int CROSSINGS = 12;
  localparam int TAG_LAG = 10;
  int traffic_cycle = -1;

  function automatic logic [39:0] energy_word(input int number, input int lane, input int k);
    logic [31:0] mix;
    mix = 32'(number * 7919 + lane * 104729 + k * 1299709) ^ 32'h5A3C_96E1;
    return {6'(number + 5), 4'd0, mix[25:13], 4'd0, mix[12:0]};
  endfunction

  function automatic logic [55:0] tag_word(input int number, input int lane, input int k);
    logic [31:0] mix;
    mix = 32'(number * 6007 + lane * 15485863 + k * 49979687) ^ 32'hC3A5_0F1E;
    return {6'(number + 5), mix[24:0], mix[31:7]};
  endfunction

  always @(negedge core_clk) begin
    if (traffic_cycle >= 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        int e_number, e_k, t_number, t_k;
        e_number = traffic_cycle / 26;
        e_k = traffic_cycle % 26;
        t_number = (traffic_cycle - TAG_LAG) / 26;
        t_k = (traffic_cycle - TAG_LAG) % 26;
        energy_valid[lane] = e_number < CROSSINGS && e_k < 22;
        energy_data[40*lane +: 40] = energy_valid[lane] ? energy_word(e_number, lane, e_k) : '0;
        tag_valid[lane] = traffic_cycle >= TAG_LAG && t_number < CROSSINGS && t_k < 22;
        tag_data[56*lane +: 56] = tag_valid[lane] ? tag_word(t_number, lane, t_k) : '0;
      end
      l1a = traffic_cycle >= 150 && traffic_cycle % 97 == 0;
      traffic_cycle++;
    end
  end

  // STIMULUS
  logic [255:0] map_entries [0:31];
  string map_path;
  logic [31:0] data;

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

    // an ordinary run: settings, the interleaved map in bank 0, RUN, traffic and L1As
    if (!$value$plusargs("map=%s", map_path)) begin
      $display("XCHECK FAIL: no +map file given");
      $finish;
    end
    for (int i = 0; i < 32; i++)
      map_entries[i] = 'x;
    $readmemh(map_path, map_entries);
    axi_write(12'h00C, 32'd40);
    axi_write(12'h010, 32'h0000_00C3);
    for (int entry = 0; entry < 22; entry++) begin
      if ($isunknown(map_entries[entry])) begin
        $display("XCHECK FAIL: map entry %0d missing from %s", entry, map_path);
        $finish;
      end
      for (int i = 0; i < 8; i++)
        axi_write(12'h040 + 12'(4*i), map_entries[entry][32*i +: 32]);
      axi_write(12'h030, 32'(entry));
      do
        axi_read(12'h030, data);
      while (data[31] === 1'b1);
    end
    axi_write(12'h004, 32'd1);
    repeat (20) @(posedge core_clk);
    traffic_cycle = 0;
    repeat (CROSSINGS * 26 + 600) @(posedge core_clk);
    traffic_cycle = -1;
    axi_read(12'h080, data);
    $display("CROSSINGS read %0d of %0d sent", data, CROSSINGS);
    if (data !== 32'(CROSSINGS))
      misses++;
    axi_read(12'h084, data);
    $display("L1A_ACCEPTED read %0d", data);
    checking = 1'b0;
    if (errors == 0 && checked != 0 && stalls == 0 && misses == 0)
      $display("XCHECK PASS: %0d edges checked, no unknown output", checked);
    else
      $display("XCHECK FAIL: %0d edges with an unknown output, %0d stalled transfers, %0d counts wrong", errors, stalls,
               misses);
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
