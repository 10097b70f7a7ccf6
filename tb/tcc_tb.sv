`timescale 1ns/1ps

module tcc_tb;
  import tcc_tb_pkg::*;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0] energy_valid;
  logic [319:0] energy_data;
  logic [7:0] tag_valid;
  logic [447:0] tag_data;
  logic [3:0] prim_valid;
  logic [47:0] prim_data;
  logic [27:0] prim_tower;
  logic [5:0] prim_crossing;
  logic daq_clk;
  logic daq_rst_n;
  logic daq_valid;
  logic daq_last;
  logic [63:0] daq_data;
  logic l1a;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  tcc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_clk_out(cfg_clk_out),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .energy_valid(energy_valid),
    .energy_data(energy_data),
    .tag_valid(tag_valid),
    .tag_data(tag_data),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .prim_tower(prim_tower),
    .prim_crossing(prim_crossing),
    .daq_clk(daq_clk),
    .daq_rst_n(daq_rst_n),
    .daq_valid(daq_valid),
    .daq_last(daq_last),
    .daq_data(daq_data),
    .l1a(l1a),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // RUN CONTROL
  string test_name;
  string next_names;
  string tests [$];        // the first test, then those of +next, with every reset between
  int seed;
  real period_ns;
  int error_count;
  int debug_level;
  int edge_number;       // last rising edge of core_clk
  int daq_edge_number;
  realtime core_rise_time;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real DAQ_HALF = 1.5625;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR: edge %0d: %s", edge_number + 1, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE: edge %0d: %s", edge_number + 1, message);
  endfunction

  // STIMULUS STATE
  typedef struct packed {
    int at;
    logic [55:0] word;
  } link_word_t;

  localparam int F_DROP = 1;       // word k missing, the others in place
  localparam int F_IDLE = 2;       // one idle cycle before word k
  localparam int F_WRONG_TAG = 3;  // every word carries tag + param
  localparam int F_PAUSE = 4;      // three idle cycles before word k
  localparam int F_LOST = 5;       // no word of the crossing
  localparam int F_EXTRA = 6;      // a 23rd word
  localparam int F_TAG0 = 7;       // word 0 alone carries tag + param
  localparam int F_MID_TAG = 8;    // word k alone carries tag + param
  localparam int F_SHIFT = 9;      // word k missing, the later words one edge early
  localparam int F_TWICE = 10;     // word k sent twice, the later words one edge late
  localparam int F_REPEAT = 11;    // every word carries tag + param, word 0 after k idle cycles

  typedef struct packed {
    int crossing;
    int lane;
    int kind;
    int k;
    int param;
  } fault_t;

  link_word_t link_queue [16][$];
  fault_t faults [$];
  logic strict_framing;     // a short crossing reads as an error from its first word on
  logic planned_short [16][64];
  logic [31:0] rng_data;
  logic [31:0] rng_l1a;
  logic [31:0] rng_params;
  logic [31:0] rng_junk;
  int energy_skew [8];
  int link_last_at [16];   // edge of the last word scheduled on each link
  int tag_delay [8];
  int traffic_remaining;
  int traffic_number;      // next crossing number (tag is its low six bits)
  int traffic_base;        // edge of the next crossing's earliest energy word 0
  int traffic_pattern;
  int traffic_first_base;
  int traffic_spacing;     // edges between crossings, 0 for the trigger's 26 and 27
  logic spike_pattern;     // tag words alternate spike-tagged and clean along each link
  int l1a_edges [$];
  int last_scheduled_l1a;
  int base_of_crossing [int];
  const int spacing_pattern [5] = '{26, 26, 27, 26, 27};

  // MODEL STATE: LANES (0 to 7 energy, 8 to 15 tag)
  logic lane_active [16];
  logic lane_framed [16];
  logic lane_open [16];
  logic [5:0] lane_tag [16];
  logic lane_tag_valid [16];
  int lane_count [16];
  logic lane_gap_mark [16];
  int lane_idle [16];
  logic lane_bad [16];      // 23rd word seen, already counted
  int lane_full_edge [16];  // edge of the 22nd word of the open crossing
  logic late_reached = 0;      // read pointer has reached the first crossing taken
  logic late_window_over = 0;
  logic lane_seen_valid [16];
  logic [5:0] lane_seen_tag [16];
  int lane_guard [16];
  logic [5:0] slot_tag [16][8];
  int slot_state [16][8];   // 0 empty, 1 good, 2 bad, 3 energy crossing not yet known complete
  int slot_change [16][8];  // first read edge that sees the present slot entry
  logic [5:0] slot_tag_before [16][8];
  int slot_state_before [16][8];
  logic buffer_written [16][128];
  logic [5:0] buffer_tag [16][128];
  logic buffer_error [16][128];
  logic [55:0] buffer_word [16][128];
  int buffer_edge [16][128];
  logic before_written [16][128];  // entry before its last write, read at the write edge or earlier
  logic [5:0] before_tag [16][128];
  logic before_error [16][128];
  logic [55:0] before_word [16][128];
  logic raw_valid [16];
  logic [5:0] raw_tag [16];
  int raw_idle [16];
  int raw_change_edge [16];

  typedef struct packed {
    int address;
    int admit;             // edge at which a tag lane takes the word, two after its arrival
    logic [5:0] tag;
    logic error;
    logic [55:0] word;
  } pending_t;
  pending_t tag_fifo [16][$];
  pending_t tag_incoming [16][$];

  // MODEL STATE: CORE
  logic last_read_valid;
  logic [5:0] last_read_tag;
  logic outputs_trusted;
  logic core_reset_model;
  int core_release_edge = -1;
  int core_active_from;
  int core_epoch;
  logic run_model;
  logic run_pending;
  logic run_pending_value;
  int run_pending_edge;
  int run_window_start;
  int last_energy_start_edge;
  int seq_tag [$];
  int seq_due [$];
  int seq_taken [$];       // edge of the confirming start
  logic seq_last_valid;
  logic [5:0] seq_last_tag;
  int seq_last_edge;
  logic seq_first_valid;   // first crossing taken since the core reset or RUN start
  logic [5:0] seq_first_tag;
  int seq_first_edge;
  logic held_valid [8];    // each energy lane's start that no other lane has confirmed yet
  logic [5:0] held_tag [8];
  int held_edge [8];
  logic [5:0] dropped_tags [$];   // every dropped tag still remembered, with its edge
  int dropped_edges [$];
  logic [5:0] starts [$];  // energy lane starts of the current edge
  int start_lanes [$];     // their lanes
  int late_reads;          // crossings read up to four edges late
  int tag_queue_peak [8];  // most words waiting at once on each tag link
  int lanes_stopping_until; // RUN cleared: lane counts up to here are not determined
  logic lanes_stopping;
  logic seq_due_valid;
  int seq_last_due;
  int read_crossing;       // crossing being read, -1 when none
  int read_start;
  int crossing_total;      // crossings read since the start of the run
  int crossing_count;      // crossings read since the core reset
  strip_t [15:0] window_previous;
  int epoch_read_edge [$];
  int crossing_by_count [int];   // key epoch * 65536 + count

  typedef struct packed {
    logic [5:0] tag;
    int count;
    int read_edge;
    int epoch;
    int ncand;
    logic [3:0] alive;
    settings_t [3:0] cand;
    logic [3:0][67:0][7:0] plane_energy;
    logic [3:0][67:0] plane_veto;
    logic [3:0] plane_unknown;
    logic [3:0][255:0] ring;
    int first_seen;
    int last_seen;
    int last_expected;
    logic [31:0] prim_hash;
    logic [15:0] error_lanes;   // lanes with a strip read as an error
    logic done;
  } crossing_t;
  crossing_t crossings [int];

  typedef struct packed {
    int crossing;
    int step;
    lanes_t [3:0] cand;
  } expect_t;
  expect_t expected [int];

  typedef struct packed {
    logic [6:0] tower;
    logic [11:0] prim;
    logic [11:0] care;
  } packed_tower_t;
  packed_tower_t pack_queue [4][$];
  packed_tower_t step_towers [$];
  int builders;            // NB of the block under test
  logic bursty_map;

  // MODEL STATE: SETTINGS, REGISTERS, MAP
  typedef struct packed {
    int lo;
    int hi;
    settings_t value;
  } setting_change_t;
  setting_change_t setting_changes [$];
  settings_t settings_initial;
  logic [31:0] shadow [int];
  logic [255:0] map_model [64];
  logic map_known [64];
  logic [255:0] map_before [64];   // entry before its last commit
  logic map_before_known [64];
  logic map_open [64];             // commit cut by a configuration reset: before or after it, whole
  logic [255:0] staging_model;
  logic staging_known;
  int map_state;           // 0 idle, 1 busy, 2 not determined
  int map_busy_until;
  int map_pending_entry;
  int map_pending_bank_until;

  // MODEL STATE: COUNTERS AND EVENTS
  int counter_value [COUNTERS];
  int counter_slack [COUNTERS];  // extra counts the interface note leaves open
  int history_edge [COUNTERS][$];
  int history_value [COUNTERS][$];
  logic daq_ready_known;
  int last_accept_edge;
  int event_number;        // L1As accepted since the core reset
  logic l1a_spacing_free;  // directed L1As closer than the trigger rules

  typedef struct packed {
    int number;
    int at;
    int epoch;
    int offset;
    int written;           // crossings whose ring entry was written before the L1A
  } event_t;
  event_t events_expected [$];
  int events_seen;
  int events_aborted;
  int events_lost;

  // DAQ CHECKER STATE
  int daq_word_index;      // -1 between events
  event_t daq_event;
  logic daq_event_empty;
  int daq_event_crossing;
  logic [3:0] daq_event_alive;
  logic daq_reset_seen;
  int daq_reset_edge;
  logic daq_in_event;
  int daq_headers;

  // WORKLOAD FIGURES
  int worst_latency;
  int worst_occupancy;
  logic print_crossings;

  // AXI MASTER STATE
  logic q_awready;
  logic q_wready;
  logic q_bvalid;
  logic [1:0] q_bresp;
  logic q_arready;
  logic q_rvalid;
  logic [31:0] q_rdata;
  logic [1:0] q_rresp;
  logic cfg_level_before;
  logic cfg_rise;
  int cfg_rise_count;
  int cfg_rises_in_reset;
  int cfg_rises_released;   // cfg_clk_out rises since cfg_rst_n rose
  int cfg_reset_edge;
  logic cfg_reset_seen;
  logic axi_bready_hold;
  int axi_ready_delay;
  int axi_last_w_edge;
  int axi_last_b_edge;
  int axi_last_b_offer;    // edge at which bvalid rose
  logic bvalid_before;
  int bvalid_rise_edge;
  int axi_last_ar_edge;
  int axi_last_r_edge;
  logic axi_aborted;
  logic cfg_monitor_on;
  realtime cfg_change_time;
  logic cfg_change_seen;
  logic cfg_stopped_check;

  event drive_event;
  logic background_done;
  event daq_drive_event;

  // CLOCKS
  initial begin
    core_clk = 0;
    edge_number = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    #(period_ns / 2);
    forever begin
      #(period_ns / 2 - SAMPLE_LEAD);
      core_sample();
      #(SAMPLE_LEAD);
      core_rise_time = $realtime;
      core_clk = 1;
      edge_number++;
      #(period_ns / 2);
      core_clk = 0;
      cfg_rise = !cfg_level_before && cfg_clk_out === 1'b1;
      if (cfg_rise)
        cfg_rise_count++;
      if (cfg_rst_n !== 1'b1) begin
        cfg_rises_released = 0;
        if (cfg_rise)
          cfg_rises_in_reset++;
      end else if (cfg_rises_in_reset > 0) begin
        if (cfg_rise)
          cfg_rises_released++;
        if (cfg_rises_released >= 2)
          cfg_rises_in_reset = 0;
      end
      drive_links();
      ->drive_event;
    end
  end

  initial begin
    daq_clk = 0;
    daq_edge_number = 0;
    #(0.7771);
    forever begin
      #(DAQ_HALF - SAMPLE_LEAD);
      daq_sample();
      #(SAMPLE_LEAD);
      daq_clk = 1;
      daq_edge_number++;
      #(DAQ_HALF);
      daq_clk = 0;
      ->daq_drive_event;
    end
  end

  // CFG_CLK_OUT MONITOR
  always @(cfg_clk_out) begin
    realtime now;
    realtime length;
    now = $realtime;
    if (cfg_monitor_on) begin
      if ($isunknown(cfg_clk_out))
        report("cfg_clk_out unknown");
      if (now != core_rise_time)
        report($sformatf("cfg_clk_out changed at %0t, not at a core_clk rising edge", now));
      if (cfg_stopped_check)
        report("cfg_clk_out changed while it must stay stopped in core reset");
      if (cfg_change_seen) begin
        length = now - cfg_change_time;
        if (cfg_clk_out == 1'b0 && (length < period_ns * 0.99 || length > period_ns * 1.01))
          report($sformatf("cfg_clk_out high phase of %0.3f ns", length));
        if (cfg_clk_out == 1'b1 && length < period_ns * 0.99)
          report($sformatf("cfg_clk_out low phase of %0.3f ns", length));
      end
    end
    cfg_change_time = now;
    cfg_change_seen = 1;
  end

  // LINK DRIVER
  function automatic void drive_links();
    int upcoming;
    logic [55:0] word;
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    upcoming = edge_number + 1;
    if (traffic_remaining > 0 && traffic_base <= upcoming + 1)
      schedule_crossing();
    for (int lane = 0; lane < 16; lane++) begin
      junk_high = rng_next(rng_junk);
      junk_low = rng_next(rng_junk);
      word = {junk_high[23:0], junk_low};
      while (link_queue[lane].size() > 0 && link_queue[lane][0].at < upcoming) begin
        report($sformatf("bench: lane %0d word for edge %0d was not sent", lane, link_queue[lane][0].at));
        void'(link_queue[lane].pop_front());
      end
      if (link_queue[lane].size() > 0 && link_queue[lane][0].at == upcoming) begin
        word = link_queue[lane].pop_front().word;
        if (lane < 8)
          energy_valid[lane] = 1'b1;
        else
          tag_valid[lane - 8] = 1'b1;
      end else begin
        if (lane < 8)
          energy_valid[lane] = 1'b0;
        else
          tag_valid[lane - 8] = 1'b0;
      end
      if (lane < 8)
        energy_data[40*lane +: 40] = word[39:0];
      else
        tag_data[56*(lane - 8) +: 56] = word;
    end
    l1a = 1'b0;
    while (l1a_edges.size() > 0 && l1a_edges[0] < upcoming)
      void'(l1a_edges.pop_front());
    if (l1a_edges.size() > 0 && l1a_edges[0] == upcoming) begin
      l1a = 1'b1;
      void'(l1a_edges.pop_front());
    end
  endfunction

  function automatic void schedule_crossing();
    logic [5:0] tag;
    logic [55:0] words [16][22];
    int number;
    int base;
    int at;
    logic [5:0] word_tag;
    number = traffic_number;
    base = traffic_base;
    tag = 6'(number);
    base_of_crossing[number] = base;
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 22; k++) begin
        words[lane][k][16:0] = random_energy_strip(rng_data);
        words[lane][k][33:17] = random_energy_strip(rng_data);
      end
    for (int lane = 8; lane < 16; lane++)
      for (int k = 0; k < 22; k++) begin
        words[lane][k][24:0] = random_tag_strip(rng_data);
        words[lane][k][49:25] = random_tag_strip(rng_data);
        if (spike_pattern)
          words[lane][k][49:0] = spike_pattern_word(k, words[lane][k][49:0]);
      end
    for (int lane = 0; lane < 16; lane++) begin
      fault_t fault;
      fault = '0;
      foreach (faults[i])
        if (faults[i].crossing == number && faults[i].lane == lane)
          fault = faults[i];
      at = base + (lane < 8 ? energy_skew[lane] : tag_delay[lane - 8]);
      if (fault.kind == F_REPEAT)
        at = link_last_at[lane] + 1 + fault.k;
      planned_short[lane][tag] = fault.kind == F_DROP || fault.kind == F_SHIFT || fault.kind == F_TWICE;
      if (fault.kind == F_LOST)
        continue;
      for (int k = 0; k < 22; k++) begin
        link_word_t item;
        if (fault.kind == F_SHIFT && k == fault.k)
          continue;
        if ((fault.kind == F_IDLE && k == fault.k) || (fault.kind == F_PAUSE && k == fault.k))
          at += (fault.kind == F_IDLE) ? 1 : 3;
        item.at = at;
        word_tag = tag;
        if (fault.kind == F_WRONG_TAG || fault.kind == F_REPEAT || (fault.kind == F_TAG0 && k == 0) ||
            (fault.kind == F_MID_TAG && k == fault.k))
          word_tag = tag + 6'(fault.param);
        if (lane < 8)
          item.word = {16'd0, word_tag, words[lane][k][33:0]};
        else
          item.word = {word_tag, words[lane][k][49:0]};
        if (!(fault.kind == F_DROP && k == fault.k))
          link_queue[lane].push_back(item);
        at++;
        if (fault.kind == F_TWICE && k == fault.k) begin
          item.at = at;
          link_queue[lane].push_back(item);
          at++;
        end
      end
      if (fault.kind == F_EXTRA) begin
        link_word_t item;
        logic [31:0] extra_low;
        logic [31:0] extra_high;
        extra_low = rng_next(rng_junk);
        extra_high = rng_next(rng_junk);
        item.at = at;
        if (lane < 8)
          item.word = {16'd0, word_tag, extra_high[1:0], extra_low};
        else
          item.word = {word_tag, extra_high[17:0], extra_low};
        link_queue[lane].push_back(item);
        at++;
      end
      link_last_at[lane] = at - 1;
    end
    traffic_number++;
    traffic_remaining--;
    traffic_base += traffic_spacing > 0 ? traffic_spacing : spacing_pattern[traffic_pattern];
    traffic_pattern = (traffic_pattern + 1) % 5;
  endfunction

  // Both strips of an even word carry one spike of timing code 0 and those of
  // an odd word none, so a word stored one entry off changes every spike tag.
  function automatic logic [49:0] spike_pattern_word(input int k, input logic [49:0] word);
    for (int c = 0; c < 10; c++)
      word[5*c + 4] = 1'b0;
    if (k % 2 == 0) begin
      word[4:0] = 5'b10000;
      word[29:25] = 5'b10000;
    end
    return word;
  endfunction

  function automatic void flush_links();
    for (int lane = 0; lane < 16; lane++)
      link_queue[lane].delete();
    traffic_remaining = 0;
  endfunction

  // COUNTERS
  function automatic void counter_set(input int index, input int value, input int at);
    counter_value[index] = value;
    history_edge[index].push_back(at);
    history_value[index].push_back(value);
  endfunction

  function automatic void counter_increment(input int index, input int at);
    if (index == C_CROSSINGS)
      counter_set(index, (counter_value[index] + 1) & 16'hFFFF, at);
    else if (counter_value[index] < 16'hFFFF)
      counter_set(index, counter_value[index] + 1, at);
  endfunction

  function automatic int counter_at(input int index, input int at);
    int value;
    value = 0;
    foreach (history_edge[index][i])
      if (history_edge[index][i] <= at)
        value = history_value[index][i];
    return value;
  endfunction

  function automatic logic counter_possible(input int index, input int value, input int from, input int to);
    for (int slack = 0; slack <= counter_slack[index]; slack++) begin
      if (counter_at(index, from) + slack == value)
        return 1;
      foreach (history_edge[index][i])
        if (history_edge[index][i] > from && history_edge[index][i] <= to && history_value[index][i] + slack == value)
          return 1;
    end
    return 0;
  endfunction

  // SETTINGS
  function automatic settings_t settings_from_shadow();
    settings_t value;
    value.bank = shadow[A_CTRL][1];
    value.spike_lo = shadow[A_SPIKE_WINDOW][3:0];
    value.spike_hi = shadow[A_SPIKE_WINDOW][7:4];
    value.fraction = shadow[A_SPIKE_FRACTION][3:0];
    value.fg_threshold = shadow[A_FG_THRESHOLD][11:0];
    value.lsb_shift = shadow[A_LSB_SHIFT][2:0];
    value.flag_medium = shadow[A_FLAG_THRESHOLD][7:0];
    value.flag_high = shadow[A_FLAG_THRESHOLD][15:8];
    return value;
  endfunction

  function automatic void settings_changed(input int lo, input int hi);
    setting_change_t change;
    change.lo = lo;
    change.hi = hi;
    change.value = settings_from_shadow();
    setting_changes.push_back(change);
  endfunction

  function automatic int settings_candidates(input int read_edge, output settings_t [3:0] cand);
    settings_t base;
    int count;
    base = settings_initial;
    foreach (setting_changes[i])
      if (setting_changes[i].hi <= read_edge)
        base = setting_changes[i].value;
    cand[0] = base;
    count = 1;
    foreach (setting_changes[i])
      if (setting_changes[i].lo <= read_edge && read_edge < setting_changes[i].hi && setting_changes[i].value != cand[count - 1]) begin
        if (count == 4) begin
          report("bench: more than three setting changes near one first read");
          break;
        end
        cand[count] = setting_changes[i].value;
        count++;
      end
    return count;
  endfunction

  function automatic void reset_shadow();
    shadow[A_CTRL] = 0;
    shadow[A_READ_LATENCY] = 120;
    shadow[A_SPIKE_WINDOW] = 32'hF0;
    shadow[A_SPIKE_FRACTION] = 4;
    shadow[A_FG_THRESHOLD] = 0;
    shadow[A_LSB_SHIFT] = 0;
    shadow[A_FLAG_THRESHOLD] = 32'h8020;
    shadow[A_L1A_OFFSET] = 1;
    shadow[A_MAP_CTRL] = 0;
    for (int i = 0; i < 8; i++)
      shadow[A_MAP_DATA + 12'(4*i)] = 0;
    staging_model = '0;
    staging_known = 1;
    map_state = 0;
  endfunction

  // MODEL: CORE RESET AND RUN
  function automatic void slots_clear(input int lane);
    for (int s = 0; s < 8; s++) begin
      slot_state[lane][s] = 0;
      slot_change[lane][s] = -1000;
    end
  endfunction

  function automatic void sequencer_clear();
    seq_last_valid = 0;
    seq_first_valid = 0;
    dropped_tags.delete();
    dropped_edges.delete();
    for (int lane = 0; lane < 8; lane++)
      held_valid[lane] = 0;
    starts.delete();
    start_lanes.delete();
  endfunction

  function automatic void model_core_reset(input int at);
    for (int lane = 0; lane < 16; lane++) begin
      lane_active[lane] = 0;
      lane_framed[lane] = 0;
      lane_open[lane] = 0;
      lane_tag_valid[lane] = 0;
      lane_seen_valid[lane] = 0;
      lane_idle[lane] = 0;
      slots_clear(lane);
      tag_fifo[lane].delete();
      tag_incoming[lane].delete();
    end
    seq_tag.delete();
    seq_due.delete();
    seq_taken.delete();
    sequencer_clear();
    seq_due_valid = 0;
    last_read_valid = 0;
    lanes_stopping = 0;
    if (read_crossing >= 0)
      crossings[read_crossing].done = 1;
    read_crossing = -1;
    crossing_count = 0;
    event_number = 0;
    foreach (expected[e])
      if (e > at)
        expected.delete(e);
    epoch_read_edge.delete();
    core_epoch++;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_set(i, 0, at);
      counter_slack[i] = 0;
    end
    daq_ready_known = 0;
  endfunction

  // Lanes start unframed, with empty slot tables. A lane that is idle must
  // stay idle for three edges, and a lane in mid-crossing must not start one
  // in the window, because the edge at which the block wakes up is not exact.
  // Only a crossing that starts in the first 'early' edges of the window is
  // let through: the lanes see RUN set after its word 0, so it is never taken
  // and they drop the rest of it.
  function automatic void lanes_activate(input int at, input int window_start, input int early);
    if (read_crossing >= 0)
      report("bench: RUN set again while a crossing is read");
    sequencer_clear();
    lanes_stopping = 0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_active[lane] = 1;
      lane_framed[lane] = 0;
      lane_open[lane] = 0;
      lane_tag_valid[lane] = 0;
      lane_bad[lane] = 0;
      lane_idle[lane] = 0;
      lane_seen_valid[lane] = 0;
      lane_guard[lane] = at + 3;
      tag_fifo[lane].delete();
      tag_incoming[lane].delete();
      slots_clear(lane);
      if (raw_valid[lane]) begin
        if (raw_change_edge[lane] >= window_start + early)
          report($sformatf("bench: lane %0d starts a crossing inside the wake-up window", lane));
        lane_seen_valid[lane] = 1;
        lane_seen_tag[lane] = raw_tag[lane];
        lane_guard[lane] = at;
      end
    end
  endfunction

  // The edge at which the lanes stop after RUN is cleared is known only to
  // within the build of the last crossing, so their counts in those edges
  // and the close of a crossing cut there are open.
  function automatic void lanes_stop();
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_active[lane] && lane_open[lane])
        counter_slack[C_LANE + lane]++;
      lane_active[lane] = 0;
      lane_open[lane] = 0;
      tag_fifo[lane].delete();
      tag_incoming[lane].delete();
    end
    lanes_stopping = 0;
  endfunction

  // The window opens at the edge before the B response of a RUN write, and the
  // lanes see RUN set one or two edges after that response.
  localparam int RUN_EARLY = 3;

  function automatic void model_run_change(input logic value, input int window_start, input int settle);
    note($sformatf("RUN %0d written, window %0d to %0d", value, window_start, settle));
    if (run_pending)
      report("bench: two RUN changes overlap");
    run_pending = 1;
    run_pending_value = value;
    run_window_start = window_start;
    run_pending_edge = settle;
  endfunction

  // MODEL: FRAMING
  localparam int LATE_IDLE_LIMIT = 32;
  localparam int READ_MARGIN = 23;      // word 0 of any link to its first read
  localparam int TAG_QUEUE_DEPTH = 32;  // waiting words in front of a tag buffer
  function automatic void count_lane_error(input int lane, input int at);
    if (debug_level > 1)
      $display("DEBUG lane %0d error at %0d%s", lane, at, lanes_stopping ? " (open)" : "");
    if (lanes_stopping)
      counter_slack[C_LANE + lane]++;
    else
      counter_increment(C_LANE + lane, at);
  endfunction

  // A slot entry written by the word or idle cycle that arrives at edge at
  // is seen by the read check from the read at edge at + 1.
  function automatic void slot_set(input int lane, input logic [5:0] tag, input int state, input int at);
    int s;
    s = int'(tag[2:0]);
    if (slot_change[lane][s] != at + 1) begin
      slot_tag_before[lane][s] = slot_tag[lane][s];
      slot_state_before[lane][s] = slot_state[lane][s];
      slot_change[lane][s] = at + 1;
    end
    slot_tag[lane][s] = tag;
    slot_state[lane][s] = state;
  endfunction

  function automatic void mark_bad(input int lane, input int at);
    int s;
    s = int'(lane_tag[lane][2:0]);
    if (slot_tag[lane][s] == lane_tag[lane] && (slot_state[lane][s] == 1 || slot_state[lane][s] == 3))
      slot_set(lane, lane_tag[lane], 2, at);
  endfunction

  // A crossing is known complete at the edge after its 22nd word when that
  // edge brings no further word of it: an idle cycle, or the next tag's word 0.
  function automatic void check_complete(input int lane, input int at, input logic valid, input logic [5:0] tag);
    int s;
    if (!lane_open[lane] || lane_bad[lane] || lane_count[lane] != 22 || lane_full_edge[lane] != at - 1)
      return;
    if (valid && tag != lane_tag[lane] + 6'd1)
      return;
    s = int'(lane_tag[lane][2:0]);
    if (slot_tag[lane][s] == lane_tag[lane] && slot_state[lane][s] == 3)
      slot_set(lane, lane_tag[lane], 1, at);
  endfunction

  function automatic void close_crossing(input int lane, input int at);
    lane_open[lane] = 0;
    if (lane_count[lane] != 22 && !lane_bad[lane]) begin
      mark_bad(lane, at);
      count_lane_error(lane, at);
    end
  endfunction

  // 'at' is the edge at which the macro takes the write; a read at that edge
  // or earlier still returns the entry's old content.
  function automatic void buffer_write(input int lane, input int at, input pending_t item);
    int entry;
    entry = item.address % (lane < 8 ? 128 : 64);
    before_written[lane][entry] = buffer_written[lane][entry];
    before_tag[lane][entry] = buffer_tag[lane][entry];
    before_error[lane][entry] = buffer_error[lane][entry];
    before_word[lane][entry] = buffer_word[lane][entry];
    buffer_written[lane][entry] = 1;
    buffer_tag[lane][entry] = item.tag;
    buffer_error[lane][entry] = item.error;
    buffer_word[lane][entry] = item.word;
    buffer_edge[lane][entry] = at;
  endfunction

  // Read pointer R that the tag lanes judge a write at edge 'at' against: the
  // word read there, or word 0 of the next crossing between reads. A newly
  // taken crossing reaches the pointer seven edges after its confirming start;
  // until then it is word 0 after the last crossing read, or none after a core
  // reset, when every entry is free.
  function automatic int read_pointer(input int at);
    if (read_crossing >= 0)
      return (22 * int'(crossings[read_crossing].tag) + at - read_start) % 1408;
    if (seq_tag.size() > 0 && at >= seq_taken[0] + 7)
      return 22 * seq_tag[0];
    if (last_read_valid)
      return (22 * int'(last_read_tag) + 22) % 1408;
    return -1;
  endfunction

  function automatic logic entry_free(input int address, input int pointer);
    return pointer < 0 || (address - pointer + 1408) % 1408 < 64;
  endfunction

  function automatic logic entry_late(input int address, input int pointer);
    return pointer >= 0 && (pointer - address + 1408) % 1408 >= 1 && (pointer - address + 1408) % 1408 <= 703;
  endfunction

  // Late words count from five edges after the first crossing's confirming
  // start on. Only those of crossings 0 to 31 after it count until the read
  // pointer, having reached it, lies 32 to 63 crossings past it; from then on
  // every late word counts.
  function automatic void late_window_track(input int pointer);
    logic [5:0] ahead;
    if (!seq_first_valid) begin
      late_reached = 0;
      late_window_over = 0;
      return;
    end
    if (pointer < 0)
      return;
    ahead = 6'(pointer / 22) - seq_first_tag;
    if (ahead == 0)
      late_reached = 1;
    if (late_reached && ahead >= 32)
      late_window_over = 1;
  endfunction

  function automatic logic late_counted(input logic [5:0] tag, input int at);
    logic [5:0] ahead;
    if (!seq_first_valid || at < seq_first_edge + 5)
      return 0;
    if (late_window_over)
      return 1;
    ahead = tag - seq_first_tag;
    return ahead < 32;
  endfunction

  // Tag lane admission at edge 'at'. The oldest waiting word leaves first,
  // written if its entry is free or dropped if late, at most one an edge.
  // The word that arrived two edges earlier is then written straight away
  // only if nothing was waiting, dropped if late, and otherwise queued; with
  // the queue still full it is dropped and counted.
  function automatic void tag_lane_admit(input int lane, input int at);
    int pointer;
    logic waiting;
    pending_t item;
    pointer = read_pointer(at);
    late_window_track(pointer);
    waiting = tag_fifo[lane].size() > 0;
    if (waiting) begin
      item = tag_fifo[lane][0];
      if (entry_free(item.address, pointer)) begin
        buffer_write(lane, at, item);
        void'(tag_fifo[lane].pop_front());
      end else if (entry_late(item.address, pointer)) begin
        if (late_counted(item.tag, at))
          count_lane_error(lane, at);
        void'(tag_fifo[lane].pop_front());
      end
    end

    if (tag_incoming[lane].size() == 0 || tag_incoming[lane][0].admit != at)
      return;
    item = tag_incoming[lane].pop_front();
    if (!waiting && entry_free(item.address, pointer))
      buffer_write(lane, at, item);
    else if (entry_late(item.address, pointer)) begin
      if (late_counted(item.tag, at))
        count_lane_error(lane, at);
    end else if (tag_fifo[lane].size() >= TAG_QUEUE_DEPTH)
      count_lane_error(lane, at);
    else begin
      tag_fifo[lane].push_back(item);
      if (tag_fifo[lane].size() > tag_queue_peak[lane - 8])
        tag_queue_peak[lane - 8] = tag_fifo[lane].size();
    end
  endfunction

  function automatic void store_word(input int lane, input int at, input logic [55:0] word, input logic error);
    pending_t item;
    item.address = 22 * int'(lane_tag[lane]) + lane_count[lane];
    item.tag = lane_tag[lane];
    item.error = error;
    item.word = word;
    item.admit = at + 2;
    lane_count[lane]++;
    if (lane_count[lane] == 22)
      lane_full_edge[lane] = at;
    if (lane < 8)
      buffer_write(lane, at + 2, item);
    else
      tag_incoming[lane].push_back(item);
  endfunction

  function automatic void open_crossing(input int lane, input int at, input logic [5:0] tag, input logic [55:0] word);
    lane_open[lane] = 1;
    lane_tag[lane] = tag;
    lane_tag_valid[lane] = 1;
    lane_count[lane] = 0;
    lane_gap_mark[lane] = 0;
    lane_bad[lane] = 0;
    lane_full_edge[lane] = -1000;
    slot_set(lane, tag, 3, at);
    store_word(lane, at, word, 0);
    if (lane < 8) begin
      last_energy_start_edge = at;
      starts.push_back(tag);
      if (debug_level > 0)
        $display("DEBUG start lane %0d tag %0d at %0d", lane, tag, at);
    end
  endfunction

  function automatic void frame_lane(input int lane, input int at, input logic valid, input logic [55:0] word);
    logic [5:0] tag;
    tag = lane < 8 ? word[39:34] : word[55:50];

    // raw history, whatever the lane state
    if (valid) begin
      if (raw_idle[lane] >= 3 || raw_tag[lane] != tag)
        raw_change_edge[lane] = at;
      raw_tag[lane] = tag;
      raw_idle[lane] = 0;
    end else if (raw_idle[lane] < 1000)
      raw_idle[lane]++;
    raw_valid[lane] = valid;

    if (!lane_active[lane])
      return;
    check_complete(lane, at, valid, tag);
    if (!valid) begin
      if (lane_idle[lane] < 1000)
        lane_idle[lane]++;
      if (lane_framed[lane] && lane_open[lane] && lane_idle[lane] == 3)
        close_crossing(lane, at);
      return;
    end

    if (!lane_framed[lane]) begin
      if (at < lane_guard[lane] && !lane_seen_valid[lane])
        report($sformatf("bench: lane %0d word too close to the wake-up edge", lane));
      if (lane_seen_valid[lane] && tag != lane_seen_tag[lane] || lane_idle[lane] >= 3) begin
        lane_framed[lane] = 1;
        open_crossing(lane, at, tag, word);
      end else begin
        lane_seen_valid[lane] = 1;
        lane_seen_tag[lane] = tag;
      end
      lane_idle[lane] = 0;
      return;
    end

    // after a gap of three, or after late words; a repeated tag is late only
    // while the link has been idle for fewer than LATE_IDLE_LIMIT cycles
    if (lane_idle[lane] >= 3 || !lane_open[lane]) begin
      if (tag == lane_tag[lane] && lane_idle[lane] < LATE_IDLE_LIMIT)
        count_lane_error(lane, at);
      else
        open_crossing(lane, at, tag, word);

    // the next tag starts a crossing
    end else if (tag == lane_tag[lane] + 6'd1) begin
      close_crossing(lane, at);
      open_crossing(lane, at, tag, word);

    // inside the crossing, where any other tag makes an error word
    end else begin
      if (lane_idle[lane] >= 1)
        lane_gap_mark[lane] = 1;
      if (lane_count[lane] >= 22) begin
        lane_count[lane]++;
        if (!lane_bad[lane]) begin
          lane_bad[lane] = 1;
          mark_bad(lane, at);
          count_lane_error(lane, at);
        end
        count_lane_error(lane, at);
      end else
        store_word(lane, at, word, lane_gap_mark[lane] || tag != lane_tag[lane]);
    end
    lane_idle[lane] = 0;
  endfunction

  // MODEL: SEQUENCER
  localparam int HOLD_EDGES = 8;    // a lone start confirms up to this many edges after its own
  localparam int TAG_MEMORY = 32;   // edges for which a taken or dropped tag is not taken again
  localparam int LATE_READ_LIMIT = 4;

  function automatic logic tag_remembered(input logic [5:0] tag, input int at);
    while (dropped_edges.size() > 0 && at - dropped_edges[0] > TAG_MEMORY) begin
      void'(dropped_tags.pop_front());
      void'(dropped_edges.pop_front());
    end
    return seq_last_valid && tag == seq_last_tag && at - seq_last_edge <= TAG_MEMORY || tag inside {dropped_tags};
  endfunction

  function automatic void drop_crossing(input logic [5:0] tag, input int at);
    if (debug_level > 0)
      $display("DEBUG drop tag %0d at %0d", tag, at);
    counter_increment(C_DROPPED, at);
    dropped_tags.push_back(tag);
    dropped_edges.push_back(at);
  endfunction

  // The read is due READ_LATENCY edges after the confirming start, and seven
  // at least. A read that would begin up to LATE_READ_LIMIT edges too close
  // to the previous one begins 22 edges after it instead.
  function automatic void take_crossing(input logic [5:0] tag, input int at);
    int due;
    if (debug_level > 0)
      $display("DEBUG take tag %0d at %0d run %0d", tag, at, run_model);
    due = at + (shadow[A_READ_LATENCY][7:0] > 7 ? int'(shadow[A_READ_LATENCY][7:0]) : 7);
    if (seq_due_valid && due - seq_last_due < 22 - LATE_READ_LIMIT || seq_tag.size() >= 8) begin
      drop_crossing(tag, at);
      return;
    end
    if (seq_due_valid && due - seq_last_due < 22) begin
      late_reads++;
      due = seq_last_due + 22;
    end
    seq_tag.push_back(tag);
    seq_due.push_back(due);
    seq_taken.push_back(at);
    seq_last_valid = 1;
    seq_last_tag = tag;
    seq_last_edge = at;
    seq_due_valid = 1;
    seq_last_due = due;
    if (!seq_first_valid) begin
      seq_first_valid = 1;
      seq_first_tag = tag;
      seq_first_edge = at;
    end
  endfunction

  // A tag is confirmed by two lanes that start it at this edge, or by one
  // that starts it here and another that holds a start of it. Of several
  // confirmed at one edge, the one with the lowest starting lane is taken and
  // every other one is dropped and remembered.
  function automatic void sequencer_edge(input int at);
    logic [7:0] start_valid;
    logic [5:0] start_tag [8];
    logic [5:0] confirmed [$];

    start_valid = '0;
    foreach (starts[i]) begin
      start_valid[start_lanes[i]] = 1;
      start_tag[start_lanes[i]] = starts[i];
    end
    starts.delete();
    start_lanes.delete();
    for (int lane = 0; lane < 8; lane++) begin
      if (held_valid[lane] && at - held_edge[lane] > HOLD_EDGES)
        held_valid[lane] = 0;
      if (start_valid[lane] && tag_remembered(start_tag[lane], at))
        start_valid[lane] = 0;
    end

    // confirmations in the order of their lowest starting lane
    for (int lane = 0; lane < 8; lane++) begin
      int support;
      if (!start_valid[lane] || start_tag[lane] inside {confirmed})
        continue;
      support = 0;
      for (int other = 0; other < 8; other++)
        if (start_valid[other] && start_tag[other] == start_tag[lane] ||
            held_valid[other] && held_tag[other] == start_tag[lane])
          support++;
      if (support >= 2)
        confirmed.push_back(start_tag[lane]);
    end
    if (run_model)
      foreach (confirmed[i]) begin
        if (i == 0)
          take_crossing(confirmed[i], at);
        else
          drop_crossing(confirmed[i], at);
      end

    // a newer start replaces the lane's held one
    for (int lane = 0; lane < 8; lane++) begin
      if (start_valid[lane]) begin
        held_valid[lane] = 1;
        held_tag[lane] = start_tag[lane];
        held_edge[lane] = at;
      end
      if (held_valid[lane] && held_tag[lane] inside {confirmed})
        held_valid[lane] = 0;
    end
  endfunction

  // MODEL: READ STEPS
  function automatic strip_t read_strip(input int lane, input logic [5:0] tag, input int step, input int half, input int at);
    strip_t strip;
    int depth;
    int entry;
    logic [55:0] word;
    logic written;
    logic [5:0] entry_tag;
    logic entry_error;
    logic error;
    int slot;
    logic [5:0] seen_tag;
    int seen_state;
    depth = lane < 8 ? 128 : 64;
    entry = (22 * int'(tag) + step) % depth;
    strip = '0;
    written = buffer_written[lane][entry];
    entry_tag = buffer_tag[lane][entry];
    entry_error = buffer_error[lane][entry];
    word = buffer_word[lane][entry];
    slot = tag[2:0];
    if (at >= slot_change[lane][slot]) begin
      seen_tag = slot_tag[lane][slot];
      seen_state = slot_state[lane][slot];
    end else begin
      seen_tag = slot_tag_before[lane][slot];
      seen_state = slot_state_before[lane][slot];
    end
    if (written && buffer_edge[lane][entry] >= at) begin
      written = before_written[lane][entry];
      entry_tag = before_tag[lane][entry];
      entry_error = before_error[lane][entry];
      word = before_word[lane][entry];
    end
    error = !(seen_state == 1 && seen_tag == tag);
    error = error || !written || entry_tag != tag || entry_error;
    if (strict_framing && planned_short[lane][tag])
      error = 1;
    if (error && debug_level > 0)
      $display("DEBUG read lane %0d tag %0d step %0d half %0d slot %0d/%0d written %0d entry tag %0d error %0d", lane, tag,
               step, half, seen_state, seen_tag, written, entry_tag, entry_error);
    if (lane < 8) begin
      if (error)
        strip.energy_error = 1;
      else
        strip.energy_fields = half == 0 ? word[16:0] : word[33:17];
    end else begin
      if (error)
        strip.tag_error = 1;
      else
        strip.crystals = half == 0 ? word[24:0] : word[49:25];
    end
    return strip;
  endfunction

  function automatic void read_step(input int at);
    crossing_t x;
    int step;
    strip_t [15:0] current;
    strip_t [31:0] window;
    strip_t [4:0] five;
    strip_t energy_part;
    strip_t tag_part;
    expect_t item;
    logic any_valid;
    logic [255:0] entry;
    int lane_index;
    x = crossings[read_crossing];
    step = at - read_start;

    for (int j = 0; j < 16; j++) begin
      energy_part = read_strip(j % 8, x.tag, step, j / 8, at);
      tag_part = read_strip(8 + j % 8, x.tag, step, j / 8, at);
      current[j] = energy_part;
      current[j].crystals = tag_part.crystals;
      current[j].tag_error = tag_part.tag_error;
      current[j].unknown = energy_part.unknown | tag_part.unknown;
      if (energy_part.energy_error)
        x.error_lanes[j % 8] = 1;
      if (tag_part.tag_error)
        x.error_lanes[8 + j % 8] = 1;
    end
    if (step == 0)
      for (int j = 0; j < 16; j++) begin
        window_previous[j] = '0;
        window_previous[j].absent = 1;
      end
    window = {current, window_previous};

    item = '0;
    item.crossing = read_crossing;
    item.step = step;
    any_valid = 0;
    for (int c = 0; c < x.ncand; c++) begin
      lanes_t lanes;
      lanes = '0;
      lane_index = 0;
      if (!map_known[32 * x.cand[c].bank + step])
        report($sformatf("bench: map entry %0d read before it was loaded", 32 * x.cand[c].bank + step));
      entry = map_model[32 * x.cand[c].bank + step];
      if (step == 0)
        pack_queue[c].delete();
      step_towers.delete();
      for (int b = 0; b < builders; b++) begin
        logic [32:0] field;
        packed_tower_t built;
        int tower;
        field = entry[33*b +: 33];
        if (!field[0])
          continue;
        for (int s = 0; s < 5; s++)
          five[s] = window[field[8 + 5*s +: 5]];
        build_tower(five, x.cand[c], built.prim, built.care);
        tower = int'(field[7:1]);
        built.tower = 7'(tower);
        step_towers.push_back(built);
        if (tower < TOWERS) begin
          x.plane_energy[c][tower] = built.prim[7:0];
          x.plane_veto[c][tower] = built.prim[9];
          if (built.care[9:0] != 10'h3FF)
            x.plane_unknown[c] = 1;
        end
      end

      // towers past the fourth wait in order for the next cycles
      foreach (step_towers[i])
        pack_queue[c].push_back(step_towers[i]);
      while (pack_queue[c].size() > 0 && lane_index < 4) begin
        packed_tower_t built;
        built = pack_queue[c].pop_front();
        lanes.valid[lane_index] = 1;
        lanes.tower[lane_index] = built.tower;
        lanes.prim[lane_index] = built.prim;
        lanes.care[lane_index] = built.care;
        lane_index++;
      end
      if (pack_queue[c].size() > 2 * (builders - 4))
        report($sformatf("bench: map step %0d leaves %0d towers for a queue of %0d", step, pack_queue[c].size(),
                         2 * (builders - 4)));
      if (lane_index > 0)
        any_valid = 1;
      item.cand[c] = lanes;
      if (c == 0)
        for (int i = 0; i < 4; i++)
          if (lanes.valid[i]) begin
            x.prim_hash = mix(x.prim_hash, step);
            x.prim_hash = mix(x.prim_hash, i);
            x.prim_hash = mix(x.prim_hash, 32'(lanes.tower[i]));
            x.prim_hash = mix(x.prim_hash, 32'(lanes.prim[i] & lanes.care[i]));
            x.prim_hash = mix(x.prim_hash, 32'(lanes.care[i]));
          end
    end
    if (any_valid) begin
      expected[at + PRIM_DELAY] = item;
      x.last_expected = at + PRIM_DELAY;
    end
    window_previous = current;

    if (step == 21)
      for (int extra = 1; extra <= 2; extra++) begin
        expect_t tail;
        logic tail_valid;
        tail = '0;
        tail.crossing = read_crossing;
        tail.step = 21 + extra;
        tail_valid = 0;
        for (int c = 0; c < x.ncand; c++)
          for (int i = 0; i < 4 && pack_queue[c].size() > 0; i++) begin
            packed_tower_t built;
            built = pack_queue[c].pop_front();
            tail.cand[c].valid[i] = 1;
            tail.cand[c].tower[i] = built.tower;
            tail.cand[c].prim[i] = built.prim;
            tail.cand[c].care[i] = built.care;
            tail_valid = 1;
          end
        if (tail_valid) begin
          if (expected.exists(at + PRIM_DELAY + extra))
            report("bench: packer queue runs into the next crossing");
          expected[at + PRIM_DELAY + extra] = tail;
          x.last_expected = at + PRIM_DELAY + extra;
        end
      end

    if (step == 21) begin
      last_read_valid = 1;
      last_read_tag = x.tag;
      for (int c = 0; c < x.ncand; c++)
        x.ring[c] = ring_words(x.plane_energy[c], x.plane_veto[c], x.cand[c], x.tag, 16'(x.count));
      epoch_read_edge.push_back(read_start);
      crossing_by_count[x.epoch * 65536 + x.count] = read_crossing;
      read_crossing = -1;
    end
    crossings[item.crossing] = x;
  endfunction

  function automatic void start_read(input int at);
    crossing_t x;
    x = '0;
    x.tag = 6'(seq_tag.pop_front());
    void'(seq_due.pop_front());
    void'(seq_taken.pop_front());
    x.count = crossing_count;
    x.read_edge = at;
    x.epoch = core_epoch;
    x.ncand = settings_candidates(at, x.cand);
    x.alive = 4'((1 << x.ncand) - 1);
    x.first_seen = -1;
    x.last_seen = -1;
    x.prim_hash = 32'h811C9DC5;
    crossing_count++;
    counter_increment(C_CROSSINGS, at);
    if (map_pending_entry >= 0)
      for (int c = 0; c < x.ncand; c++)
        if (x.cand[c].bank == 1'(map_pending_entry / 32))
          report("bench: a crossing reads a bank with a map operation in flight");
    read_crossing = crossing_total;
    read_start = at;
    crossings[crossing_total] = x;
    crossing_total++;
  endfunction

  // MODEL: L1A
  // A ring entry is written at the edge of the crossing's last primitive and
  // is seen by an L1A from the next edge on.
  function automatic void model_l1a(input int at);
    event_t item;
    if (core_reset_model)
      return;
    // At the first and second edges with core_rst_n high the release is
    // still in the two-stage synchronizer, so such an L1A may or may not be
    // counted (interface note, section Resets).
    if (at == core_release_edge || at == core_release_edge + 1) begin
      counter_slack[C_REFUSED]++;
      return;
    end
    if (!daq_ready_known) begin
      counter_increment(C_REFUSED, at);
      return;
    end
    if (last_accept_edge >= 0 && at - last_accept_edge < 79 && !l1a_spacing_free)
      report("bench: L1A spacing below 79 cycles");
    last_accept_edge = at;
    item.written = 0;
    foreach (epoch_read_edge[i])
      if (epoch_read_edge[i] + RING_WRITE_DELAY < at)
        item.written++;
    item.number = event_number;
    item.at = at;
    item.epoch = core_epoch;
    item.offset = int'(shadow[A_L1A_OFFSET][8:0]);
    events_expected.push_back(item);
    event_number++;
    counter_increment(C_ACCEPTED, at);
  endfunction

  // CORE SAMPLE: OUTPUTS LEAVING AND INPUTS ARRIVING AT THE NEXT EDGE
  function automatic void core_sample();
    int at;
    at = edge_number + 1;
    cfg_level_before = cfg_clk_out === 1'b1;
    q_awready = s_axi_awready;
    q_wready = s_axi_wready;
    q_bvalid = s_axi_bvalid;
    q_bresp = s_axi_bresp;
    q_arready = s_axi_arready;
    q_rvalid = s_axi_rvalid;
    q_rdata = s_axi_rdata;
    q_rresp = s_axi_rresp;
    if (s_axi_bvalid === 1'b1 && !bvalid_before)
      bvalid_rise_edge = at - 1;
    bvalid_before = s_axi_bvalid === 1'b1;
    if (outputs_trusted)
      check_primitives(at);
    // The registers take the reset at the second or third cfg_clk edge after
    // cfg_rst_n falls and leave it at the second or third after it rises.
    if (cfg_rises_in_reset >= 3 && (cfg_rst_n !== 1'b1 || cfg_rises_released < 2) &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0)
      report("AXI ready or valid high during a configuration reset");
    if (cfg_monitor_on && cfg_rst_n === 1'b1 &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata}))
      report("unknown value on an AXI output");
    model_step(at);
  endfunction

  function automatic void check_primitives(input int at);
    expect_t item;
    crossing_t x;
    logic [3:0] matched;
    // scan_out carries the last flop of each chain once scan is inserted
    if ($isunknown({prim_valid, prim_data, prim_tower, prim_crossing}))
      report("unknown value on a primitive output");
    for (int i = 0; i < 4; i++)
      if (!prim_valid[i] && (prim_data[12*i +: 12] != 0 || prim_tower[7*i +: 7] != 0))
        report($sformatf("lane %0d invalid with data %03h tower %0d", i, prim_data[12*i +: 12], prim_tower[7*i +: 7]));
    if (prim_valid == 0 && prim_crossing != 0)
      report($sformatf("prim_crossing %0d with no lane valid", prim_crossing));
    if (core_rst_n !== 1'b1 && prim_valid == 0) begin
      if (expected.exists(at))
        expected.delete(at);
      return;
    end
    if (!expected.exists(at)) begin
      if (prim_valid != 0)
        report($sformatf("unexpected primitives: valid %b crossing %0d towers %0d %0d %0d %0d data %03h %03h %03h %03h",
                         prim_valid, prim_crossing, prim_tower[6:0], prim_tower[13:7], prim_tower[20:14],
                         prim_tower[27:21], prim_data[11:0], prim_data[23:12], prim_data[35:24], prim_data[47:36]));
      return;
    end
    item = expected[at];
    expected.delete(at);
    x = crossings[item.crossing];
    matched = '0;
    for (int c = 0; c < x.ncand; c++) begin
      logic ok;
      lanes_t lanes;
      lanes = item.cand[c];
      ok = prim_valid == lanes.valid;
      if (lanes.valid != 0 && prim_crossing != x.tag)
        ok = 0;
      for (int i = 0; i < 4; i++)
        if (lanes.valid[i])
          if (prim_tower[7*i +: 7] != lanes.tower[i] || ((prim_data[12*i +: 12] ^ lanes.prim[i]) & lanes.care[i]) != 0)
            ok = 0;
      matched[c] = ok;
    end
    if ((matched & x.alive) == 0) begin
      lanes_t lanes;
      lanes = item.cand[$clog2(x.alive & -x.alive)];
      report($sformatf("crossing %0d (tag %0d) step %0d: expected valid %b crossing %0d", x.count, x.tag, item.step, lanes.valid, x.tag));
      for (int i = 0; i < 4; i++)
        $display("    lane %0d: expected tower %0d prim %03h care %03h, seen valid %b tower %0d prim %03h crossing %0d",
                 i, lanes.tower[i], lanes.prim[i], lanes.care[i], prim_valid[i], prim_tower[7*i +: 7],
                 prim_data[12*i +: 12], prim_crossing);
    end else
      x.alive = x.alive & matched;
    if (prim_valid != 0) begin
      if (x.first_seen < 0)
        x.first_seen = at;
      x.last_seen = at;
    end
    if (at == x.last_expected)
      crossing_finished(item.crossing, x);
    crossings[item.crossing] = x;
  endfunction

  function automatic void crossing_finished(input int index, inout crossing_t x);
    logic [31:0] ring_hash;
    x.done = 1;
    if (x.first_seen >= 0) begin
      if (x.last_seen - x.read_edge > worst_latency)
        worst_latency = x.last_seen - x.read_edge;
      if (x.last_seen - x.first_seen + 1 > worst_occupancy)
        worst_occupancy = x.last_seen - x.first_seen + 1;
    end
    if (print_crossings) begin
      ring_hash = 32'h811C9DC5;
      for (int i = 0; i < 8; i++)
        ring_hash = mix(ring_hash, x.ring[0][32*i +: 32]);
      $display("XING count=%0d tag=%0d read=%0d prims=%08h ring=%08h unknown=%0d", x.count, x.tag, x.read_edge,
               x.prim_hash, ring_hash, x.plane_unknown[0]);
    end
  endfunction

  function automatic void model_step(input int at);
    // core reset
    if (core_rst_n !== 1'b1) begin
      // After power-up a regional clock gate may hold back the first edge
      // of the reset, so the outputs are judged from the second edge on
      if (core_reset_model)
        outputs_trusted = 1;
      if (!core_reset_model)
        model_core_reset(at);
      core_reset_model = 1;
      core_active_from = at + 1000000;
    end else if (core_reset_model) begin
      core_reset_model = 0;
      core_active_from = at + 3;
      core_release_edge = at;
    end

    // RUN change settles
    if (run_pending && at == run_pending_edge) begin
      run_pending = 0;
      if (last_energy_start_edge >= run_window_start + (run_pending_value ? RUN_EARLY : 0))
        report("bench: a crossing starts inside a RUN change window");
      run_model = run_pending_value;
      if (run_model && !core_reset_model && at >= core_active_from)
        lanes_activate(at, run_window_start, RUN_EARLY);
    end
    if (!core_reset_model && at == core_active_from && run_model)
      lanes_activate(at, at - 3, 0);

    // RUN cleared: the lanes stop once every crossing taken is read and built
    if (!run_model && !run_pending && lane_active[0] && !lanes_stopping && read_crossing < 0 && seq_tag.size() == 0) begin
      lanes_stopping = 1;
      lanes_stopping_until = at + 18;
    end
    if (lanes_stopping && at > lanes_stopping_until)
      lanes_stop();

    // links
    for (int lane = 8; lane < 16; lane++)
      tag_lane_admit(lane, at);
    for (int lane = 0; lane < 8; lane++) begin
      int start_count;
      start_count = starts.size();
      frame_lane(lane, at, energy_valid[lane], {16'd0, energy_data[40*lane +: 40]});
      if (starts.size() > start_count)
        start_lanes.push_back(lane);
    end
    sequencer_edge(at);
    for (int lane = 0; lane < 8; lane++)
      frame_lane(8 + lane, at, tag_valid[lane], tag_data[56*lane +: 56]);

    // reads
    if (!core_reset_model && at >= core_active_from) begin
      if (read_crossing < 0 && seq_due.size() > 0 && seq_due[0] == at)
        start_read(at);
      else if (seq_due.size() > 0 && seq_due[0] <= at)
        report("bench: a crossing is due while another is read");
      if (read_crossing >= 0)
        read_step(at);
    end

    if (l1a === 1'b1)
      model_l1a(at);
  endfunction

  // DAQ SIDE
  function automatic logic event_empty(input event_t item);
    return item.offset == 0 || item.offset > item.written;
  endfunction

  function automatic int event_crossing(input event_t item, input int count);
    if (event_empty(item) || count + item.offset != item.written)
      return -1;
    if (!crossing_by_count.exists(item.epoch * 65536 + count))
      return -1;
    return crossing_by_count[item.epoch * 65536 + count];
  endfunction

  function automatic void daq_sample();
    logic [63:0] word;
    if (daq_rst_n !== 1'b1) begin
      if (!daq_reset_seen) begin
        daq_reset_seen = 1;
        daq_reset_edge = daq_edge_number + 1;
        if (daq_word_index >= 0)
          events_lost++;
        daq_word_index = -1;
        daq_in_event = 0;
        events_lost += events_expected.size();
        events_expected.delete();
        daq_ready_known = 0;
      end else if (daq_edge_number + 1 > daq_reset_edge && daq_valid !== 1'b0)
        report("daq_valid high during a DAQ reset");
      return;
    end
    daq_reset_seen = 0;
    if (!outputs_trusted)
      return;
    if ($isunknown(daq_valid))
      report("daq_valid unknown");
    if (daq_valid !== 1'b1)
      return;
    if ($isunknown({daq_last, daq_data}))
      report("daq_last or daq_data unknown while valid");
    word = daq_data;

    // abort word after a core reset
    if (daq_word_index >= 1 && word == {4'hF, 60'd0}) begin
      if (!daq_last)
        report("abort word without daq_last");
      if (daq_event.epoch == core_epoch)
        report("abort word without a core reset");
      events_aborted++;
      daq_word_index = -1;
      daq_in_event = 0;
      return;
    end

    if (daq_word_index < 0) begin
      daq_header(word);
      return;
    end

    if (!daq_event_empty && daq_event_crossing >= 0) begin
      crossing_t x;
      logic [3:0] matched;
      x = crossings[daq_event_crossing];
      matched = '0;
      for (int c = 0; c < x.ncand; c++)
        if (x.ring[c][64*(daq_word_index - 1) +: 64] == word)
          matched[c] = 1;
      if (!x.plane_unknown[0] && (matched & daq_event_alive & x.alive) == 0)
        report($sformatf("event %0d word %0d: expected %016h seen %016h", daq_event.number, daq_word_index,
                         x.ring[0][64*(daq_word_index - 1) +: 64], word));
      else
        daq_event_alive = daq_event_alive & matched;
    end else if (daq_event_empty && word != 0)
      report($sformatf("empty event %0d word %0d is %016h", daq_event.number, daq_word_index, word));
    if (daq_last != (daq_word_index == 4))
      report($sformatf("event %0d word %0d daq_last %b", daq_event.number, daq_word_index, daq_last));
    if (daq_word_index == 4 || daq_last) begin
      daq_word_index = -1;
      daq_in_event = 0;
      events_seen++;
    end else
      daq_word_index++;
  endfunction

  function automatic void daq_header(input logic [63:0] word);
    event_t item;
    int count;
    int index;
    if (word[63:60] != 4'hA || word[59:49] != 0 || word[47:38] != 0) begin
      report($sformatf("DAQ header expected, seen %016h", word));
      return;
    end
    if (events_expected.size() == 0) begin
      report($sformatf("DAQ event %016h with no accepted L1A", word));
      return;
    end
    item = events_expected.pop_front();
    daq_event = item;
    daq_word_index = 1;
    daq_in_event = 1;
    daq_headers++;
    if (daq_last)
      report("daq_last on a header");
    if (word[15:0] != 16'(item.number))
      report($sformatf("event number %0d, expected %0d", word[15:0], item.number));
    daq_event_empty = word[48];
    daq_event_crossing = -1;
    daq_event_alive = 4'hF;
    count = int'(word[31:16]);
    if (word[48]) begin
      if (!event_empty(item))
        report($sformatf("event %0d (L1A at %0d) marked empty, %0d written, offset %0d", item.number, item.at,
                         item.written, item.offset));
      if (word[37:32] != 0 || word[31:16] != 0)
        report("empty event with a tag or count");
    end else begin
      index = event_crossing(item, count);
      if (index == -1)
        report($sformatf("event %0d (L1A at %0d) reads count %0d, %0d written, offset %0d", item.number, item.at,
                         count, item.written, item.offset));
      else if (index >= 0) begin
        daq_event_crossing = index;
        if (word[37:32] != crossings[index].tag)
          report($sformatf("event %0d tag %0d, crossing %0d has tag %0d", item.number, word[37:32], count, crossings[index].tag));
      end
    end
    if (print_crossings)
      $display("EVENT number=%0d l1a=%0d empty=%0d count=%0d", item.number, item.at, word[48], count);
  endfunction

  // AXI MASTER
  task automatic cfg_wait();
    do
      @(drive_event);
    while (!cfg_rise);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(drive_event);
  endtask

  task automatic wait_until_edge(input int at);
    while (edge_number + 1 < at)
      @(drive_event);
  endtask

  function automatic logic address_mapped(input logic [11:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address <= A_L1A_OFFSET || address == A_MAP_CTRL)
      return 1;
    if (address >= A_MAP_DATA && address <= A_MAP_DATA + 12'h1C)
      return 1;
    if (address >= A_CROSSINGS && address <= A_SEQ_DROPPED)
      return 1;
    if (address >= A_LANE_ERRORS && address <= A_LANE_ERRORS + 12'h3C)
      return 1;
    return 0;
  endfunction

  function automatic logic address_writable(input logic [11:0] address);
    return address_mapped(address) && address != A_ID && address != A_STATUS && address < A_CROSSINGS;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      A_CTRL: return 32'h3;
      A_READ_LATENCY: return 32'hFF;
      A_SPIKE_WINDOW: return 32'hFF;
      A_SPIKE_FRACTION: return 32'hF;
      A_FG_THRESHOLD: return 32'hFFF;
      A_LSB_SHIFT: return 32'h7;
      A_FLAG_THRESHOLD: return 32'hFFFF;
      A_L1A_OFFSET: return 32'h1FF;
      A_MAP_CTRL: return 32'h13F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input logic [1:0] response, input int w_edge, input int b_edge);
    logic [1:0] expected_response;
    logic [31:0] merged;
    logic [31:0] old;
    logic busy_reject;
    busy_reject = (address == A_MAP_CTRL || address >= A_MAP_DATA && address <= A_MAP_DATA + 12'h1C) && address_writable(address);
    expected_response = address_writable(address) ? RESP_OKAY : RESP_SLVERR;
    if (busy_reject && map_state == 1 && w_edge <= map_busy_until)
      expected_response = RESP_SLVERR;
    else if (busy_reject && map_state != 0) begin
      note($sformatf("write of %03h while MAP_BUSY is not determined: response %0d", address, response));
      expected_response = response;
    end
    if (response !== expected_response) begin
      report($sformatf("write %03h: response %0d, expected %0d", address, response, expected_response));
      return;
    end
    if (response != RESP_OKAY)
      return;
    old = shadow[address];
    merged = old;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        merged[8*i +: 8] = data[8*i +: 8];
    if (address == A_CTRL && strobe[0] && data[2])
      for (int i = C_ACCEPTED; i < COUNTERS; i++) begin
        counter_set(i, 0, axi_last_b_offer);
        counter_slack[i] = 0;
      end
    shadow[address] = merged & register_mask(address);

    // CTRL acts at the edge at which bvalid rises; settings reach a first
    // read four edges after it and may reach one in between
    if (address == A_CTRL && shadow[A_CTRL][0] != old[0])
      model_run_change(shadow[A_CTRL][0], axi_last_b_offer - 1,
                       axi_last_b_offer + 3 > edge_number + 1 ? axi_last_b_offer + 3 : edge_number + 1);
    if (address >= A_CTRL && address <= A_FLAG_THRESHOLD && address != A_STATUS && address != A_READ_LATENCY)
      settings_changed(axi_last_b_offer + 1, axi_last_b_offer + 4);
    if (address >= A_MAP_DATA && address <= A_MAP_DATA + 12'h1C)
      staging_model[32 * int'((address - A_MAP_DATA) >> 2) +: 32] = shadow[address];
    if (address == A_MAP_CTRL) begin
      int entry;
      entry = int'(shadow[A_MAP_CTRL][5:0]);
      if (shadow[A_MAP_CTRL][8]) begin
        staging_model = map_model[entry];
        staging_known = map_known[entry];
        for (int i = 0; i < 8; i++)
          shadow[A_MAP_DATA + 12'(4*i)] = staging_model[32*i +: 32];
      end else begin
        map_before[entry] = map_model[entry];
        map_before_known[entry] = map_known[entry];
        map_model[entry] = staging_model;
        map_known[entry] = staging_known;
        map_pending_entry = entry;
      end
      map_state = 2;
      if (read_crossing >= 0 && b_edge < read_start + 18) begin
        map_state = 1;
        map_busy_until = read_start + 18;
      end
    end
  endfunction

  // Returns 1 when the read data is determined and was checked
  function automatic void model_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                                     input int ar_edge, input int r_edge);
    logic [31:0] expected_data;
    logic check;
    int counter;
    expected_data = 0;
    check = 1;
    counter = -1;
    if (!address_mapped(address)) begin
      if (response !== RESP_SLVERR || data !== 0)
        report($sformatf("read %03h: response %0d data %08h, expected SLVERR and 0", address, response, data));
      return;
    end
    if (response !== RESP_OKAY) begin
      report($sformatf("read %03h: response %0d", address, response));
      return;
    end
    case (address)
      A_ID: expected_data = ID_VALUE;
      A_STATUS: begin
        check = 0;
        if (data[31:2] != 0)
          report($sformatf("STATUS reserved bits %08h", data));
        if (map_state == 0 && data[0])
          report("STATUS.MAP_BUSY set with no map operation");
        if (map_state == 1 && r_edge <= map_busy_until && !data[0])
          report("STATUS.MAP_BUSY clear during a map operation that must wait");
      end
      A_MAP_CTRL: begin
        check = 0;
        if ((data & 32'h7FFF_FFFF) != shadow[A_MAP_CTRL])
          report($sformatf("MAP_CTRL %08h, expected %08h", data, shadow[A_MAP_CTRL]));
        if (map_state == 0 && data[31])
          report("MAP_CTRL.BUSY set with no map operation");
        if (map_state == 1 && r_edge <= map_busy_until && !data[31])
          report("MAP_CTRL.BUSY clear during a map operation that must wait");
        if (!data[31] && map_state != 0) begin
          map_state = 0;
          map_pending_entry = -1;
        end
      end
      A_CROSSINGS: counter = C_CROSSINGS;
      A_L1A_ACCEPTED: counter = C_ACCEPTED;
      A_L1A_REFUSED: counter = C_REFUSED;
      A_SEQ_DROPPED: counter = C_DROPPED;
      default: begin
        if (address >= A_LANE_ERRORS)
          counter = C_LANE + int'((address - A_LANE_ERRORS) >> 2);
        else if (address >= A_MAP_DATA && address <= A_MAP_DATA + 12'h1C) begin
          expected_data = shadow[address];
          if (!staging_known || map_state != 0)
            check = 0;
        end else
          expected_data = shadow[address];
      end
    endcase
    if (counter >= 0) begin
      check = 0;
      if (data[31:16] != 0)
        report($sformatf("counter %03h upper bits %08h", address, data));
      if (!counter_possible(counter, int'(data[15:0]), ar_edge - 6, r_edge))
        report($sformatf("counter %03h = %0d, expected %0d", address, data[15:0], counter_at(counter, r_edge)));
    end
    if (check && data !== expected_data)
      report($sformatf("read %03h = %08h, expected %08h", address, data, expected_data));
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic aw_done;
    logic w_done;
    int delay;
    cfg_wait();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    aw_done = 0;
    w_done = 0;
    axi_aborted = 0;
    delay = axi_ready_delay;
    while (!(aw_done && w_done)) begin
      cfg_wait();
      if (cfg_rst_n !== 1'b1) begin
        axi_aborted = 1;
        break;
      end
      if (s_axi_awvalid && q_awready) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (s_axi_wvalid && q_wready) begin
        w_done = 1;
        s_axi_wvalid = 0;
        axi_last_w_edge = edge_number;
      end
    end
    while (!axi_aborted) begin
      if (!axi_bready_hold && delay == 0)
        s_axi_bready = 1;
      if (delay > 0)
        delay--;
      cfg_wait();
      if (cfg_rst_n !== 1'b1) begin
        axi_aborted = 1;
        break;
      end
      if (s_axi_bready && q_bvalid)
        break;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (axi_aborted)
      return;
    axi_last_b_edge = edge_number;
    axi_last_b_offer = bvalid_rise_edge;
    model_write(address, data, strobe, q_bresp, axi_last_w_edge, axi_last_b_edge);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input logic aligned = 1);
    int delay;
    if (aligned)
      cfg_wait();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    axi_aborted = 0;
    delay = axi_ready_delay;
    do begin
      cfg_wait();
      if (cfg_rst_n !== 1'b1) begin
        axi_aborted = 1;
        break;
      end
    end while (!q_arready);
    s_axi_arvalid = 0;
    axi_last_ar_edge = edge_number;
    while (!axi_aborted) begin
      if (delay == 0)
        s_axi_rready = 1;
      else
        delay--;
      cfg_wait();
      if (cfg_rst_n !== 1'b1) begin
        axi_aborted = 1;
        break;
      end
      if (s_axi_rready && q_rvalid)
        break;
    end
    s_axi_rready = 0;
    data = q_rdata;
    if (axi_aborted)
      return;
    axi_last_r_edge = edge_number;
    model_read(address, q_rdata, q_rresp, axi_last_ar_edge, axi_last_r_edge);
  endtask

  // Write and read presented at the same edge
  task automatic axi_write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                    input logic [11:0] read_address, output logic [31:0] read_data);
    logic aw_done;
    logic w_done;
    logic ar_done;
    logic b_done;
    logic r_done;
    int guard;
    cfg_wait();
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    guard = 0;
    while (!(b_done && r_done) && guard < 100) begin
      cfg_wait();
      guard++;
      if (s_axi_bready && q_bvalid && aw_done && w_done) begin
        b_done = 1;
        s_axi_bready = 0;
        axi_last_b_edge = edge_number;
        axi_last_b_offer = bvalid_rise_edge;
        model_write(write_address, data, 4'hF, q_bresp, axi_last_w_edge, axi_last_b_edge);
      end
      if (s_axi_rready && q_rvalid && ar_done) begin
        r_done = 1;
        s_axi_rready = 0;
        read_data = q_rdata;
        if (q_rresp != RESP_OKAY)
          report("simultaneous read: response not OKAY");
      end
      if (s_axi_awvalid && q_awready) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (s_axi_wvalid && q_wready) begin
        w_done = 1;
        s_axi_wvalid = 0;
        axi_last_w_edge = edge_number;
      end
      if (s_axi_arvalid && q_arready) begin
        ar_done = 1;
        s_axi_arvalid = 0;
      end
    end
    if (guard >= 100)
      report("simultaneous read and write did not complete");
  endtask

  task automatic read_expect(input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data);
    read_expect(address);
  endtask

  task automatic poll_daq_ready();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      axi_read(A_STATUS, data);
      tries++;
    end while (!data[1] && tries < 200);
    if (!data[1])
      report("STATUS.DAQ_READY stays low");
    daq_ready_known = 1;
    if (daq_word_index >= 0 && daq_event.epoch != core_epoch)
      report("an event cut by the core reset was not closed with daq_last");
    while (events_expected.size() > 0 && events_expected[0].epoch != core_epoch) begin
      void'(events_expected.pop_front());
      events_lost++;
    end
  endtask

  task automatic poll_map_idle();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      axi_read(A_MAP_CTRL, data);
      tries++;
    end while (data[31] && tries < 200);
    if (data[31])
      report("MAP_CTRL.BUSY stays set");
  endtask

  task automatic map_write_entry(input int entry, input logic [255:0] value);
    for (int i = 0; i < 8; i++)
      axi_write(A_MAP_DATA + 12'(4*i), value[32*i +: 32]);
    axi_write(A_MAP_CTRL, 32'(entry));
    poll_map_idle();
  endtask

  logic [255:0] map_file [32];

  task automatic load_map(input int bank, input logic alternate);
    for (int step = 0; step < STEPS; step++)
      map_write_entry(32 * bank + step, alternate ? alternate_entry(step) : bursty_map ? bursty_entry(step, builders) : map_file[step]);
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 0;
    core_wait(cycles);
    core_rst_n = 1;
  endtask

  task automatic cfg_reset_until(input int cfg_cycles);
    int start;
    cfg_rst_n = 0;
    cfg_reset_edge = edge_number + 1;
    start = cfg_rise_count;
    while (cfg_rise_count - start < cfg_cycles)
      @(drive_event);
    cfg_rst_n = 1;
  endtask

  task automatic daq_reset_pulse(input int cycles);
    @(daq_drive_event);
    daq_rst_n = 0;
    repeat (cycles)
      @(daq_drive_event);
    daq_rst_n = 1;
  endtask

  // cfg registers return to reset values, and a commit still pending is
  // either carried out or dropped
  function automatic void model_cfg_reset(input int at);
    logic run_before;
    run_before = shadow[A_CTRL][0];
    if (map_pending_entry >= 0 && map_state != 0) begin
      map_open[map_pending_entry] = 1;
      map_known[map_pending_entry] = 0;
    end
    reset_shadow();
    map_pending_entry = -1;
    settings_changed(at, at + 6);
    if (run_before)
      model_run_change(0, at, at + 6);
  endfunction

  always @(negedge cfg_rst_n) begin
    if (outputs_trusted)
      model_cfg_reset(edge_number + 1);
  end

  // Power-on reset: every reset low, cfg held 16 cfg_clk_out cycles after the core
  task automatic power_on();
    fork
      begin
        core_wait(24);
        core_rst_n = 1;
        core_wait(4);
        cfg_reset_until(18);
      end
      begin
        repeat (20)
          @(daq_drive_event);
        daq_rst_n = 1;
      end
    join
    cfg_monitor_on = 1;
    core_wait(4);
    poll_daq_ready();
  endtask

  // TRAFFIC
  task automatic configure(input settings_t value, input int latency, input int offset);
    axi_write(A_READ_LATENCY, 32'(latency));
    axi_write(A_SPIKE_WINDOW, {24'd0, value.spike_hi, value.spike_lo});
    axi_write(A_SPIKE_FRACTION, 32'(value.fraction));
    axi_write(A_FG_THRESHOLD, 32'(value.fg_threshold));
    axi_write(A_LSB_SHIFT, 32'(value.lsb_shift));
    axi_write(A_FLAG_THRESHOLD, {16'd0, value.flag_high, value.flag_medium});
    axi_write(A_L1A_OFFSET, 32'(offset));
  endtask

  task automatic start_traffic(input int count, input int lead);
    traffic_base = edge_number + 1 + lead;
    traffic_first_base = traffic_base;
    traffic_pattern = 0;
    traffic_remaining = count;
  endtask

  task automatic wait_traffic_done();
    int guard;
    guard = 0;
    while ((traffic_remaining > 0 || links_busy()) && guard < 200000) begin
      @(drive_event);
      guard++;
    end
  endtask

  function automatic logic links_busy();
    for (int lane = 0; lane < 16; lane++)
      if (link_queue[lane].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic drain();
    wait_traffic_done();
    while (read_crossing >= 0 || seq_due.size() > 0)
      @(drive_event);
    core_wait(60);
    while (l1a_edges.size() > 0)
      @(drive_event);
    core_wait(120);
  endtask

  task automatic check_counters();
    read_expect(A_CROSSINGS);
    read_expect(A_L1A_ACCEPTED);
    read_expect(A_L1A_REFUSED);
    read_expect(A_SEQ_DROPPED);
    for (int lane = 0; lane < 16; lane++)
      read_expect(A_LANE_ERRORS + 12'(4*lane));
  endtask

  task automatic check_lanes_clean();
    logic [31:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      axi_read(A_LANE_ERRORS + 12'(4*lane), data);
      if (data != 0)
        report($sformatf("LANE_ERRORS%0d = %0d after a clean start", lane, data));
    end
  endtask

  // Next crossing base edge at least 'ahead' edges from now
  function automatic int next_base(input int ahead);
    int base;
    int pattern;
    int remaining;
    base = traffic_base;
    pattern = traffic_pattern;
    remaining = traffic_remaining;
    while (base < edge_number + 1 + ahead) begin
      base += traffic_spacing > 0 ? traffic_spacing : spacing_pattern[pattern];
      pattern = (pattern + 1) % 5;
      remaining--;
    end
    if (remaining <= 0)
      return -1;
    return base;
  endfunction

  function automatic int next_due(input int ahead);
    foreach (seq_due[i])
      if (seq_due[i] >= edge_number + 1 + ahead)
        return seq_due[i];
    return -1;
  endfunction

  task automatic wait_mid_crossing(input int offset);
    int base;
    base = next_base(4);
    if (base < 0)
      report("bench: no crossing ahead");
    else
      wait_until_edge(base + offset);
  endtask

  function automatic void default_links();
    energy_skew = '{0, 1, 2, 0, 1, 0, 2, 1};
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 26 * (1 + lane % 4) + 1;
  endfunction

  // Tag lags of two to four crossings, so that a start meets older crossings on every tag link
  function automatic void lagged_links();
    int lags [8];
    lags = '{2, 3, 4, 2, 4, 3, 2, 4};
    energy_skew = '{1, 0, 2, 1, 0, 2, 1, 0};
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 26 * lags[lane] + 1;
  endfunction

  function automatic int latency_for_links();
    int latency;
    latency = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (tag_delay[lane] + READ_MARGIN > latency)
        latency = tag_delay[lane] + READ_MARGIN;
      if (energy_skew[lane] + READ_MARGIN > latency)
        latency = energy_skew[lane] + READ_MARGIN;
    end
    return latency;
  endfunction

  function automatic settings_t default_settings();
    settings_t value;
    value.bank = 0;
    value.spike_lo = 3;
    value.spike_hi = 12;
    value.fraction = 4;
    value.fg_threshold = 40;
    value.lsb_shift = 1;
    value.flag_medium = 20;
    value.flag_high = 90;
    return value;
  endfunction

  // L1As keep the trigger rules' spacing of 79 cycles
  function automatic void schedule_l1a(input int at);
    if (at < last_scheduled_l1a + 79)
      at = last_scheduled_l1a + 79;
    l1a_edges.push_back(at);
    last_scheduled_l1a = at;
  endfunction

  function automatic void periodic_l1a(input int first, input int last, input int spacing);
    for (int at = first; at < last; at += spacing)
      schedule_l1a(at);
  endfunction

  task automatic bring_up(input settings_t value, input int latency, input int offset, input logic both_banks);
    configure(value, latency, offset);
    load_map(0, 0);
    if (both_banks)
      load_map(1, 1);
    axi_write(A_CTRL, {30'd0, value.bank, 1'b1});
    core_wait(30);
  endtask

  task automatic finish_checks();
    drain();
    check_counters();
    if (daq_word_index >= 0)
      report("an event is still open on the DAQ side");
    if (events_expected.size() > 0)
      report($sformatf("%0d accepted events never sent", events_expected.size()));
    foreach (expected[e])
      if (e > edge_number) begin
        report("primitives still expected at the end");
        break;
      end
  endtask

  // TESTS
  task automatic test_workload();
    settings_t value;
    int count;
    int first;
    int latency;
    int offset;
    int at;
    string line;
    for (int lane = 0; lane < 8; lane++)
      energy_skew[lane] = int'(rng_next(rng_params) % 3);
    begin
      int low;
      low = energy_skew[0];
      foreach (energy_skew[i])
        if (energy_skew[i] < low)
          low = energy_skew[i];
      foreach (energy_skew[i])
        energy_skew[i] -= low;
    end
    begin
      int lags [8];
      int a;
      int b;
      for (int lane = 0; lane < 8; lane++)
        lags[lane] = 1 + int'(rng_next(rng_params) % 4);
      a = int'(rng_next(rng_params) % 8);
      b = int'(rng_next(rng_params) % 8);
      if (b == a)
        b = (a + 1) % 8;
      lags[a] = 1;
      lags[b] = 4;
      for (int lane = 0; lane < 8; lane++)
        tag_delay[lane] = 26 * lags[lane] + 1;
    end
    value.bank = 0;
    value.spike_lo = 4'(rng_next(rng_params) % 6);
    value.spike_hi = 4'(9 + rng_next(rng_params) % 7);
    value.fraction = 4'(rng_next(rng_params) % 9);
    value.fg_threshold = 12'(rng_next(rng_params) % 256);
    value.lsb_shift = 3'(rng_next(rng_params) % 4);
    value.flag_medium = 8'(8 + rng_next(rng_params) % 40);
    value.flag_high = 8'(40 + rng_next(rng_params) % 100);
    offset = 1 + int'(rng_next(rng_params) % 6);
    first = int'(rng_next(rng_params) % 64);
    count = 70;
    latency = latency_for_links();

    bring_up(value, latency, offset, 0);
    traffic_number = first;
    start_traffic(count, 20);
    at = traffic_first_base + 300 + int'(rng_next(rng_l1a) % 64);
    while (at < traffic_first_base + count * 26 + 100) begin
      l1a_edges.push_back(at);
      at += 79 + int'(rng_next(rng_l1a) % 64);
    end

    line = $sformatf("STIM seed=%0d crossings=%0d first=%0d base=%0d latency=%0d offset=%0d settings=%0d,%0d,%0d,%0d,%0d,%0d,%0d skew=",
                     seed, count, first, traffic_first_base, latency, offset, value.spike_lo, value.spike_hi,
                     value.fraction, value.fg_threshold, value.lsb_shift, value.flag_medium, value.flag_high);
    for (int lane = 0; lane < 8; lane++)
      line = {line, $sformatf("%0d%s", energy_skew[lane], lane < 7 ? "," : "")};
    line = {line, " delay="};
    for (int lane = 0; lane < 8; lane++)
      line = {line, $sformatf("%0d%s", tag_delay[lane], lane < 7 ? "," : "")};
    line = {line, " l1a="};
    foreach (l1a_edges[i])
      line = {line, $sformatf("%0d%s", l1a_edges[i], i < l1a_edges.size() - 1 ? "," : "")};
    $display("%s", line);
    print_crossings = 1;
    finish_checks();
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE crossing_cycles %0d", worst_occupancy);
    if (crossing_count != count)
      report($sformatf("%0d crossings read, %0d sent", crossing_count, count));
  endtask

  task automatic test_link_errors();
    settings_t value;
    default_links();

    // link 0 alone is earliest and link 1 alone next, so a corrupted word 0
    // on link 0 leaves a lone start that a start of the right tag replaces
    energy_skew = '{0, 1, 2, 2, 2, 2, 2, 2};
    value = default_settings();
    bring_up(value, latency_for_links(), 2, 0);
    traffic_number = 10;
    faults.push_back('{14, 0, F_TAG0, 0, 2});
    faults.push_back('{16, 4, F_MID_TAG, 9, 9});
    faults.push_back('{18, 9, F_MID_TAG, 14, 40});
    faults.push_back('{20, 1, F_TAG0, 0, 5});
    faults.push_back('{13, 2, F_DROP, 10, 0});
    faults.push_back('{15, 5, F_IDLE, 7, 0});
    faults.push_back('{17, 11, F_WRONG_TAG, 0, 58});
    faults.push_back('{19, 6, F_WRONG_TAG, 0, 58});
    faults.push_back('{21, 1, F_PAUSE, 12, 0});
    faults.push_back('{23, 14, F_LOST, 0, 0});
    faults.push_back('{25, 7, F_EXTRA, 0, 0});
    faults.push_back('{27, 8, F_DROP, 4, 0});
    faults.push_back('{29, 13, F_EXTRA, 0, 0});
    faults.push_back('{31, 10, F_IDLE, 3, 0});
    start_traffic(30, 20);
    periodic_l1a(traffic_first_base + 400, traffic_first_base + 30 * 26, 97);
    finish_checks();

    for (int round = 0; round < 4; round++)
      tag_spread_round(round);
  endtask

  // TAG LANES AHEAD OF THE READ
  // Two tag links arrive 76 edges before their reads, and the latest one 23
  // edges before, the tag read margin. Their words wait in the
  // FIFO only in the gap between two reads, where words 20 and 21 of a
  // crossing find their entries still unread. Another link sends crossing 5
  // of the round under a tag from before the first crossing taken, in a slot
  // that holds no crossing in flight, and its words are late and never
  // counted. RUN is set again in each round, so the first crossing taken is
  // the round's own.
  task automatic tag_spread_round(input int round);
    int first;
    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    tag_delay[round] = 27;
    tag_delay[(round + 4) % 8] = 27;
    tag_delay[(round + 1) % 8] = 40;
    tag_delay[(round + 2) % 8] = 53;
    tag_delay[(round + 3) % 8] = 60;
    tag_delay[(round + 5) % 8] = 66;
    tag_delay[(round + 6) % 8] = 73;
    tag_delay[(round + 7) % 8] = 80;
    axi_write(A_READ_LATENCY, 32'(latency_for_links()));
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    first = 40 + 8 * round;
    traffic_number = first;
    faults.push_back('{first + 5, 8 + (round + 2) % 8, F_WRONG_TAG, 0, 57});
    start_traffic(8, 20);
    finish_checks();
  endtask

  // TAG LANES OUTSIDE THE STATED LAGS
  task automatic test_tag_lanes();
    settings_t value;
    int first;

    // Tag links 0, 1, 3 and 7 arrive with their energy words. Energy link 0
    // alone starts at the base edge and the crossing is taken three edges
    // later, so the first crossing's tag words come before any is taken.
    // Links 4 and 6 arrive 23 edges before their reads, the least that a tag
    // link may: one loses word 21 and closes short in the first cycles of its
    // read, the other gets a 23rd word, and neither ever reads as complete.
    energy_skew = '{0, 3, 3, 3, 4, 4, 5, 5};
    tag_delay = '{0, 1, 27, 0, 53, 27, 53, 2};
    value = default_settings();
    bring_up(value, 3 + 53 + READ_MARGIN, 2, 0);
    traffic_number = 30;
    faults.push_back('{32, 12, F_DROP, 21, 0});
    faults.push_back('{33, 14, F_EXTRA, 0, 0});
    start_traffic(6, 20);
    finish_checks();

    // Tag link 0 runs 128 edges ahead of its reads, so its queue stays full.
    // Its seventh crossing opens under the tag before the first one taken,
    // and those late words meet the full queue.
    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    default_links();
    tag_delay = '{0, 105, 79, 105, 53, 105, 79, 105};
    axi_write(A_READ_LATENCY, 32'(latency_for_links()));
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    first = traffic_number;
    faults.push_back('{first + 6, 8, F_TAG0, 0, 57});
    start_traffic(10, 20);
    finish_checks();
  endtask

  // SILENCES OF A MULTIPLE OF 64 CROSSINGS
  // The links fall silent for 63 and then 127 crossings, so the first crossing
  // after each silence carries the tag of the last one before it. A silence of
  // one crossing follows as a plain case. Every crossing sent must be read.
  task automatic test_silence_wrap();
    settings_t value;
    int sent;
    int first;
    default_links();
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 26;
    value = default_settings();
    bring_up(value, latency_for_links(), 2, 0);
    traffic_number = 5;
    for (int number = 6; number < 69; number++)
      for (int lane = 0; lane < 16; lane++)
        faults.push_back('{number, lane, F_LOST, 0, 0});
    for (int number = 71; number < 198; number++)
      for (int lane = 0; lane < 16; lane++)
        faults.push_back('{number, lane, F_LOST, 0, 0});
    for (int lane = 0; lane < 16; lane++)
      faults.push_back('{200, lane, F_LOST, 0, 0});
    sent = 1 + 2 + 2 + 2;
    start_traffic(1 + 63 + 2 + 127 + 2 + 1 + 2, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 202 * 26, 401);
    finish_checks();
    if (crossing_count != sent)
      report($sformatf("%0d crossings read, %0d sent", crossing_count, sent));

    // In a silence of three crossings, energy link 2 repeats the last tag
    // after 31 idle cycles, which is late, and energy link 3 after 32, which
    // opens a crossing that no other link starts
    first = traffic_number;
    for (int number = first + 1; number < first + 4; number++)
      for (int lane = 0; lane < 16; lane++)
        if (number != first + 2 || lane != 2 && lane != 3)
          faults.push_back('{number, lane, F_LOST, 0, 0});
    faults.push_back('{first + 2, 2, F_REPEAT, 31, 62});
    faults.push_back('{first + 2, 3, F_REPEAT, 32, 62});
    sent += 3;
    start_traffic(6, 20);
    finish_checks();
    if (crossing_count != sent)
      report($sformatf("%0d crossings read, %0d sent", crossing_count, sent));
  endtask

  // WORDS LOST OR REPEATED WHILE THE CROSSING IS READ
  // Energy link 7 and tag links 3 and 7 deliver word 0 exactly READ_MARGIN
  // edges before its read, so their crossings are read while their words
  // still arrive. Each faulty crossing must read as bad on its link from the
  // first read step on, and the clean ones in between as good. The energy
  // link's faults fall on even crossings and the tag links' on odd ones.
  task automatic test_incomplete_crossings();
    settings_t value;
    int latency;
    energy_skew = '{0, 0, 1, 2, 1, 0, 2, 37};
    tag_delay = '{27, 30, 27, 37, 33, 27, 30, 37};
    latency = latency_for_links();
    value = default_settings();
    value.fraction = 0;
    bring_up(value, latency, 2, 0);
    strict_framing = 1;
    traffic_number = 50;
    faults.push_back('{52, 7, F_DROP, 0, 0});
    faults.push_back('{54, 7, F_SHIFT, 9, 0});
    faults.push_back('{56, 7, F_TWICE, 6, 0});
    faults.push_back('{58, 7, F_SHIFT, 20, 0});
    faults.push_back('{53, 15, F_DROP, 0, 0});
    faults.push_back('{55, 11, F_SHIFT, 12, 0});
    faults.push_back('{57, 15, F_TWICE, 3, 0});
    faults.push_back('{59, 11, F_TWICE, 20, 0});
    faults.push_back('{61, 11, F_DROP, 0, 0});
    faults.push_back('{61, 15, F_SHIFT, 1, 0});
    start_traffic(14, 20);
    periodic_l1a(traffic_first_base + 200, traffic_first_base + 14 * 26, 83);
    finish_checks();
    if (crossing_count != 14)
      report($sformatf("%0d crossings read, 14 sent", crossing_count));
  endtask

  // LATE WORDS OF A TAG LINK BEHIND ITS READS
  // Tag link 5 lags 30 edges behind its reads, so every word it sends is late,
  // and each one belongs to a crossing that was read and must be counted.
  task automatic test_late_tag_count();
    settings_t value;
    logic [31:0] data;
    int count;
    default_links();
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 30;
    value = default_settings();
    bring_up(value, latency_for_links(), 2, 0);
    tag_delay[5] = latency_for_links() + 30;
    traffic_number = 20;
    count = 130;
    start_traffic(count, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + count * 26, 157);
    finish_checks();
    axi_read(A_LANE_ERRORS + 12'(4 * 13), data);
    if (data != 32'(22 * count))
      report($sformatf("LANE_ERRORS13 = %0d, %0d late words sent", data, 22 * count));
  endtask

  task automatic test_core_reset();
    settings_t value;
    int release_edge;
    int rises;
    int base;
    logic [31:0] data;
    lagged_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 40;
    start_traffic(40, 20);
    periodic_l1a(traffic_first_base + 200, traffic_first_base + 300, 80);
    wait_until_edge(traffic_first_base + 12 * 26);

    // reset from a mid-crossing edge, released 16 cycles later in mid-crossing
    base = next_base(10);
    wait_until_edge(base - 10);
    core_rst_n = 0;
    background_done = 0;
    fork
      begin
        core_wait(1);
        axi_bready_hold = 1;
        axi_write(A_L1A_OFFSET, 32'd3);
        background_done = 1;
      end
    join_none
    core_wait(5);
    if (cfg_clk_out !== 1'b0)
      report("cfg_clk_out not stopped low 5 cycles into the core reset");
    cfg_stopped_check = 1;
    core_wait(11);
    cfg_stopped_check = 0;
    rises = cfg_rise_count;
    core_rst_n = 1;
    release_edge = edge_number + 1;
    l1a = 1'b1;
    core_wait(7);
    if (cfg_rise_count == rises)
      report("cfg_clk_out did not restart within four cycles of the core leaving reset");
    axi_bready_hold = 0;
    while (!background_done)
      @(drive_event);
    read_expect(A_L1A_OFFSET);
    check_counters();
    poll_daq_ready();
    periodic_l1a(edge_number + 20, traffic_first_base + 40 * 26, 83);
    finish_checks();
    check_lanes_clean();

    // core reset in each cycle of an AXI write, an AXI read and a map commit
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 14; offset++)
        reset_in_transfer(1, kind, offset);
  endtask

  task automatic test_cfg_reset();
    settings_t value;
    logic [31:0] data;
    default_links();
    value = default_settings();
    value.lsb_shift = 2;
    value.fraction = 6;
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 0;
    start_traffic(70, 20);
    periodic_l1a(traffic_first_base + 170, traffic_first_base + 10 * 26, 85);
    wait_until_edge(traffic_first_base + 10 * 26);
    wait_mid_crossing(6);
    background_done = 0;
    fork
      begin
        axi_write(A_FG_THRESHOLD, 32'd77);
        background_done = 1;
      end
    join_none
    core_wait(3);
    cfg_reset_until(16);
    while (!background_done)
      @(drive_event);

    // access in the first cycle after the reset ends
    axi_read(A_READ_LATENCY, data, 0);
    for (int address = 0; address < 12'h060; address += 4)
      read_expect(12'(address));
    core_wait(300);
    check_counters();

    // restart
    wait_mid_crossing(8);
    configure(value, latency_for_links(), 1);
    wait_mid_crossing(8);
    axi_write(A_CTRL, 32'd1);
    periodic_l1a(edge_number + 250, edge_number + 900, 90);
    finish_checks();

    // configuration reset in each cycle of an AXI write, an AXI read and a map commit
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 14; offset++)
        reset_in_transfer(0, kind, offset);
  endtask

  task automatic test_daq_reset();
    settings_t value;
    int guard;
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 20;
    start_traffic(40, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 600, 85);
    wait_until_edge(traffic_first_base + 660);
    schedule_l1a(edge_number + 3);
    guard = 0;
    while (!daq_in_event && guard < 1000) begin
      @(daq_drive_event);
      guard++;
    end
    if (!daq_in_event)
      report("no event started on the DAQ side");
    daq_reset_pulse(16);
    @(drive_event);
    l1a = 1'b1;
    core_wait(2);
    poll_daq_ready();
    periodic_l1a(edge_number + 20, traffic_first_base + 40 * 26, 81);
    finish_checks();

    // DAQ reset in each daq_clk cycle of the handshake of a core reset
    for (int offset = 0; offset < 16; offset++)
      reset_in_readout(1, offset);

    // DAQ reset in each daq_clk cycle of an event, with crossings in the ring
    traffic_number = 0;
    start_traffic(40, 20);
    wait_until_edge(traffic_first_base + 250);
    for (int offset = 0; offset < 14; offset++)
      reset_in_readout(0, offset);
    finish_checks();
  endtask

  task automatic test_core_reset_daq();
    settings_t value;
    int guard;
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 30;
    start_traffic(16, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 400, 80);
    wait_until_edge(traffic_first_base + 470);
    schedule_l1a(edge_number + 3);
    guard = 0;
    while (!daq_in_event && guard < 1000) begin
      @(drive_event);
      guard++;
    end
    if (!daq_in_event)
      report("no event started on the DAQ side");
    flush_links();
    core_reset_pulse(16);
    core_wait(20);
    poll_daq_ready();

    // events into the freshly reset ring are empty
    periodic_l1a(edge_number + 10, edge_number + 200, 80);
    core_wait(220);
    traffic_number = 5;
    start_traffic(16, 20);
    periodic_l1a(traffic_first_base + 200, traffic_first_base + 16 * 26 + 100, 79);
    finish_checks();
    if (events_aborted == 0)
      note("the core reset found the event complete, so no abort word was sent");

    // core reset in each cycle of an event
    for (int offset = 0; offset < 40; offset++)
      reset_in_readout(2, offset);

    // Core reset in each cycle of the handshake of a DAQ reset
    for (int offset = 0; offset < 76; offset++)
      reset_in_readout(3, offset);
    finish_checks();
    note($sformatf("%0d events aborted", events_aborted));
  endtask

  task automatic test_all_resets();
    settings_t value;
    for (int round = 0; round < 6; round++) begin
      int at;
      rng_params = rng_seed(seed + round, 3);
      for (int lane = 0; lane < 8; lane++) begin
        energy_skew[lane] = int'(rng_next(rng_params) % 3);
        tag_delay[lane] = 26 * (1 + int'(rng_next(rng_params) % 4)) + 1;
      end
      energy_skew[int'(rng_next(rng_params) % 8)] = 0;
      value = default_settings();
      value.lsb_shift = 3'(rng_next(rng_params) % 3);
      bring_up(value, latency_for_links(), 1 + round % 3, 0);
      traffic_number = int'(rng_next(rng_params) % 64);
      start_traffic(14, 20);
      periodic_l1a(traffic_first_base + 250, traffic_first_base + 14 * 26, 100);
      at = traffic_first_base + 100 + int'(rng_next(rng_params) % 200);
      wait_until_edge(at);

      // rounds 0 to 2: all three resets at once; 3 to 5: the core, configuration and DAQ reset alone
      case (round)
        3: begin
          flush_links();
          l1a_edges.delete();
          core_reset_pulse(16);
          l1a = 1'b1;
          core_wait(4);
          poll_daq_ready();
        end
        4: begin
          logic [31:0] data;
          wait_mid_crossing(4 + int'(rng_next(rng_params) % 12));
          cfg_reset_until(16);
          axi_read(A_L1A_OFFSET, data, 0);
        end
        5: begin
          daq_reset_pulse(16);
          @(drive_event);
          l1a = 1'b1;
          core_wait(2);
          poll_daq_ready();
        end
        default: reset_all_minimum();
      endcase

      // traffic goes on after a configuration or DAQ reset alone, and restarts after the others
      if (round < 4) begin
        traffic_number = int'(rng_next(rng_params) % 64);
        value.lsb_shift = 3'(rng_next(rng_params) % 3);
        bring_up(value, latency_for_links(), 2, 0);
        start_traffic(12, 20);
        periodic_l1a(traffic_first_base + 250, traffic_first_base + 12 * 26 + 60, 90);
      end
      finish_checks();
    end
  endtask

  task automatic test_l1a_rate();
    settings_t value;
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 3, 0);

    // an empty ring: offsets past the written count, then offset 0
    periodic_l1a(edge_number + 10, edge_number + 10 + 3 * 79, 79);
    core_wait(3 * 79 + 30);
    axi_write(A_L1A_OFFSET, 32'd0);
    schedule_l1a(edge_number + 10);
    core_wait(100);
    axi_write(A_L1A_OFFSET, 32'd4);

    traffic_number = 50;
    start_traffic(36, 20);
    periodic_l1a(traffic_first_base + 100, traffic_first_base + 20 * 26, 79);
    wait_until_edge(traffic_first_base + 22 * 26);

    // L1As at the edge of a crossing's last primitive and at the next edge
    axi_write(A_L1A_OFFSET, 32'd1);
    begin
      int due;
      due = next_due(40);
      if (due < 0)
        report("bench: no crossing queued for the ring-write L1As");
      else begin
        l1a_edges.push_back(due + RING_WRITE_DELAY);
        l1a_edges.push_back(due + RING_WRITE_DELAY + 1);
        last_scheduled_l1a = due + RING_WRITE_DELAY + 1;
        l1a_spacing_free = 1;
        wait_until_edge(due + RING_WRITE_DELAY + 3);
        l1a_spacing_free = 0;
      end
    end
    periodic_l1a(edge_number + 79, traffic_first_base + 36 * 26 + 80, 79);
    finish_checks();
  endtask

  // Write a setting so that its response lands near a first read
  task automatic write_near_read(input logic [11:0] address, input logic [31:0] data, input int lead);
    int due;
    due = next_due(40);
    if (due < 0)
      due = next_due(4);
    if (due < 0) begin
      axi_write(address, data);
      return;
    end
    wait_until_edge(due - lead);
    axi_write(address, data);
    note($sformatf("write %03h: response at edge %0d, first read at %0d", address, axi_last_b_edge, due));
  endtask

  task automatic test_settings();
    settings_t value;
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 2, 1);
    traffic_number = 60;
    start_traffic(48, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 48 * 26, 87);
    wait_until_edge(traffic_first_base + 150);

    write_near_read(A_LSB_SHIFT, 32'd3, 7);
    write_near_read(A_LSB_SHIFT, 32'd0, 6);
    write_near_read(A_SPIKE_WINDOW, 32'h0000_A2, 5);
    write_near_read(A_SPIKE_FRACTION, 32'd1, 8);
    write_near_read(A_FG_THRESHOLD, 32'd10, 4);
    write_near_read(A_FLAG_THRESHOLD, 32'h0000_300C, 6);
    write_near_read(A_LSB_SHIFT, 32'd2, 5);

    // commit into the inactive bank, then switch banks near a first read
    map_write_entry(32 + 5, interleaved_entry(5));
    map_write_entry(32 + 21, interleaved_entry(21));
    write_near_read(A_CTRL, 32'd3, 6);
    write_near_read(A_SPIKE_FRACTION, 32'd8, 7);
    core_wait(150);
    map_write_entry(3, alternate_entry(3));
    write_near_read(A_CTRL, 32'd1, 5);
    write_near_read(A_FLAG_THRESHOLD, 32'h0000_1005, 7);
    finish_checks();
  endtask

  task automatic test_run_toggle();
    settings_t value;
    int queued;
    int read_before;
    int restart_edge;
    logic [5:0] last_tag;
    lagged_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 33;
    start_traffic(60, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 60 * 26, 95);
    wait_until_edge(traffic_first_base + 10 * 26);

    // stop with crossings queued: each of them is still read and built
    wait_mid_crossing(6);
    axi_write(A_CTRL, 32'd0);
    queued = seq_tag.size() + (read_crossing >= 0 ? 1 : 0);
    read_before = crossing_total - (read_crossing >= 0 ? 1 : 0);
    if (queued < 2)
      report($sformatf("bench: only %0d crossings queued when RUN was cleared", queued));
    core_wait(200);
    if (crossing_total - read_before != queued)
      report($sformatf("bench: %0d crossings queued at the stop, %0d read", queued, crossing_total - read_before));

    // clean restart in traffic: older crossings on the tag links are not counted
    axi_write(A_CTRL, 32'h4);
    wait_mid_crossing(6);
    axi_write(A_CTRL, 32'd1);
    core_wait(400);
    check_lanes_clean();

    // stop, let the links fall idle, then restart on the tag taken last
    wait_mid_crossing(6);
    axi_write(A_CTRL, 32'd0);
    wait_traffic_done();
    core_wait(300);
    last_tag = seq_last_tag;
    axi_write(A_CTRL, 32'd1);
    restart_edge = edge_number;
    core_wait(40);
    traffic_number = int'(last_tag);
    start_traffic(12, 20);
    periodic_l1a(traffic_first_base + 200, traffic_first_base + 12 * 26 + 40, 90);
    finish_checks();
    begin
      logic found;
      found = 0;
      foreach (crossings[i])
        if (crossings[i].read_edge > restart_edge && crossings[i].tag == last_tag)
          found = 1;
      if (!found)
        report($sformatf("bench: the restart did not read tag %0d again", last_tag));
    end
  endtask

  // One crossing whose earliest energy word 0 arrives at edge 'base'
  task automatic send_crossing(input int number, input int base);
    if (traffic_remaining > 0 || base < edge_number + 3)
      report($sformatf("bench: crossing %0d cannot be sent at edge %0d", number, base));
    traffic_number = number;
    traffic_base = base;
    traffic_first_base = base;
    traffic_pattern = 0;
    traffic_remaining = 1;
  endtask

  // MAP COMMIT CUT BY A CONFIGURATION RESET
  // The commit of entry k is written while a crossing is read at edges r to
  // r + 21, so it waits for the gap after the reads. With 'core_after' = 0 a
  // configuration reset alone falls just before edge r + 'fall'. Otherwise a
  // core reset falls 'core_after' edges after the commit's B response, and the
  // configuration reset 'fall' edges into it, while cfg_clk is stopped.
  // Either way the entry must read back whole, old or new.
  task automatic commit_cut(input int round, input int fall, input int core_after, input int shift);
    settings_t value;
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [255:0] seen;
    logic [31:0] data;
    int entry;
    int read_edge;
    int rises;
    value = default_settings();
    entry = 22 + round % 10;
    for (int i = 0; i < 8; i++) begin
      old_value[32*i +: 32] = rng_next(rng_params) | 32'h1;
      new_value[32*i +: 32] = rng_next(rng_params) | 32'h2;
    end
    map_write_entry(entry, old_value);
    stage_map(new_value);
    send_crossing(3 * round, edge_number + 12 + shift);
    read_edge = traffic_base + 40;
    wait_until_edge(read_edge + 3);
    axi_write(A_MAP_CTRL, 32'(entry));
    if (axi_last_b_edge < read_edge || axi_last_b_edge > read_edge + 16)
      report($sformatf("bench: commit response at edge %0d, reads from %0d", axi_last_b_edge, read_edge));

    if (core_after == 0) begin
      wait_until_edge(read_edge + fall);
      cfg_reset_until(16);
    end else begin
      wait_until_edge(axi_last_b_edge + core_after);
      core_rst_n = 0;
      core_wait(fall);
      cfg_rst_n = 0;
      core_wait(24 - fall);
      core_rst_n = 1;
      rises = cfg_rise_count;
      while (cfg_rise_count - rises < 17)
        @(drive_event);
      cfg_rst_n = 1;
      poll_daq_ready();
    end

    configure(value, 40, 1);
    axi_write(A_CTRL, 32'd1);
    axi_write(A_MAP_CTRL, 32'h100 | 32'(entry));
    poll_map_idle();
    for (int i = 0; i < 8; i++) begin
      axi_read(A_MAP_DATA + 12'(4*i), data);
      seen[32*i +: 32] = data;
    end
    if (seen != old_value && seen != new_value)
      report($sformatf("map entry %0d after a %s reset at %0d: %064h, expected %064h or %064h", entry,
                       core_after == 0 ? "configuration" : "core and configuration", fall, seen, old_value, new_value));
    else
      note($sformatf("map entry %0d after the reset: %s", entry, seen == new_value ? "new" : "old"));
    map_model[entry] = seen;
    map_known[entry] = 1;
    map_open[entry] = 0;
  endtask

  task automatic test_map_reset();
    settings_t value;
    energy_skew = '{0, 0, 0, 0, 0, 0, 0, 0};
    tag_delay = '{5, 7, 9, 11, 13, 15, 6, 8};
    value = default_settings();
    bring_up(value, 40, 1, 0);

    // configuration reset alone, falling around the commit, on both cfg_clk phases
    for (int fall = 19; fall <= 25; fall++)
      for (int shift = 0; shift < 2; shift++)
        commit_cut(2 * (fall - 19) + shift, fall, 0, shift);

    // core reset one or two edges after the response, configuration reset inside it
    commit_cut(14, 0, 1, 0);
    commit_cut(15, 1, 2, 1);
    commit_cut(16, 3, 1, 0);
    commit_cut(17, 5, 2, 1);
    commit_cut(18, 8, 1, 1);
    commit_cut(19, 12, 2, 0);
    finish_checks();
  endtask

  // LONE STARTS
  // Energy link 3 alone delivers word 0 six edges before the others, so every
  // read rests on the others' word 0. A corrupted tag or a missing crossing on
  // link 3 must not move the schedule: the next crossing is read as usual.
  // After a RUN start and after a silence, link 0's corrupted word 0 comes
  // first and the others follow one edge apart, and the crossing is taken
  // when the second of them arrives.
  task automatic test_lone_start();
    settings_t value;
    int first;
    energy_skew = '{6, 6, 6, 0, 6, 6, 6, 6};
    tag_delay = '{27, 30, 33, 27, 30, 33, 27, 36};
    value = default_settings();
    bring_up(value, 60, 2, 0);
    traffic_number = 10;
    faults.push_back('{13, 3, F_TAG0, 0, 20});
    faults.push_back('{17, 3, F_LOST, 0, 0});
    faults.push_back('{20, 3, F_TAG0, 0, 41});
    start_traffic(14, 20);
    periodic_l1a(traffic_first_base + 200, traffic_first_base + 14 * 26, 83);
    finish_checks();

    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    energy_skew = '{0, 1, 2, 3, 4, 5, 6, 7};
    tag_delay = '{27, 28, 29, 30, 31, 32, 33, 34};
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    first = 40;
    traffic_number = first;
    faults.push_back('{first, 0, F_TAG0, 0, 20});
    start_traffic(4, 20);
    finish_checks();

    // five crossings of silence
    core_wait(5 * 26);
    traffic_number = first + 10;
    faults.push_back('{first + 10, 0, F_TAG0, 0, 33});
    start_traffic(4, 20);
    finish_checks();
    if (crossing_count != 14 + 8)
      report($sformatf("%0d crossings read, 22 sent", crossing_count));
  endtask

  // RUN SET AGAIN IN A DRAIN
  // RUN is cleared after a crossing is taken, and set again before it is
  // read, while the links still frame for the drain. Word 0 of the next
  // crossing arrives one edge before the B response of that write, or at its
  // edge. The links must not frame it, so nothing of it is read, and the
  // crossing after it is the first. The crossing taken before is still read,
  // from the slot tables that the RUN start cleared.
  task automatic run_restart_round(input int number, input int lead);
    int base;
    int start;
    int response;
    int word0;
    base = edge_number + 20;
    send_crossing(number, base);
    wait_until_edge(base + 4);
    cfg_wait();
    start = edge_number;
    axi_write(A_CTRL, 32'd0);
    response = axi_last_b_offer - start;

    // the write starts at a cfg_clk_out rise, one or two edges after the wait
    word0 = base + 30 + lead;
    send_crossing(number + 1, word0);
    wait_until_edge(word0 - response);
    cfg_wait();
    axi_write(A_CTRL, 32'd1);
    note($sformatf("RUN set: response at %0d, word 0 at %0d", axi_last_b_offer, word0));
    if (axi_last_b_offer - word0 < 0 || axi_last_b_offer - word0 > 1)
      report($sformatf("bench: RUN response at edge %0d, word 0 at %0d", axi_last_b_offer, word0));
    wait_traffic_done();
    send_crossing(number + 2, edge_number + 8);
    wait_traffic_done();
    core_wait(120);
    if (!seq_first_valid || seq_first_tag != 6'(number + 2))
      report($sformatf("bench: first crossing after the restart has tag %0d", seq_first_tag));
  endtask

  task automatic test_run_restart();
    settings_t value;
    int read_before;
    energy_skew = '{0, 0, 0, 0, 0, 0, 0, 0};
    tag_delay = '{9, 10, 11, 12, 13, 14, 15, 17};
    value = default_settings();
    bring_up(value, 40, 1, 0);
    traffic_number = 4;
    start_traffic(4, 20);
    wait_traffic_done();
    core_wait(80);
    read_before = crossing_total;
    run_restart_round(10, 0);
    run_restart_round(20, 1);
    run_restart_round(30, 0);
    run_restart_round(40, 1);
    if (crossing_total - read_before != 8)
      report($sformatf("%0d crossings read in the restarts, 8 expected", crossing_total - read_before));
    finish_checks();
  endtask

  // TWO CROSSINGS CONFIRMED AT ONE EDGE
  // Links 0 and 1 carry a false word-0 tag and links 2 to 7 the true one, all
  // at one edge: the false crossing has the lowest lane and is taken, and the
  // true one is dropped and counted. Then link 0 leads by two edges, and links
  // 6 and 7 pair on a false tag at the edge at which the others confirm the
  // true one: the true one is taken and the false one counted. Last, links 0
  // and 1 start the dropped tag again 26 edges after its drop, together with
  // the next crossing on the others. The dropped tag is still remembered, so
  // its starts are ignored and the next crossing is taken.
  task automatic test_double_confirm();
    settings_t value;
    energy_skew = '{0, 0, 0, 0, 0, 0, 0, 0};
    tag_delay = '{27, 28, 29, 30, 31, 32, 33, 34};
    value = default_settings();
    bring_up(value, 60, 2, 0);
    traffic_number = 8;
    faults.push_back('{11, 0, F_TAG0, 0, 20});
    faults.push_back('{11, 1, F_TAG0, 0, 20});
    start_traffic(8, 20);
    periodic_l1a(traffic_first_base + 150, traffic_first_base + 8 * 26, 80);
    finish_checks();
    if (counter_value[C_DROPPED] != 1)
      report($sformatf("bench: %0d crossings dropped, one expected", counter_value[C_DROPPED]));

    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    energy_skew = '{0, 2, 2, 2, 2, 2, 2, 2};
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    traffic_number = 30;
    faults.push_back('{33, 6, F_TAG0, 0, 20});
    faults.push_back('{33, 7, F_TAG0, 0, 20});
    start_traffic(8, 20);
    periodic_l1a(traffic_first_base + 150, traffic_first_base + 8 * 26, 80);
    finish_checks();
    if (counter_value[C_DROPPED] != 2)
      report($sformatf("bench: %0d crossings dropped, two expected", counter_value[C_DROPPED]));

    // dropped tag started again
    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    energy_skew = '{0, 0, 0, 0, 0, 0, 0, 0};
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    traffic_number = 50;
    faults.push_back('{51, 0, F_TAG0, 0, 20});
    faults.push_back('{51, 1, F_TAG0, 0, 20});
    faults.push_back('{52, 0, F_REPEAT, 4, 63});
    faults.push_back('{52, 1, F_REPEAT, 4, 63});
    start_traffic(4, 20);
    finish_checks();
    if (counter_value[C_DROPPED] != 3)
      report($sformatf("bench: %0d crossings dropped, three expected", counter_value[C_DROPPED]));
  endtask

  // FALSE CROSSING OVER A CROSSING IN ITS READ
  // Energy links 2, 4 and 6 lag two edges and open a false crossing seven
  // tags back in place of crossing N. Its words 4 to 21 land in the entries
  // of words 0 to 17 of crossing N-1, each at the edge of that word's read,
  // so the read still returns the old word. The spacing before N is 26. The
  // tag links arrive 23 edges before their reads, as close as they may.
  task automatic test_false_overlap();
    settings_t value;
    energy_skew = '{0, 0, 2, 0, 2, 0, 2, 0};
    tag_delay = '{11, 11, 11, 11, 11, 11, 11, 11};
    value = default_settings();
    bring_up(value, 26 + 2 + 6, 2, 0);
    traffic_number = 20;
    faults.push_back('{21, 6, F_TAG0, 0, 57});
    faults.push_back('{22, 2, F_TAG0, 0, 57});
    faults.push_back('{24, 6, F_TAG0, 0, 57});
    faults.push_back('{26, 4, F_TAG0, 0, 57});
    start_traffic(8, 20);
    periodic_l1a(traffic_first_base + 120, traffic_first_base + 8 * 26, 80);
    finish_checks();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] writable [$];
    logic [11:0] protected_addresses [$];
    logic [255:0] entry;
    settings_t value;

    // reset values, before anything is written
    for (int address = 0; address < 12'h100; address += 4)
      read_expect(12'(address));
    read_expect(12'h800);
    read_expect(12'hFFC);

    // read and write with byte strobes
    writable = '{A_CTRL, A_READ_LATENCY, A_SPIKE_WINDOW, A_SPIKE_FRACTION, A_FG_THRESHOLD, A_LSB_SHIFT,
                 A_FLAG_THRESHOLD, A_L1A_OFFSET, A_MAP_DATA, A_MAP_DATA + 12'h4, A_MAP_DATA + 12'h8,
                 A_MAP_DATA + 12'hC, A_MAP_DATA + 12'h10, A_MAP_DATA + 12'h14, A_MAP_DATA + 12'h18,
                 A_MAP_DATA + 12'h1C};
    foreach (writable[i]) begin
      logic [31:0] ones;
      ones = writable[i] == A_CTRL ? 32'hFFFF_FFFA : 32'hFFFF_FFFF;
      axi_write(writable[i], ones);
      read_expect(writable[i]);
      for (int strobe = 1; strobe < 16; strobe += 3) begin
        pattern = rng_next(rng_params);
        if (writable[i] == A_CTRL)
          pattern = pattern & 32'hFFFF_FFFA;
        axi_write(writable[i], pattern, 4'(strobe));
        read_expect(writable[i]);
      end
      axi_ready_delay = i % 3;
    end
    axi_ready_delay = 0;

    // read-only and unmapped writes
    protected_addresses = '{A_ID, A_STATUS, A_CROSSINGS, A_L1A_ACCEPTED, A_L1A_REFUSED, A_SEQ_DROPPED, A_LANE_ERRORS,
                            A_LANE_ERRORS + 12'h3C, 12'h028, 12'h034, 12'h060, 12'h090, 12'h100, 12'hFFC};
    foreach (protected_addresses[i]) begin
      axi_write(protected_addresses[i], 32'h5A5A_A5A5);
      read_expect(protected_addresses[i]);
    end

    // simultaneous write and read
    axi_write_and_read(A_FG_THRESHOLD, 32'h0000_0ABC, A_FG_THRESHOLD, data);
    if (data != 32'h0000_0ABC)
      report($sformatf("simultaneous read returned %08h, expected the new value 00000abc", data));
    axi_write_and_read(A_LSB_SHIFT, 32'd5, A_FG_THRESHOLD, data);
    if (data != 32'h0000_0ABC)
      report($sformatf("read beside a write returned %08h", data));

    // map commit and load back
    entry = {rng_next(rng_params), rng_next(rng_params), rng_next(rng_params), rng_next(rng_params),
             rng_next(rng_params), rng_next(rng_params), rng_next(rng_params), rng_next(rng_params)};
    map_write_entry(45, entry);
    for (int i = 0; i < 8; i++)
      axi_write(A_MAP_DATA + 12'(4*i), 32'd0);
    axi_write(A_MAP_CTRL, 32'h0000_0100 | 32'd45);
    poll_map_idle();
    for (int i = 0; i < 8; i++)
      read_expect(A_MAP_DATA + 12'(4*i));
    read_expect(A_MAP_CTRL);

    // traffic with known link errors
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 1, 0);
    traffic_number = 7;
    faults.push_back('{10, 2, F_EXTRA, 0, 0});
    faults.push_back('{12, 12, F_DROP, 9, 0});
    start_traffic(24, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 24 * 26, 120);
    wait_until_edge(traffic_first_base + 400);

    // a map operation while a crossing is read must wait, and BUSY rejects writes
    begin
      int due;
      due = next_due(30);
      wait_until_edge(due - 4);
      axi_write(A_MAP_CTRL, 32'd50);
      axi_write(A_MAP_DATA, 32'h1234_5678);
      axi_write(A_MAP_CTRL, 32'd51);
      read_expect(A_MAP_CTRL);
      read_expect(A_STATUS);
      poll_map_idle();
      read_expect(A_MAP_CTRL);
    end

    drain();
    check_counters();

    // CLEAR keeps RUN and CROSSINGS
    axi_write(A_CTRL, 32'h5);
    check_counters();
    read_expect(A_CTRL);
    finish_checks();
  endtask

  // Write a register after one crossing is taken and before the next one starts
  task automatic write_between_crossings(input logic [11:0] address, input logic [31:0] data);
    int base;
    base = next_base(2);
    if (base < 0) begin
      report("bench: no crossing ahead");
      return;
    end
    wait_until_edge(base + 4);
    axi_write(address, data);
    if (axi_last_b_edge + 2 >= base + 26)
      report($sformatf("bench: write of %03h ends at edge %0d, too close to the crossing after %0d", address,
                       axi_last_b_edge, base));
  endtask

  // L1A around a core reset release, at an edge relative to the first one that samples core_rst_n high
  task automatic reset_release_l1a(input int offset);
    logic [31:0] data;
    int release_edge;
    core_rst_n = 0;
    core_wait(14);
    release_edge = edge_number + 3;
    l1a_edges.push_back(release_edge + offset);
    core_wait(2);
    core_rst_n = 1;
    core_wait(6);
    poll_daq_ready();
    axi_read(A_L1A_REFUSED, data);
    note($sformatf("L1A at edge %0d, first edge with core_rst_n high %0d: L1A_REFUSED = %0d", release_edge + offset, release_edge, data));
  endtask

  task automatic test_margins();
    settings_t value;
    int count;
    int due;
    int leads [6];

    // links 1 and 2 are earliest, so they set every first read; energy link 6
    // and tag link 6 lag 35 cycles and are read exactly READ_MARGIN edges after
    // their word 0. The other tag links keep that margin at READ_LATENCY 47.
    energy_skew = '{1, 0, 0, 1, 1, 1, 35, 1};
    tag_delay = '{24, 24, 24, 24, 24, 24, 35, 24};
    value = default_settings();
    bring_up(value, 58, 2, 0);
    traffic_number = 20;
    count = 34;
    start_traffic(count, 20);
    wait_until_edge(traffic_first_base + 6 * 26);

    // READ_LATENCY 57: energy link 6 is read one edge before its crossings
    // are known complete, so each of them reads as bad at its first step;
    // tag link 6 now arrives after its reads
    write_between_crossings(A_READ_LATENCY, 32'd57);
    tag_delay[6] = 61;
    leads = '{4, 3, 3, 2, 2, 1};

    // L1As one to four edges before the ring write of every third crossing,
    // with offset 2, which reads the other entry of the same macro pair. The
    // pair alternates from one L1A to the next, so both pairs see leads of
    // two and three edges.
    due = next_due(4);
    foreach (leads[i]) begin
      int lead;
      int previous;
      lead = leads[i];
      if (due < 0) begin
        report("bench: no crossing queued for the ring-write L1As");
        break;
      end
      l1a_edges.push_back(due + RING_WRITE_DELAY - lead);
      last_scheduled_l1a = due + RING_WRITE_DELAY - lead;
      wait_until_edge(due + RING_WRITE_DELAY - lead + 1);
      previous = due;
      due = -1;
      foreach (seq_due[i])
        if (due < 0 && seq_due[i] >= previous + 78)
          due = seq_due[i];
    end

    // READ_LATENCY 47: the next crossing would start its read 16 or 17 edges
    // after the previous one, more than four edges too early, so it is dropped
    // and the ones after it are taken. Tag link 6 then arrives after the whole
    // read of its crossing.
    write_between_crossings(A_READ_LATENCY, 32'd47);
    tag_delay[6] = 72;
    wait_until_edge(edge_number + 3 * 26);
    if (counter_value[C_DROPPED] != 1)
      report($sformatf("bench: %0d crossings dropped, one expected", counter_value[C_DROPPED]));

    // stop with two crossings queued; the late tag words of the first one
    // arrive while the second is read and are still counted
    wait_mid_crossing(6);
    axi_write(A_CTRL, 32'd0);
    if (seq_tag.size() + (read_crossing >= 0 ? 1 : 0) < 2)
      report("bench: fewer than two crossings queued when RUN was cleared");
    finish_checks();

    // core resets, each with one L1A near its release
    reset_release_l1a(-1);
    reset_release_l1a(0);
    reset_release_l1a(2);
    check_counters();
  endtask


  // TAG LINKS THAT LOSE WORD 0
  // The lost word shifts every later word of the link down by one entry. The
  // crossing never becomes complete, so every strip of it reads as an error.
  task automatic test_late_first_word();
    settings_t value;
    default_links();
    value = default_settings();
    bring_up(value, latency_for_links(), 2, 0);
    strict_framing = 1;
    traffic_number = 10;

    // tag links 3 and 7 arrive 23 edges before their reads, tag link 0 three crossings earlier
    faults.push_back('{13, 11, F_DROP, 0, 0});
    faults.push_back('{15, 8, F_DROP, 0, 0});
    faults.push_back('{17, 15, F_DROP, 0, 0});
    start_traffic(22, 20);
    periodic_l1a(traffic_first_base + 300, traffic_first_base + 22 * 26, 97);
    finish_checks();
  endtask

  // CORRUPTED OR MISSING WORD 0 ON AN EARLY ENERGY LINK
  // Energy links a and b deliver word 0 at edge e, or one of them at e + 1,
  // and the other six at e + lag. When link a's word 0 of crossing T carries
  // tag T + 20 or is missing, T is confirmed by the later links, and the read
  // of T + 1 would begin up to four edges too soon after it. T + 1 must then
  // be read late rather than dropped, and only link a's strips of T flagged.
  function automatic void early_links(input int lag, input int order, input int a, input int b);
    for (int lane = 0; lane < 8; lane++)
      energy_skew[lane] = lag;
    energy_skew[a] = order == 2 ? 1 : 0;
    energy_skew[b] = order == 1 ? 1 : 0;
  endfunction

  // Crossings 1 and 6 of a round are followed by a spacing of 26, and
  // crossings 4 and 9 by one of 27.
  task automatic early_fault_round(input int lag, input int order, input int a, input int b);
    int first;
    early_links(lag, order, a, b);
    first = traffic_number;
    faults.push_back('{first + 1, a, F_TAG0, 0, 20});
    faults.push_back('{first + 4, a, F_TAG0, 0, 20});
    faults.push_back('{first + 6, a, F_LOST, 0, 0});
    faults.push_back('{first + 9, a, F_LOST, 0, 0});
    start_traffic(11, 20);
    wait_traffic_done();
  endtask

  task automatic test_early_fault();
    settings_t value;
    int round;
    int sent;
    energy_skew = '{0, 0, 5, 5, 5, 5, 5, 5};
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 60 - READ_MARGIN;
    value = default_settings();
    bring_up(value, 60, 2, 0);
    traffic_number = 10;
    late_reads = 0;
    round = 0;
    for (int lag = 5; lag <= 8; lag++)
      for (int order = 0; order < 3; order++) begin
        early_fault_round(lag, order, round % 8, (round + 5) % 8);
        round++;
      end
    sent = 11 * round;

    // the fault on the first crossing after a RUN start
    for (int restart = 0; restart < 2; restart++) begin
      while (read_crossing >= 0 || seq_due.size() > 0)
        @(drive_event);
      axi_write(A_CTRL, 32'd0);
      core_wait(40);
      early_links(8, 2 * restart, 2 + restart, 6 - restart);
      axi_write(A_CTRL, 32'd1);
      core_wait(30);
      faults.push_back('{traffic_number, 2 + restart, restart == 0 ? F_TAG0 : F_LOST, 0, 20});
      start_traffic(3, 20);
      wait_traffic_done();
      sent += 3;
    end
    finish_checks();
    note($sformatf("%0d of %0d crossings read late", late_reads, sent));
    if (crossing_count != sent)
      report($sformatf("%0d crossings read, %0d sent", crossing_count, sent));
    if (counter_value[C_DROPPED] != 0)
      report($sformatf("bench: %0d crossings dropped, none expected", counter_value[C_DROPPED]));
    if (late_reads == 0)
      report("bench: no crossing was read late");
  endtask

  // THREE CROSSINGS CONFIRMED AT ONE EDGE
  // Crossings are 50 edges apart. At crossing T links 0 and 1 carry T + 20 in
  // word 0, links 2 and 3 carry T + 40, links 4 and 5 carry T, and links 6
  // and 7 deliver T two edges later. T + 20 is taken, and T + 40 and T are
  // both dropped and remembered, so the late pair's starts of T are ignored.
  // Then, at the trigger's spacing, links 0 and 1 start crossing U + 20 where
  // the others start U, and they start U again one edge after the next
  // crossing is taken. That take leaves the memory of U as it is.
  task automatic test_triple_confirm();
    settings_t value;
    int taken [3];
    int first_base;
    energy_skew = '{0, 0, 0, 0, 0, 0, 2, 2};
    tag_delay = '{27, 28, 29, 30, 31, 32, 33, 34};
    value = default_settings();
    bring_up(value, 60, 2, 0);
    traffic_spacing = 50;
    traffic_number = 20;
    for (int i = 0; i < 2; i++) begin
      int number;
      number = 22 + 3 * i;
      taken[i] = (number + 20) % 64;
      for (int lane = 0; lane < 4; lane++)
        faults.push_back('{number, lane, F_TAG0, 0, lane < 2 ? 20 : 40});
    end
    start_traffic(8, 20);
    first_base = traffic_first_base;
    periodic_l1a(traffic_first_base + 150, traffic_first_base + 8 * 50, 97);
    finish_checks();
    if (counter_value[C_DROPPED] != 4)
      report($sformatf("bench: %0d crossings dropped, four expected", counter_value[C_DROPPED]));

    // dropped tag started again after a take
    traffic_spacing = 0;
    traffic_number = 40;
    taken[2] = 61;
    faults.push_back('{41, 0, F_TAG0, 0, 20});
    faults.push_back('{41, 1, F_TAG0, 0, 20});
    faults.push_back('{42, 0, F_REPEAT, 5, 63});
    faults.push_back('{42, 1, F_REPEAT, 5, 63});
    start_traffic(5, 20);
    finish_checks();
    if (counter_value[C_DROPPED] != 5)
      report($sformatf("bench: %0d crossings dropped, five expected", counter_value[C_DROPPED]));
    foreach (taken[i]) begin
      logic found;
      found = 0;
      foreach (crossings[x])
        if (crossings[x].read_edge > first_base && crossings[x].tag == 6'(taken[i]))
          found = 1;
      if (!found)
        report($sformatf("bench: crossing tag %0d was not read", taken[i]));
    end
  endtask

  // TAG WORDS LOST OR REPEATED AT THE READ MARGIN
  // Every tag link delivers word 0 exactly READ_MARGIN edges before its read.
  // Even words carry a spike and odd words none, and SPIKE_FRACTION 0 vetoes
  // a tower with any spike-tagged energy, so a word stored one entry off
  // would change the veto of every tower that uses it. Each faulty crossing
  // must read as bad on its link from the first read step on.
  task automatic test_tag_word_loss();
    settings_t value;
    energy_skew = '{0, 1, 0, 1, 0, 1, 0, 1};
    for (int lane = 0; lane < 8; lane++)
      tag_delay[lane] = 34 - READ_MARGIN;
    value = default_settings();
    value.fraction = 0;
    bring_up(value, 34, 2, 0);
    strict_framing = 1;
    spike_pattern = 1;
    traffic_number = 30;
    faults.push_back('{31, 10, F_DROP, 0, 0});
    faults.push_back('{33, 13, F_SHIFT, 11, 0});
    faults.push_back('{35, 8, F_TWICE, 7, 0});
    faults.push_back('{37, 15, F_DROP, 0, 0});
    faults.push_back('{39, 11, F_SHIFT, 1, 0});
    faults.push_back('{41, 14, F_TWICE, 0, 0});
    faults.push_back('{43, 12, F_TWICE, 20, 0});
    faults.push_back('{44, 9, F_SHIFT, 20, 0});
    start_traffic(16, 20);
    periodic_l1a(traffic_first_base + 150, traffic_first_base + 16 * 26, 89);
    finish_checks();
    if (crossing_count != 16)
      report($sformatf("%0d crossings read, 16 sent", crossing_count));
  endtask

  // TAG QUEUE AT THE WIDEST LAG SPREAD
  // The tag links spread over 79 edges, the crossings 26, 26 and 27, and the
  // latest one arrives READ_MARGIN edges before its read. Energy link 0's
  // word 0 of every other crossing carries a wrong tag, so that crossing is
  // confirmed eight edges late by links 2 to 7 and the next one is read three
  // or four edges late. The earliest tag links then wait longest for their
  // entries. No tag word may be dropped or counted, and a link must hold more
  // than eight words waiting at once, which an eight-word queue could not.
  task automatic test_tag_capacity();
    settings_t value;
    int peak;
    energy_skew = '{0, 0, 8, 8, 8, 8, 8, 8};
    tag_delay = '{27, 53, 79, 106, 27, 40, 66, 92};
    value = default_settings();
    bring_up(value, 106 + READ_MARGIN, 2, 0);
    traffic_number = 0;
    for (int number = 0; number < 20; number += 2)
      faults.push_back('{number, 0, F_TAG0, 0, 20});
    foreach (tag_queue_peak[i])
      tag_queue_peak[i] = 0;
    start_traffic(22, 20);
    finish_checks();
    peak = 0;
    foreach (tag_queue_peak[i])
      if (tag_queue_peak[i] > peak)
        peak = tag_queue_peak[i];
    note($sformatf("most tag words waiting on one link: %0d of %0d", peak, TAG_QUEUE_DEPTH));
    if (peak <= 8)
      report("bench: no tag link held more than eight waiting words");
    for (int lane = 8; lane < 16; lane++)
      if (counter_value[C_LANE + lane] != 0)
        report($sformatf("bench: %0d tag words of lane %0d dropped", counter_value[C_LANE + lane], lane));
    if (crossing_count != 22)
      report($sformatf("%0d crossings read, 22 sent", crossing_count));
  endtask

  // FAULTY WORD 0 AT THE WIDEST TAG SPREAD
  // The tag links spread over 80 and then 81 edges from a lag of 26, and the
  // latest one arrives READ_MARGIN edges before its read. In each segment
  // energy links a and b lead the other six by 5 to 8 edges, and every sixth
  // crossing T loses word 0 on one of them or carries T + 20 there. T is then
  // confirmed by the later links and read up to eight edges late, and T + 1
  // up to four. The earliest tag link must hold more than 28 words waiting,
  // with no tag word dropped or counted and every crossing read.
  task automatic spread_fault_segment(input int segment, input int lag, input int order, input int a, input int b,
                                      input int faulty, input int kind);
    int first;
    early_links(lag, order, a, b);
    first = traffic_number;
    for (int i = 0; i < 3; i++)
      faults.push_back('{first + 5 + segment + 6 * i, faulty, kind, 0, 20});
    start_traffic(23 + segment, 20);
    wait_traffic_done();
  endtask

  // Only the faulty energy link may read as missing, at T itself and, for a
  // wrong tag, at the older crossings whose slot or entries the false
  // crossing takes over before they are read.
  function automatic void check_fault_flags(input int first_index, input int first_number);
    for (int index = first_index; index < crossing_total; index++) begin
      int number;
      logic [15:0] allowed;
      logic [15:0] needed;
      number = first_number + index - first_index;
      allowed = '0;
      needed = '0;
      foreach (faults[i]) begin
        if (faults[i].crossing == number) begin
          allowed[faults[i].lane] = 1;
          needed[faults[i].lane] = 1;
        end
        if (faults[i].kind == F_TAG0 && faults[i].crossing - number >= 1 && faults[i].crossing - number <= 4)
          allowed[faults[i].lane] = 1;
      end
      if (crossings[index].tag != 6'(number))
        report($sformatf("crossing %0d read as tag %0d, tag %0d expected", index, crossings[index].tag, 6'(number)));
      else if ((crossings[index].error_lanes & ~allowed) != 0 || (needed & ~crossings[index].error_lanes) != 0)
        report($sformatf("bench: crossing tag %0d reads lanes %b as missing, faulty lanes %b", crossings[index].tag,
                         crossings[index].error_lanes, allowed));
    end
  endfunction

  task automatic test_tag_capacity_fault();
    settings_t value;
    int first_index;
    int first_number;
    int sent;
    int peak;
    value = default_settings();
    late_reads = 0;
    sent = 0;
    peak = 0;
    foreach (tag_queue_peak[i])
      tag_queue_peak[i] = 0;

    // spread of 80 edges, tag link 0 earliest, every case at a lag of 8
    energy_skew = '{0, 0, 8, 8, 8, 8, 8, 8};
    tag_delay = '{26, 40, 53, 66, 106, 79, 92, 33};
    bring_up(value, latency_for_links(), 2, 0);
    traffic_number = 0;
    first_index = crossing_total;
    first_number = traffic_number;
    spread_fault_segment(0, 8, 0, 0, 1, 0, F_TAG0);
    spread_fault_segment(1, 8, 1, 2, 3, 3, F_LOST);
    spread_fault_segment(2, 8, 1, 4, 5, 4, F_LOST);
    spread_fault_segment(3, 8, 0, 6, 7, 7, F_TAG0);
    finish_checks();
    check_fault_flags(first_index, first_number);
    sent += traffic_number - first_number;
    foreach (tag_queue_peak[i])
      if (tag_queue_peak[i] > peak)
        peak = tag_queue_peak[i];
    note($sformatf("spread 80: most tag words waiting on one link: %0d of %0d", peak, TAG_QUEUE_DEPTH));

    // spread of 81 edges, tag link 5 earliest, lags of 5 to 8
    axi_write(A_CTRL, 32'd0);
    core_wait(40);
    faults.delete();
    tag_delay = '{60, 107, 47, 87, 74, 26, 100, 34};
    axi_write(A_READ_LATENCY, 32'(latency_for_links()));
    axi_write(A_CTRL, 32'd1);
    core_wait(30);
    traffic_number = 40;
    first_index = crossing_total;
    first_number = traffic_number;
    spread_fault_segment(0, 5, 0, 1, 6, 1, F_TAG0);
    spread_fault_segment(1, 6, 1, 3, 4, 4, F_LOST);
    spread_fault_segment(2, 7, 1, 5, 0, 5, F_LOST);
    spread_fault_segment(3, 8, 0, 7, 2, 2, F_TAG0);
    finish_checks();
    check_fault_flags(first_index, first_number);
    sent += traffic_number - first_number;
    foreach (tag_queue_peak[i])
      if (tag_queue_peak[i] > peak)
        peak = tag_queue_peak[i];
    note($sformatf("spread 81: most tag words waiting on one link: %0d of %0d", peak, TAG_QUEUE_DEPTH));

    // results
    note($sformatf("%0d of %0d crossings read late", late_reads, sent));
    if (crossing_count != sent)
      report($sformatf("%0d crossings read, %0d sent", crossing_count, sent));
    if (counter_value[C_DROPPED] != 0)
      report($sformatf("bench: %0d crossings dropped, none expected", counter_value[C_DROPPED]));
    for (int lane = 8; lane < 16; lane++)
      if (counter_value[C_LANE + lane] != 0)
        report($sformatf("bench: %0d tag words of lane %0d dropped", counter_value[C_LANE + lane], lane));
    if (peak <= 28)
      report("bench: no tag link held more than 28 waiting words");
    if (late_reads == 0)
      report("bench: no crossing was read late");
  endtask

  // RESETS IN EACH CYCLE OF A TRANSFER
  // Every reset below is held for its minimum length of 16 cycles of its own clock.
  task automatic reset_all_minimum();
    flush_links();
    l1a_edges.delete();
    daq_rst_n = 0;
    cfg_rst_n = 0;
    core_rst_n = 0;
    fork
      begin
        core_wait(16);
        core_rst_n = 1;
        cfg_reset_until(16);
      end
      begin
        repeat (17)
          @(daq_drive_event);
        daq_rst_n = 1;
      end
    join
    core_wait(4);
    poll_daq_ready();
  endtask

  localparam int SWEEP_ENTRY = 60;   // bank 1 entry 28, which no crossing reads

  // The background transfer takes its arguments from module variables. A
  // forked process that reads automatic variables makes Verilator keep tcc_tb
  // apart from the root, and the bench's C++ then takes many minutes to build.
  int transfer_kind;
  logic [31:0] transfer_value;
  logic [31:0] transfer_data;

  // kind 0 writes FG_THRESHOLD, 1 reads SPIKE_WINDOW, 2 commits the staging register to the map
  task automatic start_transfer(input int kind, input logic [31:0] value);
    transfer_kind = kind;
    transfer_value = value;
    background_done = 0;
    fork
      begin
        if (transfer_kind == 1)
          axi_read(A_SPIKE_WINDOW, transfer_data);
        else
          axi_write(transfer_kind == 0 ? A_FG_THRESHOLD : A_MAP_CTRL, transfer_kind == 0 ? transfer_value : SWEEP_ENTRY);
        background_done = 1;
      end
    join_none
    while (s_axi_awvalid !== 1'b1 && s_axi_arvalid !== 1'b1)
      @(drive_event);
  endtask

  task automatic wait_background();
    int guard;
    guard = 0;
    while (!background_done && guard < 2000) begin
      @(drive_event);
      guard++;
    end
    if (!background_done)
      report("AXI transfer did not complete after the reset");
  endtask

  task automatic stage_map(input logic [255:0] value);
    for (int i = 0; i < 8; i++)
      axi_write(A_MAP_DATA + 12'(4*i), value[32*i +: 32]);
  endtask

  // Loads the sweep entry into the staging register and returns it unchecked
  task automatic read_back_map(output logic [255:0] value);
    logic [31:0] data;
    map_known[SWEEP_ENTRY] = 0;
    axi_write(A_MAP_CTRL, 32'h100 | SWEEP_ENTRY);
    poll_map_idle();
    for (int i = 0; i < 8; i++) begin
      axi_read(A_MAP_DATA + 12'(4*i), data);
      value[32*i +: 32] = data;
    end
  endtask

  // Core or configuration reset from 'offset' edges after the first valid of
  // a transfer. Across a core reset the transfer completes once the clock
  // restarts, and a pending map commit is carried out. A configuration reset
  // makes the master drop the transfer, its first access after the reset
  // ends is held until the slave leaves reset, and a map commit is either
  // carried out whole or dropped.
  task automatic reset_in_transfer(input logic core_side, input int kind, input int offset);
    logic [255:0] entry;
    logic [255:0] old_entry;
    logic [255:0] seen;
    logic [31:0] data;
    // A dropped commit leaves the entry's old content, which must be known:
    // no crossing reads the sweep entry, so before its first write it holds
    // whatever the macro powered up with (random in the gate-level runs).
    if (kind == 2 && !map_known[SWEEP_ENTRY]) begin
      read_back_map(old_entry);
      map_model[SWEEP_ENTRY] = old_entry;
      map_known[SWEEP_ENTRY] = 1;
    end
    old_entry = map_model[SWEEP_ENTRY];
    if (kind == 2) begin
      entry = {8{rng_next(rng_params)}};
      entry[31:0] = 32'(offset);
      stage_map(entry);
    end
    start_transfer(kind, 32'(200 + offset));
    core_wait(offset);
    if (core_side) begin
      core_rst_n = 0;
      core_wait(5);
      if (cfg_clk_out !== 1'b0)
        report("cfg_clk_out not stopped low 5 cycles into the core reset");
      cfg_stopped_check = 1;
      core_wait(11);
      cfg_stopped_check = 0;
      core_rst_n = 1;
      l1a = 1'b1;
      wait_background();
    end else
      cfg_reset_until(16);

    // After a configuration reset that cuts a commit, the first access reads
    // STATUS. A commit issued just before the reset may leave the gated control
    // region stopped until this access, and MAP_BUSY must still read clear.
    axi_read(kind == 1 ? A_SPIKE_WINDOW : kind == 2 && !core_side ? A_STATUS : A_FG_THRESHOLD, data, core_side);
    wait_background();
    if (kind == 2) begin
      poll_map_idle();
      read_back_map(seen);
      if (seen != entry && (core_side || seen != old_entry))
        report($sformatf("map entry %0d after a %s reset %0d edges into its commit: %064h, expected %064h",
                         SWEEP_ENTRY, core_side ? "core" : "configuration", offset, seen, entry));
      else if (!core_side)
        note($sformatf("configuration reset %0d edges into a map commit: %s", offset, seen == entry ? "written" : "dropped"));
      map_model[SWEEP_ENTRY] = seen;
      map_known[SWEEP_ENTRY] = 1;
    end
    if (core_side)
      poll_daq_ready();
  endtask

  // Waits for the event of one L1A to leave on the DAQ side
  task automatic one_event();
    int guard;
    int seen_before;
    seen_before = events_seen;
    schedule_l1a(edge_number + 4);
    guard = 0;
    while (events_seen == seen_before && guard < 600) begin
      @(drive_event);
      guard++;
    end
    if (events_seen == seen_before)
      report("no event after the reset");
  endtask

  // Resets across the readout, each followed by an L1A in the first core
  // cycle after it ends and by an event that must arrive whole:
  // mode 0, DAQ reset from 'offset' daq_clk cycles after an L1A edge;
  // mode 1, DAQ reset from 'offset' daq_clk cycles into the handshake of a core reset;
  // mode 2, core reset from 'offset' edges after an L1A edge;
  // mode 3, core reset from 'offset' edges into the handshake of a DAQ reset.
  task automatic reset_in_readout(input int mode, input int offset);
    if (mode == 0 || mode == 2) begin
      schedule_l1a(edge_number + 4);
      wait_until_edge(last_scheduled_l1a + (mode == 2 ? offset : 0));
    end
    case (mode)
      0: begin
        repeat (offset)
          @(daq_drive_event);
        daq_reset_pulse(16);
        @(drive_event);
      end
      1: begin
        fork
          core_reset_pulse(16);
          begin
            repeat (offset)
              @(daq_drive_event);
            daq_reset_pulse(16);
          end
        join
        @(drive_event);
      end
      2: core_reset_pulse(16);
      default: begin
        fork
          daq_reset_pulse(16);
          begin
            @(negedge daq_rst_n);
            core_wait(offset);
            core_reset_pulse(16);
            l1a = 1'b1;
          end
        join
        @(drive_event);
      end
    endcase
    l1a = 1'b1;
    core_wait(4);
    poll_daq_ready();
    one_event();
  endtask

  // WATCHDOG
  initial begin
    #(200us);
    report("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_test(input string name);
    strict_framing = 0;
    traffic_spacing = 0;
    spike_pattern = 0;
    faults.delete();
    case (name)
      "workload": test_workload();
      "link_errors": test_link_errors();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "daq_reset": test_daq_reset();
      "core_reset_daq": test_core_reset_daq();
      "all_resets": test_all_resets();
      "l1a_rate": test_l1a_rate();
      "settings": test_settings();
      "run_toggle": test_run_toggle();
      "silence_wrap": test_silence_wrap();
      "incomplete_crossings": test_incomplete_crossings();
      "late_tag_count": test_late_tag_count();
      "registers": test_registers();
      "late_first_word": test_late_first_word();
      "tag_lanes": test_tag_lanes();
      "map_reset": test_map_reset();
      "lone_start": test_lone_start();
      "run_restart": test_run_restart();
      "double_confirm": test_double_confirm();
      "margins": test_margins();
      "false_overlap": test_false_overlap();
      "early_fault": test_early_fault();
      "triple_confirm": test_triple_confirm();
      "tag_word_loss": test_tag_word_loss();
      "tag_capacity": test_tag_capacity();
      "tag_capacity_fault": test_tag_capacity_fault();
      default: report($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("debug=%d", debug_level))
      debug_level = 0;
    if (!$value$plusargs("builders=%d", builders))
      builders = 4;
    bursty_map = $test$plusargs("map=bursty");
    strict_framing = 0;
    rng_data = rng_seed(seed, 1);
    rng_l1a = rng_seed(seed, 2);
    rng_params = rng_seed(seed, 3);
    rng_junk = rng_seed(seed, 4);

    core_rst_n = 0;
    cfg_rst_n = 0;
    daq_rst_n = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    energy_valid = '0;
    energy_data = '0;
    tag_valid = '0;
    tag_data = '0;
    l1a = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    error_count = 0;
    outputs_trusted = 0;
    core_reset_model = 0;
    core_active_from = 1000000;
    core_epoch = 0;
    run_model = 0;
    run_pending = 0;
    last_energy_start_edge = -1000;
    read_crossing = -1;
    last_read_valid = 0;
    crossing_total = 0;
    crossing_count = 0;
    traffic_remaining = 0;
    traffic_number = 0;
    map_pending_entry = -1;
    daq_ready_known = 0;
    last_accept_edge = -1000;
    event_number = 0;
    l1a_spacing_free = 0;
    bvalid_before = 0;
    bvalid_rise_edge = 0;
    lanes_stopping = 0;
    lanes_stopping_until = 0;
    late_reads = 0;
    traffic_spacing = 0;
    spike_pattern = 0;
    sequencer_clear();
    last_scheduled_l1a = -1000;
    daq_word_index = -1;
    daq_reset_seen = 0;
    daq_in_event = 0;
    worst_latency = 0;
    worst_occupancy = 0;
    print_crossings = 0;
    cfg_rise_count = 0;
    cfg_rises_in_reset = 0;
    cfg_rises_released = 0;
    cfg_level_before = 0;
    cfg_rise = 0;
    axi_bready_hold = 0;
    axi_ready_delay = 0;
    cfg_monitor_on = 0;
    cfg_change_seen = 0;
    cfg_stopped_check = 0;
    events_seen = 0;
    events_aborted = 0;
    events_lost = 0;
    daq_headers = 0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_active[lane] = 0;
      lane_framed[lane] = 0;
      lane_open[lane] = 0;
      lane_tag_valid[lane] = 0;
      raw_valid[lane] = 0;
      raw_tag[lane] = 0;
      raw_idle[lane] = 1000;
      raw_change_edge[lane] = -1000;
      lane_guard[lane] = 0;
      if (lane < 8)
        tag_queue_peak[lane] = 0;
      for (int s = 0; s < 8; s++) begin
        slot_state[lane][s] = 0;
        slot_tag[lane][s] = 0;
        slot_change[lane][s] = -1000;
      end
      for (int t = 0; t < 64; t++)
        planned_short[lane][t] = 0;
      for (int e = 0; e < 128; e++) begin
        buffer_written[lane][e] = 0;
        buffer_tag[lane][e] = 0;
        buffer_error[lane][e] = 0;
        buffer_word[lane][e] = 0;
        buffer_edge[lane][e] = -1000;
        before_written[lane][e] = 0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      map_model[i] = '0;
      map_known[i] = 0;
      map_open[i] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_set(i, 0, 0);
      counter_slack[i] = 0;
    end
    reset_shadow();
    shadow[A_ID] = ID_VALUE;
    settings_initial = settings_from_shadow();

    // the map file must match the interleaved order
    for (int i = 0; i < 32; i++)
      map_file[i] = 'x;
    $readmemh("tests/cases/map_interleaved.hex", map_file);
    for (int step = 0; step < STEPS; step++)
      if (map_file[step] !== interleaved_entry(step))
        report($sformatf("tests/cases/map_interleaved.hex entry %0d differs from the interleaved order", step));

    $display("test %s seed %0d period %0.4f ns builders %0d", test_name, seed, period_ns, builders);
    power_on();

    // the test, then those of +next, each after every reset at its minimum length
    tests.push_back(test_name);
    if ($value$plusargs("next=%s", next_names)) begin
      int from;
      from = 0;
      for (int i = 0; i <= next_names.len(); i++)
        if (i == next_names.len() || next_names.substr(i, i) == ",") begin
          tests.push_back(next_names.substr(from, i - 1));
          from = i + 1;
        end
    end
    foreach (tests[i]) begin
      if (i > 0) begin
        note($sformatf("all resets, then test %s", tests[i]));
        reset_all_minimum();
      end
      run_test(tests[i]);
    end

    $display("crossings read %0d, events %0d seen, %0d aborted, %0d lost", crossing_total, events_seen,
             events_aborted, events_lost);
    finish_run();
  end

endmodule
