// Shift simulation of the stitched netlist: a random stream through every chain.
`timescale 1ns/1ps
module scan_shift_tb;

  // CHAIN TABLE
  int chain_length [16];
  int chain_invert [16];
  int longest = 0;

  // PORTS
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tcc_top dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .cfg_rst_n(1'b1), .cfg_clk_out(),
    .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .energy_valid('0), .energy_data('0), .tag_valid('0), .tag_data('0),
    .prim_valid(), .prim_data(), .prim_tower(), .prim_crossing(),
    .daq_clk(1'b0), .daq_rst_n(1'b1), .daq_valid(), .daq_last(), .daq_data(),
    .l1a(1'b0),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b1),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b1)
  );

  // SYNCHRONIZERS
  initial begin
`include "sync_force.svh"
  end

  // SHIFT
  // Each chain gets its own random stream. After its length in cycles the
  // stream leaves scan_out, inverted when the chain holds an odd number of
  // inverting stages. Every output bit is compared once the chain is full.
  logic [15:0] sent [0:8191];
  int errors = 0;
  int compared = 0;
  string table_file;

  initial begin
    int fd;
    int index;
    int length;
    int invert;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no chain table");
      $finish;
    end
    fd = $fopen(table_file, "r");
    if (fd == 0) begin
      $display("SCAN FAIL: cannot read %s", table_file);
      $finish;
    end
    for (int line = 0; line < 16; line++) begin
      if ($fscanf(fd, "%d %d %d", index, length, invert) != 3) begin
        $display("SCAN FAIL: chain table line %0d unreadable", line);
        $finish;
      end
      chain_length[index] = length;
      chain_invert[index] = invert;
      if (length > longest)
        longest = length;
    end
    $fclose(fd);

    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      scan_in = $urandom;
      sent[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #1;
      for (int chain = 0; chain < 16; chain++) begin
        int age;
        age = chain_length[chain];
        if (chain_length[chain] > 0 && cycle >= age) begin
          logic [15:0] word;
          logic expected;
          word = sent[cycle - age + 1];
          expected = word[chain] ^ chain_invert[chain][0];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 8)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #4 scan_clk = 1'b0;
    end
    if (errors == 0 && compared > 0)
      $display("SCAN PASS: %0d bits compared on 16 chains, longest %0d", compared, longest);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
