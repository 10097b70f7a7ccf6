package tcc_tb_pkg;

  localparam int LINKS = 8;
  localparam int STEPS = 22;
  localparam int TOWERS = 68;
  localparam int PRIM_DELAY = 10;       // read step to primitive out
  localparam int RING_WRITE_DELAY = 31;  // first read to ring write, the edge of the last primitive
  localparam logic [31:0] ID_VALUE = 32'h7CC0_0100;

  // REGISTER ADDRESSES
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_READ_LATENCY = 12'h00C;
  localparam logic [11:0] A_SPIKE_WINDOW = 12'h010;
  localparam logic [11:0] A_SPIKE_FRACTION = 12'h014;
  localparam logic [11:0] A_FG_THRESHOLD = 12'h018;
  localparam logic [11:0] A_LSB_SHIFT = 12'h01C;
  localparam logic [11:0] A_FLAG_THRESHOLD = 12'h020;
  localparam logic [11:0] A_L1A_OFFSET = 12'h024;
  localparam logic [11:0] A_MAP_CTRL = 12'h030;
  localparam logic [11:0] A_MAP_DATA = 12'h040;
  localparam logic [11:0] A_CROSSINGS = 12'h080;
  localparam logic [11:0] A_L1A_ACCEPTED = 12'h084;
  localparam logic [11:0] A_L1A_REFUSED = 12'h088;
  localparam logic [11:0] A_SEQ_DROPPED = 12'h08C;
  localparam logic [11:0] A_LANE_ERRORS = 12'h0C0;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Counter indices of the model: 0 crossings, 1 accepted, 2 refused, 3 dropped, 4 to 19 lanes
  localparam int C_CROSSINGS = 0;
  localparam int C_ACCEPTED = 1;
  localparam int C_REFUSED = 2;
  localparam int C_DROPPED = 3;
  localparam int C_LANE = 4;
  localparam int COUNTERS = 20;

  typedef struct packed {
    logic bank;
    logic [3:0] spike_lo;
    logic [3:0] spike_hi;
    logic [3:0] fraction;
    logic [11:0] fg_threshold;
    logic [2:0] lsb_shift;
    logic [7:0] flag_medium;
    logic [7:0] flag_high;
  } settings_t;

  // Strip after alignment, before the builder settings are applied
  typedef struct packed {
    logic unknown;       // content not determined by the interface note
    logic absent;        // outside the window or a missing strip position
    logic energy_error;  // energy, fine-grain, masked and saturated cleared, front-end error 3
    logic tag_error;     // spike tag cleared, front-end error 3
    logic [16:0] energy_fields;
    logic [24:0] crystals;
  } strip_t;

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0][6:0] tower;
    logic [3:0][11:0] prim;
    logic [3:0][11:0] care;
  } lanes_t;

  // PSEUDO-RANDOM NUMBERS
  // The same xorshift generator is used by the reference model, so that a
  // printed seed reproduces the stimulus there.
  function automatic logic [31:0] rng_next(inout logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic logic [31:0] rng_seed(input int seed, input int stream);
    logic [31:0] s;
    s = 32'(seed) * 32'd2654435761 + 32'(stream) * 32'd40503 + 32'd1;
    if (s == 0)
      s = 32'd1;
    return s;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] hash, input logic [31:0] value);
    return (hash ^ value) * 32'd16777619;
  endfunction

  // STIMULUS WORDS
  function automatic logic [16:0] random_energy_strip(inout logic [31:0] state);
    logic [31:0] r1;
    logic [31:0] r2;
    logic [11:0] energy;
    logic [1:0] fe_error;
    r1 = rng_next(state);
    r2 = rng_next(state);
    energy = (r1[3:0] == 4'd0) ? r2[11:0] : 12'(r2 % 200);
    fe_error = (r1[17:14] == 4'd0) ? r1[19:18] : 2'd0;
    return {fe_error, r1[13:9] == 5'd0, r1[8:5] == 4'd0, r1[4], energy};
  endfunction

  function automatic logic [24:0] random_tag_strip(inout logic [31:0] state);
    logic [31:0] r1;
    logic [31:0] r2;
    logic [24:0] strip;
    r1 = rng_next(state);
    r2 = rng_next(state);
    for (int c = 0; c < 5; c++) begin
      strip[5*c +: 4] = r1[4*c +: 4];
      strip[5*c + 4] = (r2[3*c +: 3] == 3'd0);
    end
    return strip;
  endfunction

  // STEERING MAP
  function automatic int window_position(input int strip, input int step);
    if (strip >= 16 * step)
      return 16 + strip - 16 * step;
    return strip - 16 * (step - 1);
  endfunction

  function automatic logic [32:0] builder_field(input int tower, input int step);
    logic [32:0] field;
    field = '0;
    field[0] = 1'b1;
    field[7:1] = 7'(tower);
    for (int s = 0; s < 5; s++)
      field[8 + 5*s +: 5] = 5'(window_position(5 * tower + s, step));
    return field;
  endfunction

  // Towers finishing in a step, builders 0 upward
  function automatic logic [255:0] interleaved_entry(input int step);
    logic [255:0] entry;
    int builder;
    entry = '0;
    builder = 0;
    for (int t = 0; t < TOWERS; t++)
      if ((5 * t + 4) / 16 == step) begin
        entry[33*builder +: 33] = builder_field(t, step);
        builder++;
      end
    return entry;
  endfunction

  // Second legal map: builder order reversed within a step, and tower 40
  // moved to step 0, where it reads window positions 0 to 4 (absent strips).
  function automatic logic [255:0] alternate_entry(input int step);
    logic [255:0] entry;
    logic [32:0] field;
    int towers[$];
    int builder;
    entry = '0;
    for (int t = 0; t < TOWERS; t++)
      if ((5 * t + 4) / 16 == step && t != 40)
        towers.push_front(t);
    builder = 0;
    foreach (towers[i]) begin
      entry[33*builder +: 33] = builder_field(towers[i], step);
      builder++;
    end
    if (step == 0) begin
      field = '0;
      field[0] = 1'b1;
      field[7:1] = 7'd40;
      for (int s = 0; s < 5; s++)
        field[8 + 5*s +: 5] = 5'(s);
      entry[33*builder +: 33] = field;
    end
    return entry;
  endfunction

  // Bursty map for five or six builders: a tower whose strips all lie in an
  // even step is built one step later, so odd steps finish up to six towers
  // and the packer queue holds the excess.
  function automatic int bursty_step(input int tower, input int builders);
    int count [STEPS];
    int step;
    int last;
    for (int s = 0; s < STEPS; s++)
      count[s] = 0;
    for (int t = 0; t < TOWERS; t++)
      count[(5 * t + 4) / 16]++;
    for (int t = 0; t <= tower; t++) begin
      last = (5 * t + 4) / 16;
      step = last;
      if ((5 * t) / 16 == last && last % 2 == 0 && last + 1 < STEPS && count[last + 1] < builders) begin
        step = last + 1;
        count[last]--;
        count[last + 1]++;
      end
    end
    return step;
  endfunction

  function automatic logic [255:0] bursty_entry(input int step, input int builders);
    logic [255:0] entry;
    int builder;
    entry = '0;
    builder = 0;
    for (int t = 0; t < TOWERS; t++)
      if (bursty_step(t, builders) == step) begin
        entry[33*builder +: 33] = builder_field(t, step);
        builder++;
      end
    return entry;
  endfunction

  // BUILDER
  function automatic logic strip_spike(input logic [24:0] crystals, input settings_t cfg);
    logic spike;
    spike = 1'b0;
    for (int c = 0; c < 5; c++)
      if (crystals[5*c + 4] && (crystals[5*c +: 4] < cfg.spike_lo || crystals[5*c +: 4] > cfg.spike_hi))
        spike = 1'b1;
    return spike;
  endfunction

  function automatic void build_tower(input strip_t [4:0] strips, input settings_t cfg,
                                      output logic [11:0] prim, output logic [11:0] care);
    int sum;
    int spike_sum;
    int shifted;
    logic fine_grain;
    logic saturated;
    logic error;
    logic unknown;
    logic veto;
    sum = 0;
    spike_sum = 0;
    fine_grain = 0;
    saturated = 0;
    error = 0;
    unknown = 0;
    for (int i = 0; i < 5; i++) begin
      if (strips[i].unknown)
        unknown = 1;
      if (strips[i].absent || strips[i].unknown)
        continue;

      // an energy error leaves a zero strip with front-end error 3
      if (strips[i].energy_error) begin
        error = 1;
        continue;
      end
      if (strips[i].energy_fields[13])
        continue;
      sum += int'(strips[i].energy_fields[11:0]);
      if (!strips[i].tag_error && strip_spike(strips[i].crystals, cfg))
        spike_sum += int'(strips[i].energy_fields[11:0]);
      if (strips[i].energy_fields[12] && strips[i].energy_fields[11:0] > cfg.fg_threshold)
        fine_grain = 1;
      if (strips[i].energy_fields[14])
        saturated = 1;
      if (strips[i].tag_error || strips[i].energy_fields[16:15] != 2'd0)
        error = 1;
    end
    veto = (8 * spike_sum) > (int'(cfg.fraction) * sum);
    shifted = sum >> cfg.lsb_shift;
    prim = '0;
    care = 12'hFFF;
    prim[7:0] = veto ? 8'd0 : (shifted > 255 ? 8'd255 : 8'(shifted));
    prim[8] = fine_grain;
    prim[9] = veto;
    prim[10] = saturated || shifted > 255;
    prim[11] = error;
    if (unknown) begin
      prim = '0;
      care = '0;
    end
  endfunction

  // CLASSIFIER
  function automatic logic [255:0] ring_words(input logic [67:0][7:0] energy, input logic [67:0] veto,
                                              input settings_t cfg, input logic [5:0] tag,
                                              input logic [15:0] count);
    logic [255:0] words;
    logic [1:0] flag;
    logic high_near;
    int eta;
    int phi;
    words = '0;
    for (int t = 0; t < TOWERS; t++) begin
      eta = t / 4;
      phi = t % 4;
      high_near = 0;
      for (int de = -1; de <= 1; de++)
        for (int dp = -1; dp <= 1; dp++)
          if ((de != 0 || dp != 0) && eta + de >= 0 && eta + de < 17 && phi + dp >= 0 && phi + dp < 4)
            if (energy[4*(eta + de) + phi + dp] >= cfg.flag_high)
              high_near = 1;
      if (energy[t] >= cfg.flag_high)
        flag = 2'd3;
      else if (high_near)
        flag = 2'd2;
      else if (energy[t] >= cfg.flag_medium)
        flag = 2'd1;
      else
        flag = 2'd0;
      if (t < 64)
        words[2*t +: 2] = flag;
      else
        words[128 + 2*(t - 64) +: 2] = flag;
      words[128 + 8 + t] = veto[t];
    end
    words[128 + 76 +: 6] = tag;
    words[128 + 82 +: 16] = count;
    return words;
  endfunction

endpackage
