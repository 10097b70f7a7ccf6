// Alignment lane that frames one link, stores its words by crossing tag and checks each read.
module tcc_align #(
  parameter int WIDTH      = 40,                  // 40 energy link, 56 tag link
  parameter int DEPTH      = 128,                 // 128 energy buffer, 64 tag buffer
  parameter int FIFO_DEPTH = 0                    // 32 on tag lanes, 0 on energy lanes
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        active,                     // RUN or a taken crossing not yet read
  input  logic        clear_counters,

  input  logic        link_valid,
  input  logic [WIDTH-1:0] link_data,

  output logic        start,                      // word 0 of a crossing framed
  output logic [5:0]  start_tag,

  input  logic        read_valid,                 // read broadcast, two edges ahead of the macro read
  input  logic        read_first,
  input  logic [5:0]  read_tag,
  input  logic [6:0]  read_address,
  input  logic        pointer_valid,
  input  logic [5:0]  pointer_tag,
  input  logic [4:0]  pointer_step,
  input  logic        first_valid,                // first crossing taken since reset or RUN start
  input  logic [5:0]  first_tag,
  input  logic [3:0]  spike_lo,
  input  logic [3:0]  spike_hi,

  output logic [33:0] lane_out,                   // two 17-bit strip slots
  output logic [15:0] error_count
);

  localparam int  ADDRESS_WIDTH = $clog2(DEPTH);
  localparam bit  TAG_LANE      = (WIDTH == 56);
  localparam int  ENTRY_WIDTH   = WIDTH + 1;

  // INPUT REGISTER
  logic             input_valid;
  logic [WIDTH-1:0] input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= link_data;
  end

  // RUN TRACKING
  // RUN and the active state come from the registers and the sequencer in the
  // south; each lane takes its own copy first, a cycle later, so that the long
  // wire ends in a flop beside the macro.
  logic run_seen;
  logic run_q;
  logic run_start;
  logic active_seen;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_seen    <= 1'b0;
      run_q       <= 1'b0;
      active_seen <= 1'b0;
    end else begin
      run_seen    <= run;
      run_q       <= run_seen;
      active_seen <= active;
    end
  end

  assign run_start = run_seen & ~run_q;

  // FRAMING STATE
  logic       framed;
  logic       tag_seen;
  logic [5:0] last_tag;                           // tag of the last word received
  logic [5:0] crossing_tag;
  logic       crossing_open;
  logic [4:0] word_count;
  logic       overflow;
  logic       gap_error;
  logic [1:0] idle_count;
  logic [5:0] silence_count;                      // held at 32

  logic [5:0] word_tag;
  logic [5:0] next_tag;
  logic       word;
  logic       tag_change;
  logic       gap_close;
  logic       open_new;
  logic       in_crossing;
  logic       store_word;
  logic       error_word;
  logic       short_close;
  logic       extra_word;
  logic       late_word;
  logic       inner_gap;
  logic       long_silence;

  assign word_tag   = input_data[WIDTH-1 -: 6];
  assign next_tag   = crossing_tag + 6'd1;
  assign word       = input_valid & active_seen & ~run_start;
  assign tag_change = tag_seen & (word_tag != last_tag);
  assign inner_gap  = (idle_count != 2'd0);
  assign long_silence = silence_count[5];

  // An open crossing closes on its third idle cycle, so a word after a longer gap always finds it closed.
  // Inside a crossing only the next tag starts another one; any other foreign tag is an error word.
  // The closed crossing's tag is late only within 32 idle cycles, since after a longer silence the
  // crossing number may have moved on by a multiple of 64.
  assign gap_close   = framed & crossing_open & ~input_valid & (idle_count == 2'd2);
  assign open_new    = word & (framed ? (crossing_open ? (word_tag == next_tag) : ((word_tag != crossing_tag) | long_silence))
                                      : (tag_change | (idle_count == 2'd3)));
  assign in_crossing = word & framed & crossing_open & ~open_new;
  assign error_word  = (word_tag != crossing_tag);
  assign store_word  = in_crossing & (word_count != 5'd22);
  assign extra_word  = in_crossing & (word_count == 5'd22);
  assign late_word   = word & framed & ~crossing_open & (word_tag == crossing_tag) & ~long_silence;
  assign short_close = (gap_close | (open_new & framed)) & crossing_open & (word_count != 5'd22) & ~overflow;

  // The gate stops this clock while RUN is low, so the gap and the last tag are
  // forgotten at a RUN start: the boundary that frames a link must come after it.
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      idle_count    <= 2'd0;
      silence_count <= 6'd0;
      tag_seen      <= 1'b0;
      last_tag      <= 6'd0;
    end else begin
      if (input_valid) begin
        idle_count <= 2'd0;
      end else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 2'd1;
      end
      if (input_valid) begin
        silence_count <= 6'd0;
      end else if (!long_silence) begin
        silence_count <= silence_count + 6'd1;
      end
      if (input_valid) begin
        tag_seen <= 1'b1;
        last_tag <= word_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_start || !active_seen) begin
      framed        <= 1'b0;
      crossing_open <= 1'b0;
      word_count    <= 5'd0;
      overflow      <= 1'b0;
      gap_error     <= 1'b0;
    end else begin
      if (open_new) begin
        framed        <= 1'b1;
        crossing_open <= 1'b1;
        word_count    <= 5'd1;
        overflow      <= 1'b0;
        gap_error     <= 1'b0;
      end else if (gap_close) begin
        crossing_open <= 1'b0;
      end else if (store_word) begin
        word_count <= word_count + 5'd1;
        if (inner_gap) begin
          gap_error <= 1'b1;
        end
      end else if (extra_word) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      crossing_tag <= word_tag;
    end
  end

  // SLOT TABLE
  logic [7:0] slot_ready;
  logic [7:0] slot_bad;
  logic [5:0] slot_tag [8];
  logic [7:0] open_slot;
  logic [7:0] current_slot;
  logic [7:0] complete_slot;
  logic       mark_bad;
  logic       mark_complete;

  // A crossing reads as good only once the cycle after its 22nd word brings no further word of
  // it, because a lost or repeated word moves the later words unseen.
  assign mark_bad      = short_close | (extra_word & ~overflow);
  assign mark_complete = framed & crossing_open & (word_count == 5'd22) & ~in_crossing;

  // The slot of an open crossing holds its tag until the next start, so no tag compare is needed.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      open_slot[i]     = open_new & (word_tag[2:0] == 3'(i));
      current_slot[i]  = mark_bad & (crossing_tag[2:0] == 3'(i));
      complete_slot[i] = mark_complete & (crossing_tag[2:0] == 3'(i));
    end
  end

  // Bad is never cleared before the next open, so a crossing found bad after its completion stays bad.
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      slot_ready <= 8'd0;
      slot_bad   <= 8'd0;
    end else begin
      slot_ready <= (slot_ready | complete_slot) & ~open_slot;
      slot_bad   <= (slot_bad | current_slot) & ~open_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (open_slot[i]) begin
        slot_tag[i] <= word_tag;
      end
    end
  end

  // WRITE REGISTER
  logic                     write_valid;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] next_address;
  logic [4:0]               write_step;
  logic                     write_error;
  logic [WIDTH-1:0]         write_word;
  logic [6:0]               crossing_base;

  // 22T mod 128, as 16T + 4T + 2T
  assign crossing_base = {word_tag[2:0], 4'd0} + {word_tag[4:0], 2'd0} + {word_tag[5:0], 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= open_new | store_word;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      next_address <= crossing_base[ADDRESS_WIDTH-1:0] + 1'b1;
    end else if (store_word) begin
      next_address <= next_address + 1'b1;
    end
  end

  // An error word is stored under its crossing's tag, with its error bit set.
  always_ff @(posedge clk) begin
    write_word[WIDTH-7:0] <= input_data[WIDTH-7:0];
    if (open_new) begin
      write_word[WIDTH-1 -: 6] <= word_tag;
      write_step               <= 5'd0;
      write_address            <= crossing_base[ADDRESS_WIDTH-1:0];
    end else begin
      write_word[WIDTH-1 -: 6] <= crossing_tag;
      write_step               <= word_count;
      write_address            <= next_address;
    end
    write_error <= store_word & (gap_error | inner_gap | error_word);
  end

  // START TO SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= open_new;
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= word_tag;
  end

  // FRAMING ERRORS
  logic framing_drop;
  logic framing_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_drop <= 1'b0;
      framing_bad  <= 1'b0;
    end else begin
      framing_drop <= extra_word | late_word;
      framing_bad  <= mark_bad;
    end
  end

  // READ BROADCAST
  // Every lane keeps its own copy of the broadcast beside its macro. The keep
  // attribute stops synthesis from merging the sixteen equal copies into one
  // register that would then drive both die edges.
  logic                     read_valid_q;
  logic                     read_first_q;
  logic [5:0]               read_tag_q;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic [5:0]               check_tag;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      read_first_q <= read_valid & read_first;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_tag_q     <= read_tag;
    read_address_q <= read_address[ADDRESS_WIDTH-1:0];
    check_tag      <= read_tag_q;
  end

  // MACRO
  logic                     macro_write;
  logic [ADDRESS_WIDTH-1:0] macro_write_address;
  logic [ENTRY_WIDTH-1:0]   macro_write_entry;
  logic [63:0]              macro_read_data;
  logic [2:0]               admission_errors;

  generate
    if (DEPTH == 128) begin : g_energy_macro
      tcc_sram_align_energy u_sram (
        .clk           (clk),
        .read_enable   (read_valid_q),
        .read_address  (read_address_q),
        .read_data     (macro_read_data),
        .write_enable  (macro_write),
        .write_address (macro_write_address),
        .write_data    ({{(64-ENTRY_WIDTH){1'b0}}, macro_write_entry})
      );
    end else begin : g_tag_macro
      tcc_sram_align_tag u_sram (
        .clk           (clk),
        .read_enable   (read_valid_q),
        .read_address  (read_address_q),
        .read_data     (macro_read_data),
        .write_enable  (macro_write),
        .write_address (macro_write_address),
        .write_data    ({{(64-ENTRY_WIDTH){1'b0}}, macro_write_entry})
      );
    end
  endgenerate

  // WRITE ADMISSION
  generate
    if (FIFO_DEPTH == 0) begin : g_direct
      assign macro_write         = write_valid;
      assign macro_write_address = write_address;
      assign macro_write_entry   = {write_error, write_word};
      assign admission_errors    = 3'd0;
    end else begin : g_fifo
      localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1;
      localparam int SLOT_WIDTH  = WIDTH + 6;     // word, error bit, step

      logic                     first_valid_q;
      logic [5:0]               first_tag_q;
      logic [5:0]               pointer_lead;     // R's crossing after the first one taken
      logic                     first_reached;
      logic                     startup_over;

      logic [SLOT_WIDTH-1:0]    fifo_slot [FIFO_DEPTH];
      logic [FIFO_DEPTH-1:0]    fifo_read;        // one-hot
      logic [FIFO_DEPTH-1:0]    fifo_write;       // one-hot
      logic [COUNT_WIDTH-1:0]   fifo_count;

      logic [SLOT_WIDTH-1:0]    head_slot;
      logic [SLOT_WIDTH-1:0]    following_slot;   // slot after the head
      logic [WIDTH-1:0]         head_word;
      logic                     head_error;
      logic [4:0]               head_step;
      logic [5:0]               head_tag;
      logic [ADDRESS_WIDTH-1:0] head_address;
      logic [5:0]               new_tag;
      logic                     head_present;
      logic                     head_free;
      logic                     head_late;
      logic                     new_free;
      logic                     new_late;
      logic                     write_head;
      logic                     write_new;
      logic                     pop;
      logic                     queue_new;
      logic                     push;
      logic                     full_drop;

      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          first_valid_q <= 1'b0;
        end else begin
          first_valid_q <= first_valid;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        first_tag_q <= first_tag;
      end

      // Word W against pointer R, mod 1408, from tag and step differences
      function automatic logic entry_free(input logic [5:0] tag, input logic [4:0] word_step,
                                          input logic [5:0] reference_tag, input logic [4:0] reference_step);
        logic [5:0] tag_difference;
        logic [5:0] step_difference;
        tag_difference  = tag - reference_tag;
        step_difference = {1'b0, word_step} - {1'b0, reference_step};
        entry_free = ((tag_difference == 6'd0) && !step_difference[5])
                   || (tag_difference == 6'd1)
                   || ((tag_difference == 6'd2) && ($signed(step_difference) < 6'sd20))
                   || ((tag_difference == 6'd3) && ($signed(step_difference) < -6'sd2));
      endfunction

      function automatic logic entry_late(input logic [5:0] tag, input logic [4:0] word_step,
                                          input logic [5:0] reference_tag, input logic [4:0] reference_step);
        logic [5:0] tag_difference;
        logic [5:0] step_difference;
        tag_difference  = tag - reference_tag;
        step_difference = {1'b0, word_step} - {1'b0, reference_step};
        entry_late = ((tag_difference == 6'd0) && step_difference[5])
                   || ((tag_difference == 6'd32) && ($signed(step_difference) > 6'sd0))
                   || (tag_difference > 6'd32);
      endfunction

      // At start-up a late word is counted only from the first crossing read on, since older ones are
      // never read. (W - F) mod 1408 < 704 reduces to the tag difference alone, because F is a word 0.
      // Once R has moved on from F to 32 or more crossings past it, every late word is counted.
      function automatic logic count_late(input logic [5:0] tag, input logic valid, input logic [5:0] reference_tag,
                                          input logic window_over);
        logic [5:0] tag_difference;
        tag_difference = tag - reference_tag;
        count_late     = valid & (window_over | (tag_difference < 6'd32));
      endfunction

      // START-UP WINDOW
      // R may still name the crossing before a RUN start for a few edges after the first take, so the
      // window waits for R to reach F before it looks for the end.
      assign pointer_lead = pointer_tag - first_tag_q;

      always_ff @(posedge clk) begin
        if (reset || !first_valid_q) begin
          first_reached <= 1'b0;
          startup_over  <= 1'b0;
        end else begin
          if (pointer_valid && pointer_lead == 6'd0) begin
            first_reached <= 1'b1;
          end
          if (first_reached && pointer_valid && pointer_lead[5]) begin
            startup_over <= 1'b1;
          end
        end
      end

      // HEAD SELECT
      // The head is kept in a register of its own, loaded with the slot after it on a pop, so
      // that the wide select of the deep queue ends in a flop rather than at the macro pins.
      always_comb begin
        following_slot = '0;
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          following_slot = following_slot | ({SLOT_WIDTH{fifo_read[(i + FIFO_DEPTH - 1) % FIFO_DEPTH]}} & fifo_slot[i]);
        end
      end

      assign head_word    = head_slot[WIDTH-1:0];
      assign head_error   = head_slot[WIDTH];
      assign head_step    = head_slot[WIDTH+1 +: 5];
      assign head_tag     = head_word[WIDTH-1 -: 6];
      assign new_tag      = write_word[WIDTH-1 -: 6];

      // 22T + k mod 64, rebuilt from the stored tag and step
      assign head_address = ADDRESS_WIDTH'({head_tag[1:0], 4'd0} + {head_tag[3:0], 2'd0} + {head_tag[4:0], 1'b0}
                                           + {1'b0, head_step});

      // ADMISSION LOOKAHEAD
      // The pointer port holds the R of the next cycle, so the head and the framed word are judged
      // one edge early and only registered flags reach the write port and the FIFO enables.
      logic [5:0] following_tag;
      logic [4:0] following_step;
      logic       free_open;
      logic       free_store;
      logic       free_current;
      logic       free_following;
      logic       free_pushed;
      logic       late_open;
      logic       late_store;
      logic       late_current;
      logic       late_following;
      logic       late_pushed;
      logic       next_current;
      logic       next_following;
      logic       new_free_q;
      logic       new_late_q;
      logic       head_free_q;
      logic       head_late_q;

      assign following_tag  = following_slot[WIDTH-1 -: 6];
      assign following_step = following_slot[WIDTH+1 +: 5];

      assign free_open      = entry_free(word_tag, 5'd0, pointer_tag, pointer_step);
      assign free_store     = entry_free(crossing_tag, word_count, pointer_tag, pointer_step);
      assign free_current   = entry_free(head_tag, head_step, pointer_tag, pointer_step);
      assign free_following = entry_free(following_tag, following_step, pointer_tag, pointer_step);
      assign free_pushed    = entry_free(new_tag, write_step, pointer_tag, pointer_step);
      assign late_open      = entry_late(word_tag, 5'd0, pointer_tag, pointer_step);
      assign late_store     = entry_late(crossing_tag, word_count, pointer_tag, pointer_step);
      assign late_current   = entry_late(head_tag, head_step, pointer_tag, pointer_step);
      assign late_following = entry_late(following_tag, following_step, pointer_tag, pointer_step);
      assign late_pushed    = entry_late(new_tag, write_step, pointer_tag, pointer_step);

      // Next head: the one after a pop, the same one, or else the word pushed now
      assign next_current   = ~pop & head_present;
      assign next_following = pop & (fifo_count > COUNT_WIDTH'(1));

      always_ff @(posedge clk) begin
        if (next_following) begin
          head_slot <= following_slot;
        end else if (!next_current) begin
          head_slot <= {write_step, write_error, write_word};
        end
      end

      always_ff @(posedge clk) begin
        if (open_new) begin
          new_free_q <= ~pointer_valid | free_open;
          new_late_q <= pointer_valid & ~free_open & late_open;
        end else begin
          new_free_q <= ~pointer_valid | free_store;
          new_late_q <= pointer_valid & ~free_store & late_store;
        end
        if (next_current) begin
          head_free_q <= ~pointer_valid | free_current;
          head_late_q <= pointer_valid & ~free_current & late_current;
        end else if (next_following) begin
          head_free_q <= ~pointer_valid | free_following;
          head_late_q <= pointer_valid & ~free_following & late_following;
        end else begin
          head_free_q <= ~pointer_valid | free_pushed;
          head_late_q <= pointer_valid & ~free_pushed & late_pushed;
        end
      end

      assign head_present = (fifo_count != '0);
      assign head_free    = head_present & head_free_q;
      assign head_late    = head_present & head_late_q;
      assign new_free     = write_valid & new_free_q;
      assign new_late     = write_valid & new_late_q;

      // Older words in the FIFO keep the write port, so the order holds.
      assign write_head = head_free;
      assign write_new  = ~head_present & new_free;
      assign pop        = head_free | head_late;
      assign queue_new  = write_valid & ~write_new & ~new_late;
      assign push       = queue_new & ((fifo_count != COUNT_WIDTH'(FIFO_DEPTH)) | pop);
      assign full_drop  = queue_new & ~push;

      assign macro_write         = write_head | write_new;
      assign macro_write_address = write_head ? head_address : write_address;
      assign macro_write_entry   = write_head ? {head_error, head_word} : {write_error, write_word};
      assign admission_errors    = {head_late & count_late(head_tag, first_valid_q, first_tag_q, startup_over),
                                    new_late & count_late(new_tag, first_valid_q, first_tag_q, startup_over),
                                    full_drop};

      always_ff @(posedge clk) begin
        if (reset || run_start) begin
          fifo_read  <= FIFO_DEPTH'(1);
          fifo_write <= FIFO_DEPTH'(1);
          fifo_count <= '0;
        end else begin
          if (pop) begin
            fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
          end
          if (push) begin
            fifo_write <= {fifo_write[FIFO_DEPTH-2:0], fifo_write[FIFO_DEPTH-1]};
          end
          if (push && !pop) begin
            fifo_count <= fifo_count + 1'b1;
          end else if (pop && !push) begin
            fifo_count <= fifo_count - 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          if (push && fifo_write[i]) begin
            fifo_slot[i] <= {write_step, write_error, write_word};
          end
        end
      end
    end
  endgenerate

  // ERROR COUNTER
  // Admission errors are registered once more before the sum, so they count one edge after the
  // framing errors. A read takes several cycles, so software cannot see the difference.
  logic [2:0]  admission_q;
  logic [2:0]  error_increment;
  logic [16:0] error_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      admission_q <= 3'd0;
    end else begin
      admission_q <= admission_errors;
    end
  end

  assign error_increment = 3'(framing_drop) + 3'(framing_bad) + 3'(admission_q[0])
                         + 3'(admission_q[1]) + 3'(admission_q[2]);
  assign error_sum       = {1'b0, error_count} + 17'(error_increment);

  always_ff @(posedge clk) begin
    if (reset || clear_counters) begin
      error_count <= 16'd0;
    end else if (error_sum[16]) begin
      error_count <= 16'hFFFF;
    end else begin
      error_count <= error_sum[15:0];
    end
  end

  // READ CHECK
  logic [7:0] check_slot;
  logic [5:0] slot_tag_read;
  logic       slot_present;
  logic       slot_ok;
  logic       entry_ok;
  logic       read_error;

  always_comb begin
    slot_tag_read = 6'd0;
    slot_present  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      check_slot[i] = (check_tag[2:0] == 3'(i));
      slot_tag_read = slot_tag_read | ({6{check_slot[i]}} & slot_tag[i]);
      slot_present  = slot_present | (check_slot[i] & slot_ready[i] & ~slot_bad[i]);
    end
  end

  assign slot_ok    = slot_present & (slot_tag_read == check_tag);
  assign entry_ok   = (macro_read_data[WIDTH-1 -: 6] == check_tag) & ~macro_read_data[WIDTH];
  assign read_error = ~(slot_ok & entry_ok);

  generate
    if (TAG_LANE) begin : g_spike
      logic [3:0] window_lo;
      logic [3:0] window_hi;
      logic [1:0] spike;

      // Latched at the first read edge, one edge after the broadcast reaches the lane
      always_ff @(posedge clk) begin
        if (read_first_q) begin
          window_lo <= spike_lo;
          window_hi <= spike_hi;
        end
      end

      always_comb begin
        spike = 2'b00;
        for (int s = 0; s < 2; s++) begin
          for (int c = 0; c < 5; c++) begin
            if (macro_read_data[25*s + 5*c + 4]
                && ((macro_read_data[25*s + 5*c +: 4] < window_lo) || (macro_read_data[25*s + 5*c +: 4] > window_hi))) begin
              spike[s] = 1'b1;
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        lane_out <= {15'd0, read_error, spike[1] & ~read_error, 15'd0, read_error, spike[0] & ~read_error};
      end
    end else begin : g_energy
      always_ff @(posedge clk) begin
        if (read_error) begin
          lane_out <= {2'b11, 15'd0, 2'b11, 15'd0};
        end else begin
          lane_out <= macro_read_data[33:0];
        end
      end
    end
  endgenerate

endmodule
