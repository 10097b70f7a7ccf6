// Readout flags of each crossing from its 68 tower energies.
module tcc_classifier #(
  parameter int NB = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [NB-1:0]   tower_valid,
  input  logic [7*NB-1:0] tower_number,
  input  logic [8*NB-1:0] tower_energy,
  input  logic [NB-1:0]   tower_veto,
  input  logic            stage_first,
  input  logic            stage_last,
  input  logic [5:0]      stage_tag,
  input  logic [15:0]     stage_count,
  input  logic [7:0]      flag_medium,
  input  logic [7:0]      flag_high,
  output logic            ring_write,
  output logic [8:0]      ring_index,
  output logic [127:0]    ring_word0,
  output logic [127:0]    ring_word1,
  output logic            busy
);

  localparam int TOWERS = 68;
  localparam int PHI = 4;

  // FILLING PLANE

  logic [7:0]  plane_energy_q [TOWERS];
  logic        plane_veto_q [TOWERS];
  logic [5:0]  fill_tag_q;
  logic [15:0] fill_count_q;
  logic [7:0]  fill_medium_q;
  logic [7:0]  fill_high_q;
  logic        fill_open_q;
  logic        fill_done_q;

  // Each builder's tower number is decoded once. When two builders name one tower, the
  // highest builder wins, so every tower takes at most one value.
  logic [TOWERS-1:0] builder_hit [NB];

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      logic [7:0]  low_select;
      logic [15:0] high_select;
      for (int i = 0; i < 8; i++) begin
        low_select[i] = (tower_number[7*b +: 3] == 3'(i));
      end
      for (int i = 0; i < 16; i++) begin
        high_select[i] = tower_valid[b] & (tower_number[7*b + 3 +: 4] == 4'(i));
      end
      for (int t = 0; t < TOWERS; t++) begin
        builder_hit[b][t] = high_select[t / 8] & low_select[t % 8];
      end
    end
  end

  for (genvar t = 0; t < TOWERS; t++) begin : g_plane
    logic [NB-1:0] winner;
    logic          hit;
    logic          hold;
    logic [8:0]    plane_next;

    always_comb begin
      for (int b = 0; b < NB; b++) begin
        winner[b] = builder_hit[b][t];
        for (int c = b + 1; c < NB; c++) begin
          winner[b] = winner[b] & ~builder_hit[c][t];
        end
      end
      hit  = (winner != '0);
      hold = ~hit & ~stage_first;
      plane_next = {9{hold}} & {plane_veto_q[t], plane_energy_q[t]};
      for (int b = 0; b < NB; b++) begin
        plane_next = plane_next | ({9{winner[b]}} & {tower_veto[b], tower_energy[8*b +: 8]});
      end
    end

    always_ff @(posedge clk) begin
      plane_energy_q[t] <= plane_next[7:0];
      plane_veto_q[t] <= plane_next[8];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_first) begin
      fill_tag_q <= stage_tag;
      fill_count_q <= stage_count;
      fill_medium_q <= flag_medium;
      fill_high_q <= flag_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_open_q <= 1'b0;
      fill_done_q <= 1'b0;
    end else begin
      fill_done_q <= stage_last && fill_open_q;
      if (stage_first)
        fill_open_q <= 1'b1;
      else if (stage_last)
        fill_open_q <= 1'b0;
    end
  end

  // COMPARE BUFFER

  // The second buffer keeps the compare results rather than the energies, since
  // the reduction needs nothing else and the next crossing may start filling now.
  logic [TOWERS-1:0] at_high_q;
  logic [TOWERS-1:0] at_medium_q;
  logic [TOWERS-1:0] veto_q;
  logic [5:0]        tag_q;
  logic [15:0]       count_q;
  logic              compare_valid_q;

  // Loaded every cycle without an enable, because only the ring write in the cycle after
  // fill_done reads the buffer.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TOWERS; t++) begin
      at_high_q[t] <= plane_energy_q[t] >= fill_high_q;
      at_medium_q[t] <= plane_energy_q[t] >= fill_medium_q;
      veto_q[t] <= plane_veto_q[t];
    end
    tag_q <= fill_tag_q;
    count_q <= fill_count_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid_q <= 1'b0;
    else
      compare_valid_q <= fill_done_q;
  end

  // 3X3 REDUCTION AND RING WORDS

  logic [1:0] flag [TOWERS];

  function automatic logic [TOWERS-1:0] neighbourhood(int tower);
    logic [TOWERS-1:0] mask;
    int eta;
    int phi;
    mask = '0;
    for (int n = 0; n < TOWERS; n++) begin
      eta = n / PHI - tower / PHI;
      phi = n % PHI - tower % PHI;
      if (eta >= -1 && eta <= 1 && phi >= -1 && phi <= 1)
        mask[n] = 1'b1;
    end
    return mask;
  endfunction

  for (genvar t = 0; t < TOWERS; t++) begin : g_flag
    localparam logic [TOWERS-1:0] NEIGHBOURS = neighbourhood(t);
    logic near_high;

    assign near_high = |(at_high_q & NEIGHBOURS);

    always_comb begin
      if (at_high_q[t])
        flag[t] = 2'd3;
      else if (near_high)
        flag[t] = 2'd2;
      else if (at_medium_q[t])
        flag[t] = 2'd1;
      else
        flag[t] = 2'd0;
    end
  end

  always_comb begin
    for (int t = 0; t < 64; t++)
      ring_word0[2*t +: 2] = flag[t];
    for (int t = 64; t < TOWERS; t++)
      ring_word1[2*(t-64) +: 2] = flag[t];
    ring_word1[75:8] = veto_q;
    ring_word1[81:76] = tag_q;
    ring_word1[97:82] = count_q;
    ring_word1[127:98] = 30'd0;
  end

  assign ring_write = compare_valid_q;
  assign ring_index = count_q[8:0];
  assign busy = fill_open_q || fill_done_q || compare_valid_q;

endmodule
