// Level-1 accept readout from the flag ring to the DAQ link.
module tcc_readout (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         reset,
  input  logic         l1a,
  input  logic [8:0]   l1a_offset,
  input  logic         clear_counters,
  output logic         ring_read,
  output logic [8:0]   ring_read_index,
  input  logic         ring_read_grant,
  input  logic         ring_read_valid,
  input  logic [127:0] ring_word0,
  input  logic [127:0] ring_word1,
  input  logic [9:0]   ring_written,
  input  logic [8:0]   ring_last_index,
  input  logic         daq_clk,
  input  logic         daq_reset,
  output logic         daq_valid,
  output logic         daq_last,
  output logic [63:0]  daq_data,
  output logic         daq_ready,
  output logic [15:0]  l1a_accepted,
  output logic [15:0]  l1a_refused,
  output logic         want
);

  localparam logic [4:0] EVENT_WORDS = 5'd5;
  localparam logic [4:0] ROOM_LIMIT = 5'd11;     // 16 words less one event
  localparam logic [63:0] ABORT_WORD = {4'hF, 60'd0};

  // L1A INPUT AND ENTRY INDEX

  // Both stages sit on the ungated root, because the first one opens the ring gate
  // and the second one is taken at the first gated edge that is sure to pass.
  logic       l1a_q;
  logic       l1a_stage_q;
  logic [9:0] written_q;
  logic [8:0] last_index_q;
  logic [8:0] offset_q;
  logic [8:0] entry_index_q;
  logic       entry_empty_q;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      l1a_q <= 1'b0;
      l1a_stage_q <= 1'b0;
    end else begin
      l1a_q <= l1a;
      l1a_stage_q <= l1a_q;
    end
  end

  // The ring count is taken at the L1A edge, so a write at that same edge is not seen.
  always_ff @(posedge root_clk) begin
    if (l1a) begin
      written_q <= ring_written;
      last_index_q <= ring_last_index;
      offset_q <= l1a_offset;
    end
  end

  always_ff @(posedge root_clk) begin
    if (l1a_q) begin
      entry_index_q <= last_index_q - offset_q + 9'd1;
      entry_empty_q <= (offset_q == 9'd0) || ({1'b0, offset_q} > written_q);
    end
  end

  // CROSSINGS INTO THE CORE SIDE

  logic       daq_request_q;
  logic       daq_answer_q;
  logic [4:0] read_gray_q;
  logic       daq_request_sync;
  logic       daq_answer_sync;
  logic [4:0] read_gray_sync;

  tcc_sync u_daq_request_sync (
    .clk (root_clk),
    .d   (daq_request_q),
    .q   (daq_request_sync)
  );

  tcc_sync u_daq_answer_sync (
    .clk (root_clk),
    .d   (daq_answer_q),
    .q   (daq_answer_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_gray_sync
    tcc_sync u_sync (
      .clk (root_clk),
      .d   (read_gray_q[i]),
      .q   (read_gray_sync[i])
    );
  end

  // CORE SIDE HANDSHAKE

  logic core_request_q;
  logic core_answer_q;
  logic daq_answer_seen_q;
  logic handshake_idle;
  logic ready;
  logic write_clear;

  // The request drops one cycle after the answer is seen, so the cleared write
  // pointer is launched ahead of the request edge that re-enables the DAQ side.
  always_ff @(posedge clk) begin
    core_answer_q <= daq_request_sync;
    daq_answer_seen_q <= daq_answer_sync;
    if (reset)
      core_request_q <= 1'b1;
    else if (daq_answer_sync && daq_answer_seen_q)
      core_request_q <= 1'b0;
  end

  assign handshake_idle = !core_request_q && !core_answer_q && !daq_request_sync && !daq_answer_sync;
  assign ready = !reset && handshake_idle;
  assign write_clear = daq_request_sync || daq_answer_sync;
  assign daq_ready = handshake_idle;

  // ROOM CHECK

  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] reserve_pointer_q;
  logic [4:0] read_pointer_sync;
  logic [4:0] reserved_words;
  logic       room;
  logic       accept;
  logic       refuse;

  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_pointer_sync[i] = ^read_gray_sync[4:i];
  end

  assign reserved_words = reserve_pointer_q - read_pointer_sync;
  assign room = reserved_words <= ROOM_LIMIT;
  assign accept = l1a_stage_q && ready && room;
  assign refuse = l1a_stage_q && !accept;

  always_ff @(posedge clk) begin
    if (write_clear)
      reserve_pointer_q <= 5'd0;
    else if (accept)
      reserve_pointer_q <= reserve_pointer_q + EVENT_WORDS;
  end

  // ACCEPTED EVENT QUEUE

  logic [15:0] event_number_q;
  logic [8:0]  queue_index_q [4];
  logic        queue_empty_q [4];
  logic [15:0] queue_number_q [4];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic        queue_pop;
  logic [8:0]  head_index;
  logic        head_empty;
  logic [15:0] head_number;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_index_q[queue_tail_q] <= entry_index_q;
      queue_empty_q[queue_tail_q] <= entry_empty_q;
      queue_number_q[queue_tail_q] <= event_number_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      event_number_q <= 16'd0;
    else if (accept)
      event_number_q <= event_number_q + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!ready) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (accept)
        queue_tail_q <= queue_tail_q + 2'd1;
      if (queue_pop)
        queue_head_q <= queue_head_q + 2'd1;
      if (accept && !queue_pop)
        queue_count_q <= queue_count_q + 3'd1;
      else if (queue_pop && !accept)
        queue_count_q <= queue_count_q - 3'd1;
    end
  end

  assign head_index = queue_index_q[queue_head_q];
  assign head_empty = queue_empty_q[queue_head_q];
  assign head_number = queue_number_q[queue_head_q];

  // EVENT WRITER

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_WAIT,
    WRITER_SEND
  } writer_state_t;

  writer_state_t writer_state_q;
  logic [2:0]    word_q;
  logic          fifo_write;
  logic          word_last;
  logic [63:0]   header;
  logic [63:0]   word_data;

  always_ff @(posedge clk) begin
    if (!ready) begin
      writer_state_q <= WRITER_IDLE;
      word_q <= 3'd0;
    end else begin
      case (writer_state_q)
        WRITER_IDLE: begin
          word_q <= 3'd0;
          if (queue_count_q != 3'd0 && head_empty)
            writer_state_q <= WRITER_SEND;
          else if (queue_count_q != 3'd0)
            writer_state_q <= WRITER_READ;
        end
        WRITER_READ: begin
          if (ring_read_grant)
            writer_state_q <= WRITER_WAIT;
        end
        WRITER_WAIT: begin
          if (ring_read_valid)
            writer_state_q <= WRITER_SEND;
        end
        WRITER_SEND: begin
          word_q <= word_q + 3'd1;
          if (word_last)
            writer_state_q <= WRITER_IDLE;
        end
        default: writer_state_q <= WRITER_IDLE;
      endcase
    end
  end

  assign ring_read = writer_state_q == WRITER_READ;
  assign ring_read_index = head_index;
  assign fifo_write = writer_state_q == WRITER_SEND;
  assign word_last = word_q == 3'd4;
  assign queue_pop = fifo_write && word_last;

  assign header = {4'hA, 11'd0, head_empty, 10'd0,
                   head_empty ? 6'd0 : ring_word1[81:76],
                   head_empty ? 16'd0 : ring_word1[97:82],
                   head_number};

  always_comb begin
    case (word_q)
      3'd0: word_data = header;
      3'd1: word_data = ring_word0[63:0];
      3'd2: word_data = ring_word0[127:64];
      3'd3: word_data = ring_word1[63:0];
      default: word_data = ring_word1[127:64];
    endcase
    if (head_empty && word_q != 3'd0)
      word_data = 64'd0;
  end

  // FIFO STORAGE AND WRITE POINTER

  logic [64:0] fifo_q [16];
  logic [4:0]  write_pointer_next;
  logic [3:0]  read_address;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (fifo_write && write_pointer_q[3:0] == 4'(i))
        fifo_q[i] <= {word_last, word_data};
    end
  end

  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge clk) begin
    if (write_clear) begin
      write_pointer_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (fifo_write) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // COUNTERS

  always_ff @(posedge clk) begin
    if (reset || clear_counters) begin
      l1a_accepted <= 16'd0;
      l1a_refused <= 16'd0;
    end else begin
      if (accept && l1a_accepted != 16'hFFFF)
        l1a_accepted <= l1a_accepted + 16'd1;
      if (refuse && l1a_refused != 16'hFFFF)
        l1a_refused <= l1a_refused + 16'd1;
    end
  end

  assign want = l1a_q || l1a_stage_q || queue_count_q != 3'd0 || writer_state_q != WRITER_IDLE
             || !handshake_idle || daq_answer_seen_q != daq_answer_sync;

  // CROSSINGS INTO THE DAQ SIDE

  logic       core_request_sync;
  logic       core_answer_sync;
  logic [4:0] write_gray_sync;

  tcc_sync u_core_request_sync (
    .clk (daq_clk),
    .d   (core_request_q),
    .q   (core_request_sync)
  );

  tcc_sync u_core_answer_sync (
    .clk (daq_clk),
    .d   (core_answer_q),
    .q   (core_answer_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_write_gray_sync
    tcc_sync u_sync (
      .clk (daq_clk),
      .d   (write_gray_q[i]),
      .q   (write_gray_sync[i])
    );
  end

  // DAQ SIDE HANDSHAKE

  logic event_open_q;
  logic core_answer_seen_q;
  logic daq_active;
  logic read_clear;
  logic abort;

  // The answer waits for the abort word of an open event, and the read pointer is
  // cleared only while the core side is known to ignore it.
  always_ff @(posedge daq_clk) begin
    daq_answer_q <= core_request_sync && !event_open_q;
    core_answer_seen_q <= core_answer_sync;
    if (daq_reset)
      daq_request_q <= 1'b1;
    else if (core_answer_sync && core_answer_seen_q)
      daq_request_q <= 1'b0;
  end

  assign daq_active = !daq_reset && !daq_request_q && !daq_answer_q && !core_request_sync && !core_answer_sync;
  assign read_clear = core_answer_sync || daq_answer_q;
  assign abort = !daq_reset && core_request_sync && event_open_q;

  // FIFO READ AND DAQ OUTPUT

  logic [4:0]  read_pointer_q;
  logic [4:0]  read_pointer_next;
  logic        fifo_read;
  logic [64:0] read_word;

  assign fifo_read = daq_active && read_gray_q != write_gray_sync;
  assign read_address = read_pointer_q[3:0];
  // One-hot decode of the read address and an AND-OR over the 16 entries
  always_comb begin
    read_word = 65'd0;
    for (int i = 0; i < 16; i++) begin
      read_word = read_word | ({65{read_address == 4'(i)}} & fifo_q[i]);
    end
  end
  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge daq_clk) begin
    if (read_clear) begin
      read_pointer_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (fifo_read) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge daq_clk) begin
    if (daq_reset) begin
      event_open_q <= 1'b0;
      daq_valid <= 1'b0;
      daq_last <= 1'b0;
      daq_data <= 64'd0;
    end else if (fifo_read) begin
      event_open_q <= !read_word[64];
      daq_valid <= 1'b1;
      daq_last <= read_word[64];
      daq_data <= read_word[63:0];
    end else if (abort) begin
      event_open_q <= 1'b0;
      daq_valid <= 1'b1;
      daq_last <= 1'b1;
      daq_data <= ABORT_WORD;
    end else begin
      daq_valid <= 1'b0;
      daq_last <= 1'b0;
      daq_data <= 64'd0;
    end
  end

endmodule
