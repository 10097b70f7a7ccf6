// Clock roots, regional gates and reset synchronizers.
module tcc_clocking (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic daq_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic daq_rst_n,
  input  logic align_want,
  input  logic build_want,
  input  logic ring_want,
  input  logic ctrl_want,
  output logic core_root,
  output logic align_clk,
  output logic build_clk,
  output logic ring_clk,
  output logic ctrl_clk,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic daq_root,
  output logic core_reset,
  output logic cfg_reset,
  output logic cfg_register_reset,
  output logic daq_reset
);

  // CORE ROOT

  tcc_clock_mux u_core_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_root)
  );

  tcc_reset_sync u_core_reset_sync (
    .clk   (core_root),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // CONFIGURATION CLOCK

  logic divider_run;
  logic cfg_divider_q;

  // The divider is cleared through D by core_rst_n synchronized on both edges, so
  // it stops low only after a full high phase and never goes metastable.
  tcc_sync u_divider_clear_sync (
    .clk (core_root),
    .d   (core_rst_n),
    .q   (divider_run)
  );

  always_ff @(posedge core_root) begin
    cfg_divider_q <= divider_run && !cfg_divider_q;
  end

  tcc_clock_mux u_cfg_mux (
    .clk_func    (cfg_divider_q),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // The configuration reset is synchronized on the core root, both ways, and
  // not on cfg_clk, which stops during a core reset. The core sees the
  // registers at reset values from this edge on, so it never acts on a value
  // that the reset has not reached yet, and no asynchronous edge reaches a map
  // write.
  logic cfg_released;

  tcc_sync u_cfg_reset_sync (
    .clk (core_root),
    .d   (cfg_rst_n),
    .q   (cfg_released)
  );

  assign cfg_reset = !cfg_released;

  // The registers are cleared from a copy one core edge later. A map write
  // issued at the last edge before the core saw the reset takes the staging
  // register at the next edge, which must still hold it, also in a zero-delay
  // simulation where cfg_clk flops see core flops' new values at a shared edge.
  always_ff @(posedge core_root) begin
    cfg_register_reset <= cfg_reset;
  end

  // DAQ ROOT

  tcc_clock_mux u_daq_mux (
    .clk_func    (daq_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (daq_root)
  );

  tcc_reset_sync u_daq_reset_sync (
    .clk   (daq_root),
    .rst_n (daq_rst_n),
    .reset (daq_reset)
  );

  // REGIONAL GATES

  // Each enable flop drives its gate directly, because the gate sees the clock
  // well ahead of the leaf flops and leaves no time for logic.
  logic gate_align_enable_q;
  logic gate_build_enable_q;
  logic gate_ring_enable_q;
  logic gate_ctrl_enable_q;

  always_ff @(posedge core_root) begin
    gate_align_enable_q <= align_want || core_reset;
    gate_build_enable_q <= build_want || core_reset;
    gate_ring_enable_q <= ring_want || core_reset;
    gate_ctrl_enable_q <= ctrl_want || core_reset;
  end

  tcc_clock_gate u_gate_align (
    .clk         (core_root),
    .enable      (gate_align_enable_q),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  tcc_clock_gate u_gate_build (
    .clk         (core_root),
    .enable      (gate_build_enable_q),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  tcc_clock_gate u_gate_ring (
    .clk         (core_root),
    .enable      (gate_ring_enable_q),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  tcc_clock_gate u_gate_ctrl (
    .clk         (core_root),
    .enable      (gate_ctrl_enable_q),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

endmodule
