// Primitive packer that compacts finished towers onto the four output lanes.
module tcc_prim_out #(
  parameter int NB = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [NB-1:0]    in_valid,
  input  logic [7*NB-1:0]  in_tower,
  input  logic [12*NB-1:0] in_primitive,
  input  logic [5:0]       in_tag,
  output logic [3:0]       prim_valid,
  output logic [47:0]      prim_data,
  output logic [27:0]      prim_tower,
  output logic [5:0]       prim_crossing
);

  logic [3:0]  pack_valid_next;
  logic [47:0] pack_data_next;
  logic [27:0] pack_tower_next;
  logic [5:0]  pack_tag_next;

  generate
    if (NB <= 4) begin : g_direct
      // COMPACTION
      // Builder b goes to lane "number of valid builders below b". Each lane is an
      // AND-OR over the builders, with no index that moves inside a loop.
      logic [2:0] lane_of [NB];

      always_comb begin
        for (int b = 0; b < NB; b++) begin
          lane_of[b] = 3'd0;
          for (int below = 0; below < b; below++) begin
            lane_of[b] = lane_of[b] + {2'd0, in_valid[below]};
          end
        end
      end

      always_comb begin
        pack_valid_next = 4'd0;
        pack_data_next  = 48'd0;
        pack_tower_next = 28'd0;
        pack_tag_next   = in_tag;
        for (int lane = 0; lane < 4; lane++) begin
          for (int b = 0; b < NB; b++) begin
            if (in_valid[b] && lane_of[b] == 3'(lane)) begin
              pack_valid_next[lane]         = 1'b1;
              pack_data_next[12*lane +: 12] = pack_data_next[12*lane +: 12] | in_primitive[12*b +: 12];
              pack_tower_next[7*lane +: 7]  = pack_tower_next[7*lane +: 7] | in_tower[7*b +: 7];
            end
          end
        end
      end
    end else begin : g_queue
      localparam int QUEUE      = 2 * (NB - 4);
      localparam int CANDIDATES = QUEUE + NB;
      localparam int COUNT_BITS = $clog2(CANDIDATES + 1);

      logic [COUNT_BITS-1:0] queue_count;
      logic [11:0]           queue_primitive [QUEUE];
      logic [6:0]            queue_tower     [QUEUE];
      logic [5:0]            queue_tag       [QUEUE];

      logic [CANDIDATES-1:0] candidate_valid;
      logic [11:0]           candidate_primitive [CANDIDATES];
      logic [6:0]            candidate_tower     [CANDIDATES];
      logic [5:0]            candidate_tag       [CANDIDATES];
      logic [COUNT_BITS-1:0] candidate_count;
      logic [COUNT_BITS-1:0] emit_count;
      logic [COUNT_BITS-1:0] left_count;

      // CANDIDATE LIST
      // Waiting towers come first, then this cycle's towers in builder order.
      always_comb begin
        int position;
        candidate_valid = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          candidate_primitive[c] = 12'd0;
          candidate_tower[c]     = 7'd0;
          candidate_tag[c]       = 6'd0;
        end
        for (int q = 0; q < QUEUE; q++) begin
          if (q < int'(queue_count)) begin
            candidate_valid[q]     = 1'b1;
            candidate_primitive[q] = queue_primitive[q];
            candidate_tower[q]     = queue_tower[q];
            candidate_tag[q]       = queue_tag[q];
          end
        end
        position = int'(queue_count);
        for (int b = 0; b < NB; b++) begin
          if (in_valid[b]) begin
            candidate_valid[position]     = 1'b1;
            candidate_primitive[position] = in_primitive[12*b +: 12];
            candidate_tower[position]     = in_tower[7*b +: 7];
            candidate_tag[position]       = in_tag;
            position                      = position + 1;
          end
        end
        candidate_count = COUNT_BITS'(position);
      end

      // EMIT UP TO FOUR OF ONE CROSSING
      always_comb begin
        logic stop;
        emit_count      = '0;
        stop            = 1'b0;
        pack_valid_next = 4'd0;
        pack_data_next  = 48'd0;
        pack_tower_next = 28'd0;
        pack_tag_next   = candidate_tag[0];
        for (int i = 0; i < 4; i++) begin
          if (candidate_valid[i] && candidate_tag[i] == candidate_tag[0] && !stop) begin
            pack_valid_next[i]         = 1'b1;
            pack_data_next[12*i +: 12] = candidate_primitive[i];
            pack_tower_next[7*i +: 7]  = candidate_tower[i];
            emit_count                 = emit_count + 1'b1;
          end else begin
            stop = 1'b1;
          end
        end
        left_count = candidate_count - emit_count;
      end

      // QUEUE
      // Towers beyond the queue are lost; no map of NB towers a step fills it within two steps.
      always_ff @(posedge clk) begin
        if (reset) begin
          queue_count <= '0;
        end else if (left_count > COUNT_BITS'(QUEUE)) begin
          queue_count <= COUNT_BITS'(QUEUE);
        end else begin
          queue_count <= left_count;
        end
      end

      always_ff @(posedge clk) begin
        for (int q = 0; q < QUEUE; q++) begin
          if (q + int'(emit_count) < CANDIDATES) begin
            queue_primitive[q] <= candidate_primitive[q + int'(emit_count)];
            queue_tower[q]     <= candidate_tower[q + int'(emit_count)];
            queue_tag[q]       <= candidate_tag[q + int'(emit_count)];
          end
        end
      end
    end
  endgenerate

  // PACKING REGISTER
  logic [3:0]  pack_valid;
  logic [47:0] pack_data;
  logic [27:0] pack_tower;
  logic [5:0]  pack_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 4'd0;
      pack_data  <= 48'd0;
      pack_tower <= 28'd0;
      pack_tag   <= 6'd0;
    end else begin
      pack_valid <= pack_valid_next;
      pack_data  <= pack_data_next;
      pack_tower <= pack_tower_next;
      pack_tag   <= (pack_valid_next != 4'd0) ? pack_tag_next : 6'd0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      prim_valid    <= 4'd0;
      prim_data     <= 48'd0;
      prim_tower    <= 28'd0;
      prim_crossing <= 6'd0;
    end else begin
      prim_valid    <= pack_valid;
      prim_data     <= pack_data;
      prim_tower    <= pack_tower;
      prim_crossing <= pack_tag;
    end
  end

endmodule
