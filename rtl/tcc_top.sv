// Top level of Osakaite-TCC.
module tcc_top #(
  parameter int NB = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_clk_out,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [7:0]   energy_valid,
  input  logic [319:0] energy_data,
  input  logic [7:0]   tag_valid,
  input  logic [447:0] tag_data,

  output logic [3:0]   prim_valid,
  output logic [47:0]  prim_data,
  output logic [27:0]  prim_tower,
  output logic [5:0]   prim_crossing,

  input  logic         daq_clk,
  input  logic         daq_rst_n,
  output logic         daq_valid,
  output logic         daq_last,
  output logic [63:0]  daq_data,

  input  logic         l1a,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // SCAN
  // Chains are stitched by the flow, so scan_in stays unread here.
  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  logic core_root;
  logic align_clk;
  logic build_clk;
  logic ring_clk;
  logic ctrl_clk;
  logic cfg_clk;
  logic daq_root;
  logic core_reset;
  logic cfg_reset;
  logic cfg_register_reset;
  logic daq_reset;
  logic align_want;
  logic build_want;
  logic ring_want;
  logic ctrl_want;

  tcc_clocking u_clocking (
    .core_clk           (core_clk),
    .scan_clk           (scan_clk),
    .daq_clk            (daq_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .daq_rst_n          (daq_rst_n),
    .align_want         (align_want),
    .build_want         (build_want),
    .ring_want          (ring_want),
    .ctrl_want          (ctrl_want),
    .core_root          (core_root),
    .align_clk          (align_clk),
    .build_clk          (build_clk),
    .ring_clk           (ring_clk),
    .ctrl_clk           (ctrl_clk),
    .cfg_clk            (cfg_clk),
    .cfg_clk_out        (cfg_clk_out),
    .daq_root           (daq_root),
    .core_reset         (core_reset),
    .cfg_reset          (cfg_reset),
    .cfg_register_reset (cfg_register_reset),
    .daq_reset          (daq_reset)
  );

  // REGISTERS
  logic         run;
  logic         bank;
  logic [7:0]   read_latency;
  logic [3:0]   spike_lo;
  logic [3:0]   spike_hi;
  logic [3:0]   spike_fraction;
  logic [11:0]  fg_threshold;
  logic [2:0]   lsb_shift;
  logic [7:0]   flag_medium;
  logic [7:0]   flag_high;
  logic [8:0]   l1a_offset;
  logic         clear_counters;
  logic         map_request;
  logic         map_load;
  logic [5:0]   map_entry;
  logic [255:0] map_stage;
  logic         map_acknowledge;
  logic [255:0] map_load_data;
  logic         daq_ready;
  logic [15:0]  crossings;
  logic [15:0]  l1a_accepted;
  logic [15:0]  l1a_refused;
  logic [15:0]  seq_dropped;
  logic [255:0] lane_errors;
  logic         access_pending;

  tcc_regs u_regs (
    .clk             (cfg_clk),
    .reset           (cfg_register_reset),
    .view_reset      (cfg_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .run             (run),
    .bank            (bank),
    .read_latency    (read_latency),
    .spike_lo        (spike_lo),
    .spike_hi        (spike_hi),
    .spike_fraction  (spike_fraction),
    .fg_threshold    (fg_threshold),
    .lsb_shift       (lsb_shift),
    .flag_medium     (flag_medium),
    .flag_high       (flag_high),
    .l1a_offset      (l1a_offset),
    .clear_counters  (clear_counters),
    .map_request     (map_request),
    .map_load        (map_load),
    .map_entry       (map_entry),
    .map_stage       (map_stage),
    .map_acknowledge (map_acknowledge),
    .map_load_data   (map_load_data),
    .daq_ready       (daq_ready),
    .crossings       (crossings),
    .l1a_accepted    (l1a_accepted),
    .l1a_refused     (l1a_refused),
    .seq_dropped     (seq_dropped),
    .lane_errors     (lane_errors),
    .access_pending  (access_pending)
  );

  // SEQUENCER
  logic [7:0]   energy_start;
  logic [47:0]  energy_start_tag;
  logic         read_valid;
  logic         read_first;
  logic [5:0]   read_tag;
  logic [6:0]   read_address;
  logic         pointer_valid;
  logic [5:0]   pointer_tag;
  logic [4:0]   pointer_step;
  logic         first_valid;
  logic [5:0]   first_tag;
  logic [3:0]   snapshot_spike_lo;
  logic [3:0]   snapshot_spike_hi;
  logic [3:0]   snapshot_spike_fraction;
  logic [11:0]  snapshot_fg_threshold;
  logic [2:0]   snapshot_lsb_shift;
  logic [7:0]   snapshot_flag_medium;
  logic [7:0]   snapshot_flag_high;
  logic         map_enable;
  logic         map_write;
  logic         map_step_read;
  logic [5:0]   map_address;
  logic         window_first;
  logic         select_valid;
  logic         build_first;
  logic         stage_first;
  logic         stage_last;
  logic [5:0]   stage_tag;
  logic [15:0]  stage_count;
  logic         sequencer_busy;
  logic         crossings_pending;
  logic         pipeline_window;

  tcc_sequencer u_sequencer (
    .clk                     (ctrl_clk),
    .reset                   (core_reset),
    .run                     (run),
    .clear_counters          (clear_counters),
    .read_latency            (read_latency),
    .bank                    (bank),
    .spike_lo                (spike_lo),
    .spike_hi                (spike_hi),
    .spike_fraction          (spike_fraction),
    .fg_threshold            (fg_threshold),
    .lsb_shift               (lsb_shift),
    .flag_medium             (flag_medium),
    .flag_high               (flag_high),
    .energy_start            (energy_start),
    .energy_start_tag        (energy_start_tag),
    .read_valid              (read_valid),
    .read_first              (read_first),
    .read_tag                (read_tag),
    .read_address            (read_address),
    .pointer_valid           (pointer_valid),
    .pointer_tag             (pointer_tag),
    .pointer_step            (pointer_step),
    .first_valid             (first_valid),
    .first_tag               (first_tag),
    .snapshot_spike_lo       (snapshot_spike_lo),
    .snapshot_spike_hi       (snapshot_spike_hi),
    .snapshot_spike_fraction (snapshot_spike_fraction),
    .snapshot_fg_threshold   (snapshot_fg_threshold),
    .snapshot_lsb_shift      (snapshot_lsb_shift),
    .snapshot_flag_medium    (snapshot_flag_medium),
    .snapshot_flag_high      (snapshot_flag_high),
    .map_request             (map_request),
    .map_load                (map_load),
    .map_entry               (map_entry),
    .map_acknowledge         (map_acknowledge),
    .map_enable              (map_enable),
    .map_write               (map_write),
    .map_step_read           (map_step_read),
    .map_address             (map_address),
    .window_first            (window_first),
    .select_valid            (select_valid),
    .build_first             (build_first),
    .stage_first             (stage_first),
    .stage_last              (stage_last),
    .stage_tag               (stage_tag),
    .stage_count             (stage_count),
    .crossings               (crossings),
    .seq_dropped             (seq_dropped),
    .busy                    (sequencer_busy),
    .pending                 (crossings_pending),
    .pipeline_window         (pipeline_window)
  );

  // MAP
  logic [255:0] map_entry_data;

  tcc_map u_map (
    .clk        (ctrl_clk),
    .reset      (core_reset),
    .enable     (map_enable),
    .write      (map_write),
    .step_read  (map_step_read),
    .address    (map_address),
    .write_data (map_stage),
    .entry      (map_entry_data),
    .load_data  (map_load_data)
  );

  // ALIGNMENT LANES
  // Lanes keep framing after RUN is cleared until every taken crossing has been read.
  logic         align_active;
  logic [271:0] energy_lanes;
  logic [271:0] tag_lanes;
  logic [7:0]   tag_start;
  logic [47:0]  tag_start_tag;

  assign align_active = run | crossings_pending;

  for (genvar l = 0; l < 8; l++) begin : g_energy
    tcc_align #(
      .WIDTH      (40),
      .DEPTH      (128),
      .FIFO_DEPTH (0)
    ) u_align (
      .clk            (align_clk),
      .reset          (core_reset),
      .run            (run),
      .active         (align_active),
      .clear_counters (clear_counters),
      .link_valid     (energy_valid[l]),
      .link_data      (energy_data[40*l +: 40]),
      .start          (energy_start[l]),
      .start_tag      (energy_start_tag[6*l +: 6]),
      .read_valid     (read_valid),
      .read_first     (read_first),
      .read_tag       (read_tag),
      .read_address   (read_address),
      .pointer_valid  (pointer_valid),
      .pointer_tag    (pointer_tag),
      .pointer_step   (pointer_step),
      .first_valid    (first_valid),
      .first_tag      (first_tag),
      .spike_lo       (snapshot_spike_lo),
      .spike_hi       (snapshot_spike_hi),
      .lane_out       (energy_lanes[34*l +: 34]),
      .error_count    (lane_errors[16*l +: 16])
    );
  end

  for (genvar l = 0; l < 8; l++) begin : g_tag
    tcc_align #(
      .WIDTH      (56),
      .DEPTH      (64),
      .FIFO_DEPTH (32)
    ) u_align (
      .clk            (align_clk),
      .reset          (core_reset),
      .run            (run),
      .active         (align_active),
      .clear_counters (clear_counters),
      .link_valid     (tag_valid[l]),
      .link_data      (tag_data[56*l +: 56]),
      .start          (tag_start[l]),
      .start_tag      (tag_start_tag[6*l +: 6]),
      .read_valid     (read_valid),
      .read_first     (read_first),
      .read_tag       (read_tag),
      .read_address   (read_address),
      .pointer_valid  (pointer_valid),
      .pointer_tag    (pointer_tag),
      .pointer_step   (pointer_step),
      .first_valid    (first_valid),
      .first_tag      (first_tag),
      .spike_lo       (snapshot_spike_lo),
      .spike_hi       (snapshot_spike_hi),
      .lane_out       (tag_lanes[34*l +: 34]),
      .error_count    (lane_errors[128 + 16*l +: 16])
    );
  end

  // WINDOW AND CROSSBAR
  // The transport registers inside the crossbar belong to the builders region.
  logic [NB-1:0]    select_tower_valid;
  logic [7*NB-1:0]  select_tower_number;
  logic [90*NB-1:0] select_tower_strips;

  tcc_xbar #(
    .NB (NB)
  ) u_xbar (
    .clk          (build_clk),
    .reset        (core_reset),
    .energy_lanes (energy_lanes),
    .tag_lanes    (tag_lanes),
    .window_first (window_first),
    .select_valid (select_valid),
    .map_entry    (map_entry_data),
    .tower_valid  (select_tower_valid),
    .tower_number (select_tower_number),
    .tower_strips (select_tower_strips)
  );

  // BUILDERS
  logic [NB-1:0]    tower_valid;
  logic [7*NB-1:0]  tower_number;
  logic [12*NB-1:0] tower_primitive;
  logic [8*NB-1:0]  tower_energy;
  logic [NB-1:0]    tower_veto;

  for (genvar b = 0; b < NB; b++) begin : g_builder
    tcc_builder u_builder (
      .clk            (build_clk),
      .reset          (core_reset),
      .settings_load  (build_first),
      .fg_threshold   (snapshot_fg_threshold),
      .spike_fraction (snapshot_spike_fraction),
      .lsb_shift      (snapshot_lsb_shift),
      .in_valid       (select_tower_valid[b]),
      .in_tower       (select_tower_number[7*b +: 7]),
      .in_strips      (select_tower_strips[90*b +: 90]),
      .out_valid      (tower_valid[b]),
      .out_tower      (tower_number[7*b +: 7]),
      .out_primitive  (tower_primitive[12*b +: 12]),
      .out_energy     (tower_energy[8*b +: 8]),
      .out_veto       (tower_veto[b])
    );
  end

  // PRIMITIVE OUTPUT
  tcc_prim_out #(
    .NB (NB)
  ) u_prim_out (
    .clk           (build_clk),
    .reset         (core_reset),
    .in_valid      (tower_valid),
    .in_tower      (tower_number),
    .in_primitive  (tower_primitive),
    .in_tag        (stage_tag),
    .prim_valid    (prim_valid),
    .prim_data     (prim_data),
    .prim_tower    (prim_tower),
    .prim_crossing (prim_crossing)
  );

  // CLASSIFIER
  logic         ring_write;
  logic [8:0]   ring_index;
  logic [127:0] ring_word0;
  logic [127:0] ring_word1;
  logic         classifier_busy;

  tcc_classifier #(
    .NB (NB)
  ) u_classifier (
    .clk          (ring_clk),
    .reset        (core_reset),
    .tower_valid  (tower_valid),
    .tower_number (tower_number),
    .tower_energy (tower_energy),
    .tower_veto   (tower_veto),
    .stage_first  (stage_first),
    .stage_last   (stage_last),
    .stage_tag    (stage_tag),
    .stage_count  (stage_count),
    .flag_medium  (snapshot_flag_medium),
    .flag_high    (snapshot_flag_high),
    .ring_write   (ring_write),
    .ring_index   (ring_index),
    .ring_word0   (ring_word0),
    .ring_word1   (ring_word1),
    .busy         (classifier_busy)
  );

  // RING
  logic         ring_read;
  logic [8:0]   ring_read_index;
  logic         ring_read_grant;
  logic         ring_read_valid;
  logic [127:0] ring_read_word0;
  logic [127:0] ring_read_word1;
  logic [9:0]   ring_written;
  logic [8:0]   ring_last_index;

  tcc_ring u_ring (
    .clk         (ring_clk),
    .reset       (core_reset),
    .write       (ring_write),
    .write_index (ring_index),
    .write_word0 (ring_word0),
    .write_word1 (ring_word1),
    .read        (ring_read),
    .read_index  (ring_read_index),
    .read_grant  (ring_read_grant),
    .read_valid  (ring_read_valid),
    .read_word0  (ring_read_word0),
    .read_word1  (ring_read_word1),
    .written     (ring_written),
    .last_index  (ring_last_index)
  );

  // READOUT
  logic readout_want;

  tcc_readout u_readout (
    .clk             (ring_clk),
    .root_clk        (core_root),
    .reset           (core_reset),
    .l1a             (l1a),
    .l1a_offset      (l1a_offset),
    .clear_counters  (clear_counters),
    .ring_read       (ring_read),
    .ring_read_index (ring_read_index),
    .ring_read_grant (ring_read_grant),
    .ring_read_valid (ring_read_valid),
    .ring_word0      (ring_read_word0),
    .ring_word1      (ring_read_word1),
    .ring_written    (ring_written),
    .ring_last_index (ring_last_index),
    .daq_clk         (daq_root),
    .daq_reset       (daq_reset),
    .daq_valid       (daq_valid),
    .daq_last        (daq_last),
    .daq_data        (daq_data),
    .daq_ready       (daq_ready),
    .l1a_accepted    (l1a_accepted),
    .l1a_refused     (l1a_refused),
    .want            (readout_want)
  );

  // GATE REQUESTS
  // Alignment also stays open while taken crossings are read, because a cleared RUN lets them finish.
  assign align_want = run | access_pending | sequencer_busy;
  assign ctrl_want  = run | access_pending | sequencer_busy;
  assign build_want = pipeline_window | access_pending;
  assign ring_want  = pipeline_window | classifier_busy | readout_want | access_pending;

endmodule
