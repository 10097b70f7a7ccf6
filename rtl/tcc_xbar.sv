// Strip window over two read steps and the five-strip select of every builder.
module tcc_xbar #(
  parameter int NB = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [271:0]      energy_lanes,         // lane l at [34l+33:34l]
  input  logic [271:0]      tag_lanes,            // lane l at [34l+33:34l]
  input  logic              window_first,
  input  logic              select_valid,
  input  logic [255:0]      map_entry,
  output logic [NB-1:0]     tower_valid,
  output logic [7*NB-1:0]   tower_number,
  output logic [90*NB-1:0]  tower_strips          // builder b at [90b+89:90b], strip s at [18s+17:18s]
);

  // TRANSPORT REGISTERS
  // They run on the builders clock and are placed between the columns and the centre.
  logic [271:0] energy_transport;
  logic [31:0]  tag_transport;                    // per lane: error B, spike B, error A, spike A

  always_ff @(posedge clk) begin
    energy_transport <= energy_lanes;
    for (int lane = 0; lane < 8; lane++) begin
      tag_transport[4*lane +: 4] <= {tag_lanes[34*lane + 18], tag_lanes[34*lane + 17],
                                     tag_lanes[34*lane + 1], tag_lanes[34*lane]};
    end
  end

  // STRIP MERGE
  // A masked strip loses its energy and spike here, ahead of the builder sums.
  logic [17:0] step_strip [16];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int half = 0; half < 2; half++) begin
        logic [16:0] energy;
        logic        spike;
        logic        error;
        energy = energy_transport[34*lane + 17*half +: 17];
        spike  = tag_transport[4*lane + 2*half];
        error  = tag_transport[4*lane + 2*half + 1];
        step_strip[8*half + lane] = {spike & ~energy[13], energy[16:15] | {2{error}}, energy[14:12],
                                     energy[11:0] & {12{~energy[13]}}};
      end
    end
  end

  // WINDOW REGISTER
  logic [17:0] window [32];                       // 0 to 15 step k-1, 16 to 31 step k

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      window[s]      <= window_first ? 18'd0 : window[s + 16];
      window[s + 16] <= step_strip[s];
    end
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      tower_valid <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        tower_valid[b] <= select_valid & map_entry[33*b];
      end
    end
  end

  // Each position is decoded once into 32 select lines, shared by the 18 bits of its strip,
  // and the strip is an AND-OR over the window rather than a mux tree.
  logic [17:0] selected_strip [NB][5];

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      for (int s = 0; s < 5; s++) begin
        logic [4:0]  position;
        logic [7:0]  low_select;
        logic [3:0]  high_select;
        logic [31:0] position_select;
        position = map_entry[33*b + 8 + 5*s +: 5];
        for (int i = 0; i < 8; i++) begin
          low_select[i] = (position[2:0] == 3'(i));
        end
        for (int i = 0; i < 4; i++) begin
          high_select[i] = (position[4:3] == 2'(i));
        end
        selected_strip[b][s] = 18'd0;
        for (int w = 0; w < 32; w++) begin
          position_select[w]   = high_select[w / 8] & low_select[w % 8];
          selected_strip[b][s] = selected_strip[b][s] | ({18{position_select[w]}} & window[w]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      tower_number[7*b +: 7] <= map_entry[33*b + 1 +: 7];
      for (int s = 0; s < 5; s++) begin
        tower_strips[90*b + 18*s +: 18] <= selected_strip[b][s];
      end
    end
  end

endmodule
