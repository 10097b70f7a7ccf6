// Tower builder that sums five strips, vetoes spike-dominated towers and compresses the energy.
module tcc_builder (
  input  logic        clk,
  input  logic        reset,
  input  logic        settings_load,              // first step enters the builder at the next edge
  input  logic [11:0] fg_threshold,
  input  logic [3:0]  spike_fraction,
  input  logic [2:0]  lsb_shift,
  input  logic        in_valid,
  input  logic [6:0]  in_tower,
  input  logic [89:0] in_strips,                  // strip s at [18s+17:18s]
  output logic        out_valid,
  output logic [6:0]  out_tower,
  output logic [11:0] out_primitive,
  output logic [7:0]  out_energy,
  output logic        out_veto
);

  // SETTINGS COPIES
  logic [11:0] threshold_q;
  logic [3:0]  fraction_q;
  logic [2:0]  shift_q;
  logic        load_1;
  logic        load_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_1      <= 1'b0;
      load_2      <= 1'b0;
      threshold_q <= 12'd0;
      fraction_q  <= 4'd0;
      shift_q     <= 3'd0;
    end else begin
      load_1 <= settings_load;
      load_2 <= load_1;
      if (settings_load) begin
        threshold_q <= fg_threshold;
      end
      if (load_1) begin
        fraction_q <= spike_fraction;
      end
      if (load_2) begin
        shift_q <= lsb_shift;
      end
    end
  end

  // STAGE 1 SUMS AND FLAGS
  // Masked strips arrive with zero energy and spike, so only the flags check the mask bit.
  // Each sum is reduced carry-save to two words, leaving one carry-propagate add in the stage.
  function automatic logic [29:0] compress(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c);
    logic [14:0] sum_bits;
    logic [13:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = (a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]);
    compress   = {carry_bits, 1'b0, sum_bits};
  endfunction

  logic [14:0] strip_energy [5];
  logic [14:0] spike_energy [5];
  logic [29:0] sum_a;
  logic [29:0] sum_b;
  logic [29:0] sum_c;
  logic [29:0] spike_a;
  logic [29:0] spike_b;
  logic [29:0] spike_c;
  logic [14:0] sum;
  logic [14:0] spike_sum;
  logic        fine_grain;
  logic        saturated;
  logic        strip_error;

  always_comb begin
    fine_grain  = 1'b0;
    saturated   = 1'b0;
    strip_error = 1'b0;
    for (int s = 0; s < 5; s++) begin
      logic [17:0] strip;
      strip           = in_strips[18*s +: 18];
      strip_energy[s] = 15'(strip[11:0]);
      spike_energy[s] = strip[17] ? 15'(strip[11:0]) : 15'd0;
      fine_grain      = fine_grain | (strip[12] & (strip[11:0] > threshold_q));
      saturated       = saturated | (~strip[13] & strip[14]);
      strip_error     = strip_error | (~strip[13] & (strip[16:15] != 2'd0));
    end
  end

  assign sum_a     = compress(strip_energy[0], strip_energy[1], strip_energy[2]);
  assign sum_b     = compress(sum_a[14:0], sum_a[29:15], strip_energy[3]);
  assign sum_c     = compress(sum_b[14:0], sum_b[29:15], strip_energy[4]);
  assign sum       = sum_c[14:0] + sum_c[29:15];
  assign spike_a   = compress(spike_energy[0], spike_energy[1], spike_energy[2]);
  assign spike_b   = compress(spike_a[14:0], spike_a[29:15], spike_energy[3]);
  assign spike_c   = compress(spike_b[14:0], spike_b[29:15], spike_energy[4]);
  assign spike_sum = spike_c[14:0] + spike_c[29:15];

  logic        valid_1;
  logic [6:0]  tower_1;
  logic [14:0] sum_1;
  logic [14:0] spike_1;
  logic        fine_grain_1;
  logic        saturated_1;
  logic        error_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tower_1      <= in_tower;
    sum_1        <= sum;
    spike_1      <= spike_sum;
    fine_grain_1 <= fine_grain;
    saturated_1  <= saturated;
    error_1      <= strip_error;
  end

  // STAGE 2 SPIKE DOMINANCE
  logic [18:0] spike_scaled;
  logic [18:0] sum_scaled;

  assign spike_scaled = {1'b0, spike_1, 3'd0};
  assign sum_scaled   = 19'(sum_1) * 19'(fraction_q);

  logic        valid_2;
  logic [6:0]  tower_2;
  logic [14:0] sum_2;
  logic        veto_2;
  logic        fine_grain_2;
  logic        saturated_2;
  logic        error_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tower_2      <= tower_1;
    sum_2        <= sum_1;
    veto_2       <= spike_scaled > sum_scaled;
    fine_grain_2 <= fine_grain_1;
    saturated_2  <= saturated_1;
    error_2      <= error_1;
  end

  // STAGE 3 COMPRESSION
  logic [14:0] shifted;
  logic        limited;
  logic [7:0]  energy;

  assign shifted = sum_2 >> shift_q;
  assign limited = (shifted > 15'd255);
  assign energy  = veto_2 ? 8'd0 : (limited ? 8'd255 : shifted[7:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_tower     <= tower_2;
    out_energy    <= energy;
    out_veto      <= veto_2;
    out_primitive <= {error_2, saturated_2 | limited, veto_2, fine_grain_2, energy};
  end

endmodule
