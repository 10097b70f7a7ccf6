// Crossing sequencer that schedules the lock-step reads and drives the steering map.
module tcc_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         clear_counters,

  // SETTINGS
  input  logic [7:0]   read_latency,
  input  logic         bank,
  input  logic [3:0]   spike_lo,
  input  logic [3:0]   spike_hi,
  input  logic [3:0]   spike_fraction,
  input  logic [11:0]  fg_threshold,
  input  logic [2:0]   lsb_shift,
  input  logic [7:0]   flag_medium,
  input  logic [7:0]   flag_high,

  // CROSSING STARTS
  input  logic [7:0]   energy_start,
  input  logic [47:0]  energy_start_tag,

  // READ BROADCAST
  output logic         read_valid,
  output logic         read_first,
  output logic [5:0]   read_tag,
  output logic [6:0]   read_address,
  output logic         pointer_valid,
  output logic [5:0]   pointer_tag,
  output logic [4:0]   pointer_step,
  output logic         first_valid,               // first crossing taken since reset or RUN start
  output logic [5:0]   first_tag,

  // CROSSING SNAPSHOT
  output logic [3:0]   snapshot_spike_lo,
  output logic [3:0]   snapshot_spike_hi,
  output logic [3:0]   snapshot_spike_fraction,
  output logic [11:0]  snapshot_fg_threshold,
  output logic [2:0]   snapshot_lsb_shift,
  output logic [7:0]   snapshot_flag_medium,
  output logic [7:0]   snapshot_flag_high,

  // MAP
  input  logic         map_request,
  input  logic         map_load,
  input  logic [5:0]   map_entry,
  output logic         map_acknowledge,
  output logic         map_enable,
  output logic         map_write,
  output logic         map_step_read,
  output logic [5:0]   map_address,

  // PIPELINE MARKERS
  output logic         window_first,              // window takes step 0 at the next edge
  output logic         select_valid,              // crossbar select takes a step at the next edge
  output logic         build_first,               // builders take their settings at the next edge
  output logic         stage_first,               // builder outputs of step 0
  output logic         stage_last,                // builder outputs of step 21
  output logic [5:0]   stage_tag,
  output logic [15:0]  stage_count,

  // STATUS
  output logic [15:0]  crossings,
  output logic [15:0]  seq_dropped,
  output logic         busy,
  output logic         pending,                   // a taken crossing not yet read
  output logic         pipeline_window
);

  localparam int QUEUE_DEPTH   = 8;
  localparam int MARKER_STAGES = 9;                // edges r-1 to r+7 after the broadcast
  localparam int WINDOW_CYCLES = 37;               // gated edges r to r+36

  // CYCLE COUNTER
  logic [9:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 10'd0;
    end else begin
      now <= now + 10'd1;
    end
  end

  // START REGISTER
  // A lane clears its framing only when its own copy of RUN shows the start,
  // two edges after the register, so a start that it framed before that edge
  // belongs to the drain. The starts are therefore qualified with the same two
  // copies as well as with RUN itself, which still ends the takes at once.
  logic [7:0] start_q;
  logic [5:0] lane_tag [8];
  logic       run_seen;
  logic       run_seen_q;
  logic       run_start;
  logic [7:0] due_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q    <= 8'd0;
      run_seen   <= 1'b0;
      run_seen_q <= 1'b0;
      due_offset <= 8'd0;
    end else begin
      start_q    <= energy_start & {8{run & run_seen & run_seen_q}};
      run_seen   <= run;
      run_seen_q <= run_seen;
      due_offset <= (read_latency > 8'd5) ? read_latency - 8'd5 : 8'd0;
    end
  end

  assign run_start = run_seen & ~run_seen_q;

  // HELD STARTS
  // Each lane keeps its latest start that no other lane has confirmed, for
  // eight edges. Its tag is replaced by every start of the lane, and its valid
  // bit says whether that start is still waiting.
  logic [7:0] held_valid;
  logic [5:0] held_tag [8];
  logic [3:0] held_age [8];
  logic [5:0] held_tag_next [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      held_tag_next[lane] = start_q[lane] ? lane_tag[lane] : held_tag[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      held_tag[lane] <= held_tag_next[lane];
    end
  end

  // EARLY COMPARES
  // Every tag compare that the confirmation needs is made a cycle ahead and
  // registered: the starts against each other, against the held starts as
  // they stand after this edge, and against the remembered tags. Where the
  // memory changes at this edge, the registered take and the compare with
  // the dropped lanes' tags stand in for it in the next cycle.
  logic [7:0] same_tag [8];                        // same_tag[lane][other], other below lane
  logic [7:0] same_held [8];                       // same_held[lane][other], lane's start against other's held start
  logic [7:0] same_start [8];                      // same_start[lane][other], lane's next start against other's start
  logic [7:0] same_taken;
  logic [7:0] same_confirm;
  logic [7:0] same_drop;
  logic [7:0] same_confirm_q;
  logic [7:0] same_drop_q;
  logic [7:0] remembered_q;
  logic [63:0] drop_alive;                         // dropped tags still remembered after this edge
  logic [5:0] taken_tag;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        same_start[lane][other] = (energy_start_tag[6*lane +: 6] == lane_tag[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_tag[lane]     <= energy_start_tag[6*lane +: 6];
      same_tag[lane]     <= 8'd0;
      same_held[lane]    <= 8'd0;
      same_taken[lane]   <= (energy_start_tag[6*lane +: 6] == taken_tag);
      remembered_q[lane] <= drop_alive[energy_start_tag[6*lane +: 6]];
      for (int other = 0; other < 8; other++) begin
        if (other < lane) begin
          same_tag[lane][other] <= (energy_start_tag[6*lane +: 6] == energy_start_tag[6*other +: 6]);
        end
        if (other != lane) begin
          same_held[lane][other] <= (energy_start_tag[6*lane +: 6] == held_tag_next[other]);
        end
      end
    end
  end

  // START CONFIRMATION
  // A crossing is confirmed when two lanes start it at one edge, or when one
  // lane starts it and another lane holds a start of it. A start of the tag
  // last taken, or of a tag dropped, is ignored while that tag is
  // remembered.
  logic       taken_valid;
  logic       take_q;                              // take of the last edge
  logic       first_valid_q;
  logic [7:0] lane_start;
  logic [7:0] lane_pair;
  logic [7:0] confirmed;
  logic [7:0] confirm_lane;                        // lowest confirmed lane, one-hot
  logic [7:0] confirm_group;                       // lanes that start the confirmed tag
  logic [7:0] drop_lanes;                          // lanes of the crossings dropped at this edge
  logic [7:0] leader;                              // lowest lane of each confirmed crossing
  logic [7:0] held_hit;
  logic       confirm;
  logic [5:0] confirm_tag;
  logic [3:0] confirmed_count;

  logic [7:0] same_pair [8];                       // same_tag made symmetric

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        same_pair[lane][other] = (other < lane) ? same_tag[lane][other] : same_tag[other][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_start[lane] = start_q[lane]
                       & ~(taken_valid & (take_q ? same_confirm_q[lane] : same_taken[lane]))
                       & ~remembered_q[lane] & ~same_drop_q[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_pair[lane] = 1'b0;
      held_hit[lane]  = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other != lane) begin
          lane_pair[lane] = lane_pair[lane] | (lane_start[other] & same_pair[lane][other])
                                            | (held_valid[other] & same_held[lane][other]);
          held_hit[lane]  = held_hit[lane] | (lane_start[other] & same_held[other][lane]);
        end
      end
    end
    confirmed = lane_start & lane_pair;
    held_hit  = held_hit & held_valid;
  end

  // Lowest lane first
  assign confirm_lane = confirmed & ~(confirmed - 8'd1);
  assign confirm      = (confirmed != 8'd0);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      confirm_group[lane] = confirm_lane[lane];
      leader[lane]        = confirmed[lane];
      for (int other = 0; other < 8; other++) begin
        if (other != lane) begin
          confirm_group[lane] = confirm_group[lane] | (confirm_lane[other] & same_pair[lane][other]);
        end
        if (other < lane) begin
          leader[lane] = leader[lane] & ~(confirmed[other] & same_tag[lane][other]);
        end
      end
    end
    confirmed_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      confirmed_count = confirmed_count + 4'(leader[lane]);
    end
  end

  always_comb begin
    confirm_tag  = 6'd0;
    same_confirm = 8'd0;
    same_drop    = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      confirm_tag = confirm_tag | ({6{confirm_lane[lane]}} & lane_tag[lane]);
      for (int other = 0; other < 8; other++) begin
        same_confirm[lane] = same_confirm[lane] | (confirm_lane[other] & same_start[lane][other]);
        same_drop[lane]    = same_drop[lane] | (drop_lanes[other] & same_start[lane][other]);
      end
    end
  end

  // A start that confirms a crossing is not held, and neither is one of a
  // remembered tag. A held start that is confirmed is let go.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset || run_start) begin
        held_valid[lane] <= 1'b0;
        held_age[lane]   <= 4'd0;
      end else if (start_q[lane]) begin
        held_valid[lane] <= lane_start[lane] & ~confirmed[lane];
        held_age[lane]   <= 4'd1;
      end else if (held_hit[lane] || held_age[lane] == 4'd8) begin
        held_valid[lane] <= 1'b0;
        held_age[lane]   <= 4'd0;
      end else if (held_valid[lane]) begin
        held_age[lane] <= held_age[lane] + 4'd1;
      end
    end
  end

  // SPACING AND QUEUE ADMISSION
  // The due edge is added up a cycle ahead from the next values of the counter
  // and the offset, so that the take only loads a register.
  logic [8:0] spacing;
  logic [8:0] spacing_next;
  logic       fits_direct;
  logic       fits_late;
  logic [3:0] queue_count;
  logic [3:0] queue_held;                          // queue as the original confirmation edge saw it
  logic [5:0] take_tag_q;
  logic [9:0] take_due_q;
  logic       start_read_q;
  logic       take;
  logic       start_read;
  logic [9:0] now_next;
  logic [7:0] offset_next;
  logic [9:0] due_direct_q;

  // A start sampled at edge c + 2 is confirmed at c + 3 and due in the cycle
  // that ends at broadcast edge r - 2.
  // A crossing that would begin its read up to four edges before the last
  // read ends is read right after it, so that one late confirmation does not
  // cost the next crossing. The buffers keep four edges of margin for this.
  assign fits_direct    = ({1'b0, due_offset} >= spacing);
  assign fits_late      = ({1'b0, due_offset} + 9'd4 >= spacing);
  assign spacing_next   = (fits_direct ? {1'b0, due_offset} : spacing) + 9'd21;
  assign now_next       = reset ? 10'd0 : now + 10'd1;
  assign offset_next    = (!reset && read_latency > 8'd5) ? read_latency - 8'd5 : 8'd0;

  always_ff @(posedge clk) begin
    due_direct_q <= now_next + {2'd0, offset_next};
  end

  // A pop at the last edge is added back, since the original confirmation ran before it.
  assign queue_held = queue_count + 4'(take_q) + 4'(start_read_q);
  assign take       = confirm & fits_late & (queue_held != 4'(QUEUE_DEPTH));
  assign drop_lanes = confirmed & ~({8{take}} & confirm_group);

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= 9'd0;
    end else if (take) begin
      spacing <= spacing_next;
    end else if (spacing != 9'd0) begin
      spacing <= spacing - 9'd1;
    end
  end

  // TAG MEMORY
  // The last taken tag is remembered for 32 edges, and so is every dropped
  // tag, each from its own drop.
  logic [4:0]  taken_left;
  logic [5:0]  drop_left [64];
  logic [63:0] drop_now;

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      taken_valid <= 1'b0;
      taken_left  <= 5'd0;
    end else if (take) begin
      taken_valid <= 1'b1;
      taken_left  <= 5'd31;
    end else if (taken_left != 5'd0) begin
      taken_left <= taken_left - 5'd1;
    end else begin
      taken_valid <= 1'b0;
    end
  end

  always_comb begin
    drop_now = 64'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (drop_lanes[lane]) begin
        drop_now[lane_tag[lane]] = 1'b1;
      end
    end
  end

  // The lanes look up the memory as it stands after the next edge, and the
  // tags dropped at that edge through their own compare.
  always_comb begin
    for (int tag = 0; tag < 64; tag++) begin
      drop_alive[tag] = (drop_left[tag][5:1] != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 64; tag++) begin
      if (reset || run_start) begin
        drop_left[tag] <= 6'd0;
      end else if (drop_now[tag]) begin
        drop_left[tag] <= 6'd32;
      end else if (drop_left[tag] != 6'd0) begin
        drop_left[tag] <= drop_left[tag] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_tag <= confirm_tag;
    end
    if (take && !first_valid_q) begin
      first_tag <= confirm_tag;
    end
  end

  always_ff @(posedge clk) begin
    same_confirm_q <= same_confirm;
    if (reset || run_start) begin
      same_drop_q <= 8'd0;
    end else begin
      same_drop_q <= same_drop;
    end
  end

  // The tag lanes get their own copy of the first take, so that the long nets
  // to the east column do not pull the confirmation logic apart.

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      first_valid_q <= 1'b0;
    end else if (take) begin
      first_valid_q <= 1'b1;
    end
  end

  assign first_valid = first_valid_q;

  // Every confirmed crossing but the one taken is dropped and counted.
  logic [3:0] drop_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count_q <= 4'd0;
    end else begin
      drop_count_q <= confirmed_count - 4'(take);
    end
  end

  // Push register between the confirmation and the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      take_q       <= 1'b0;
      start_read_q <= 1'b0;
    end else begin
      take_q       <= take;
      start_read_q <= start_read;
    end
  end

  always_ff @(posedge clk) begin
    take_tag_q <= confirm_tag;
    take_due_q <= due_direct_q;
  end

  // CROSSING QUEUE
  logic [5:0] queue_tag [QUEUE_DEPTH];
  logic [9:0] queue_due [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;              // one-hot
  logic [QUEUE_DEPTH-1:0] queue_tail;              // one-hot
  logic [5:0] head_tag;
  logic [9:0] head_due_edge;
  logic [9:0] head_wait;
  logic       head_due;

  always_comb begin
    head_tag      = 6'd0;
    head_due_edge = 10'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_tag      = head_tag | ({6{queue_head[i]}} & queue_tag[i]);
      head_due_edge = head_due_edge | ({10{queue_head[i]}} & queue_due[i]);
    end
  end

  assign head_wait = head_due_edge - now;
  assign head_due  = (queue_count != 4'd0) & ((head_wait == 10'd0) | head_wait[9]);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= QUEUE_DEPTH'(1);
      queue_tail  <= QUEUE_DEPTH'(1);
      queue_count <= 4'd0;
    end else begin
      if (take_q) begin
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end
      if (start_read) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      if (take_q && !start_read) begin
        queue_count <= queue_count + 4'd1;
      end else if (start_read && !take_q) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (take_q && queue_tail[i]) begin
        queue_tag[i] <= take_tag_q;
        queue_due[i] <= take_due_q;
      end
    end
  end

  // READ BROADCAST
  logic [4:0] read_step;
  logic [6:0] head_base;

  assign start_read = head_due & (~read_valid | (read_step == 5'd21));
  assign head_base  = {head_tag[2:0], 4'd0} + {head_tag[4:0], 2'd0} + {head_tag[5:0], 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      read_step     <= 5'd0;
      read_tag      <= 6'd0;
      read_address  <= 7'd0;
      pointer_valid <= 1'b0;
      pointer_tag   <= 6'd0;
      pointer_step  <= 5'd0;
    end else if (start_read) begin
      read_valid    <= 1'b1;
      read_first    <= 1'b1;
      read_step     <= 5'd0;
      read_tag      <= head_tag;
      read_address  <= head_base;
      pointer_valid <= 1'b1;
      pointer_tag   <= head_tag;
      pointer_step  <= 5'd0;
    end else if (read_valid && read_step != 5'd21) begin
      read_first    <= 1'b0;
      read_step     <= read_step + 5'd1;
      read_address  <= read_address + 7'd1;
      pointer_step  <= read_step + 5'd1;
    end else begin
      // Between crossings the pointer names word 0 of the next crossing.
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      pointer_step <= 5'd0;
      if (queue_count != 4'd0) begin
        pointer_valid <= 1'b1;
        pointer_tag   <= head_tag;
      end else if (read_valid) begin
        pointer_tag <= read_tag + 6'd1;
      end
    end
  end

  // SETTINGS SNAPSHOT
  // Taken at the broadcast edge r - 2, so a register written at edge r - 3 or earlier applies.
  logic        snapshot_bank;
  logic [5:0]  snapshot_tag;
  logic [15:0] snapshot_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_bank <= 1'b0;
    end else if (start_read) begin
      snapshot_bank <= bank;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      snapshot_spike_lo       <= spike_lo;
      snapshot_spike_hi       <= spike_hi;
      snapshot_spike_fraction <= spike_fraction;
      snapshot_fg_threshold   <= fg_threshold;
      snapshot_lsb_shift      <= lsb_shift;
      snapshot_flag_medium    <= flag_medium;
      snapshot_flag_high      <= flag_high;
      snapshot_tag            <= head_tag;
      snapshot_count          <= crossings;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      crossings <= 16'd0;
    end else if (start_read) begin
      crossings <= crossings + 16'd1;
    end
  end

  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, seq_dropped} + {13'd0, drop_count_q};

  always_ff @(posedge clk) begin
    if (reset || clear_counters) begin
      seq_dropped <= 16'd0;
    end else begin
      seq_dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // MARKER PIPELINE
  logic [4:0]               marker_valid;
  logic [MARKER_STAGES-1:0] marker_first;
  logic [MARKER_STAGES-1:0] marker_last;
  logic [4:0]               marker_step [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_valid <= '0;
      marker_first <= '0;
      marker_last  <= '0;
    end else begin
      marker_valid <= {marker_valid[3:0], read_valid};
      marker_first <= {marker_first[MARKER_STAGES-2:0], read_valid & read_first};
      marker_last  <= {marker_last[MARKER_STAGES-2:0], read_valid & (read_step == 5'd21)};
    end
  end

  always_ff @(posedge clk) begin
    marker_step[0] <= read_step;
    marker_step[1] <= marker_step[0];
  end

  // Stage i of step k is loaded at edge r + k + i - 1.
  assign window_first = marker_first[3];
  assign select_valid = marker_valid[4];
  assign build_first  = marker_first[4];
  assign stage_first  = marker_first[8];
  assign stage_last   = marker_last[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_tag   <= 6'd0;
      stage_count <= 16'd0;
    end else if (marker_first[7]) begin
      stage_tag   <= snapshot_tag;
      stage_count <= snapshot_count;
    end
  end

  // MAP READS AND OPERATIONS
  logic map_bank;
  logic operation_flight;
  logic operation_done;
  logic issue_operation;

  // The bank is held from the first map read to the last, past the next snapshot.
  always_ff @(posedge clk) begin
    if (reset) begin
      map_bank <= 1'b0;
    end else if (marker_first[0]) begin
      map_bank <= snapshot_bank;
    end
  end

  assign issue_operation = map_request & ~map_acknowledge & ~operation_flight & ~marker_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      map_enable    <= 1'b0;
      map_write     <= 1'b0;
      map_step_read <= 1'b0;
      map_address   <= 6'd0;
    end else if (marker_valid[1]) begin
      map_enable    <= 1'b1;
      map_write     <= 1'b0;
      map_step_read <= 1'b1;
      map_address   <= {map_bank, marker_step[1]};
    end else if (issue_operation) begin
      map_enable    <= 1'b1;
      map_write     <= ~map_load;
      map_step_read <= 1'b0;
      map_address   <= map_entry;
    end else begin
      map_enable    <= 1'b0;
      map_write     <= 1'b0;
      map_step_read <= 1'b0;
    end
  end

  // Four-phase handshake: a core reset drops the acknowledge, so a pending request runs again.
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_flight <= 1'b0;
      operation_done   <= 1'b0;
      map_acknowledge  <= 1'b0;
    end else begin
      operation_done <= map_enable & ~map_step_read;
      if (issue_operation) begin
        operation_flight <= 1'b1;
      end else if (operation_done) begin
        operation_flight <= 1'b0;
      end
      if (operation_done) begin
        map_acknowledge <= 1'b1;
      end else if (!map_request) begin
        map_acknowledge <= 1'b0;
      end
    end
  end

  // GATE REQUESTS
  logic [5:0] window_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 6'd0;
    end else if (start_read) begin
      window_count <= 6'(WINDOW_CYCLES);
    end else if (window_count != 6'd0) begin
      window_count <= window_count - 6'd1;
    end
  end

  assign pipeline_window = (window_count != 6'd0);
  // A start or a take still in the confirmation pipeline counts as pending, so that a RUN clear
  // never stops the lanes under a crossing that is about to be taken.
  assign pending         = (queue_count != 4'd0) | read_valid | take_q | (start_q != 8'd0);
  assign busy            = pending | pipeline_window | operation_flight | map_acknowledge;

endmodule
