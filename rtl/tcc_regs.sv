// AXI4-Lite configuration and status registers.
module tcc_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         view_reset,                // outputs towards the core at reset values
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
  input  logic         s_axi_rready,
  output logic         run,
  output logic         bank,
  output logic [7:0]   read_latency,
  output logic [3:0]   spike_lo,
  output logic [3:0]   spike_hi,
  output logic [3:0]   spike_fraction,
  output logic [11:0]  fg_threshold,
  output logic [2:0]   lsb_shift,
  output logic [7:0]   flag_medium,
  output logic [7:0]   flag_high,
  output logic [8:0]   l1a_offset,
  output logic         clear_counters,
  output logic         map_request,
  output logic         map_load,
  output logic [5:0]   map_entry,
  output logic [255:0] map_stage,
  input  logic         map_acknowledge,
  input  logic [255:0] map_load_data,
  input  logic         daq_ready,
  input  logic [15:0]  crossings,
  input  logic [15:0]  l1a_accepted,
  input  logic [15:0]  l1a_refused,
  input  logic [15:0]  seq_dropped,
  input  logic [255:0] lane_errors,
  output logic         access_pending
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h7CC0_0100;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_READ_LATENCY = 12'h00C;
  localparam logic [11:0] ADDR_SPIKE_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SPIKE_FRACTION = 12'h014;
  localparam logic [11:0] ADDR_FG_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_LSB_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_FLAG_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_L1A_OFFSET = 12'h024;
  localparam logic [11:0] ADDR_MAP_CTRL = 12'h030;
  localparam logic [11:0] ADDR_CROSSINGS = 12'h080;
  localparam logic [11:0] ADDR_L1A_ACCEPTED = 12'h084;
  localparam logic [11:0] ADDR_L1A_REFUSED = 12'h088;
  localparam logic [11:0] ADDR_SEQ_DROPPED = 12'h08C;

  localparam logic [7:0]  RESET_READ_LATENCY = 8'd120;
  localparam logic [3:0]  RESET_SPIKE_LO = 4'h0;
  localparam logic [3:0]  RESET_SPIKE_HI = 4'hF;
  localparam logic [3:0]  RESET_SPIKE_FRACTION = 4'd4;
  localparam logic [7:0]  RESET_FLAG_MEDIUM = 8'h20;
  localparam logic [7:0]  RESET_FLAG_HIGH = 8'h80;
  localparam logic [8:0]  RESET_L1A_OFFSET = 9'd1;

  // TRANSFER CONTROL

  // Every AXI output comes from a flop, since the port budgets leave no time for
  // logic between an input and an output.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_RESPONSE,
    STATE_READ_ACCEPT,
    STATE_READ_RESPONSE
  } state_t;

  state_t      state_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        valid_seen_q;
  logic        write_start;
  logic        read_start;
  logic        write_commit;
  logic        read_commit;

  assign write_start = state_q == STATE_IDLE && s_axi_awvalid && s_axi_wvalid;
  assign read_start = state_q == STATE_IDLE && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
  assign write_commit = state_q == STATE_WRITE_ACCEPT;
  assign read_commit = state_q == STATE_READ_ACCEPT;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (write_start)
            state_q <= STATE_WRITE_ACCEPT;
          else if (read_start)
            state_q <= STATE_READ_ACCEPT;
        end
        STATE_WRITE_ACCEPT: state_q <= STATE_WRITE_RESPONSE;
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready)
            state_q <= STATE_IDLE;
        end
        STATE_READ_ACCEPT: state_q <= STATE_READ_RESPONSE;
        STATE_READ_RESPONSE: begin
          if (s_axi_rready)
            state_q <= STATE_IDLE;
        end
        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      address_q <= s_axi_awaddr;
      write_data_q <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end else if (read_start) begin
      address_q <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      valid_seen_q <= 1'b0;
    end else begin
      s_axi_awready <= write_start;
      s_axi_wready <= write_start;
      s_axi_arready <= read_start;
      valid_seen_q <= s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;
    end
  end

  // WRITE DECODE

  logic        run_q;
  logic        bank_q;
  logic [7:0]  read_latency_q;
  logic [3:0]  spike_lo_q;
  logic [3:0]  spike_hi_q;
  logic [3:0]  spike_fraction_q;
  logic [11:0] fg_threshold_q;
  logic [2:0]  lsb_shift_q;
  logic [7:0]  flag_medium_q;
  logic [7:0]  flag_high_q;
  logic [8:0]  l1a_offset_q;
  logic        clear_counters_q;
  logic        map_request_q;
  logic        map_load_q;
  logic [5:0]  map_entry_q;
  logic [15:0] strobe_mask;                       // no writable field above bit 15
  logic        map_busy;
  logic        write_error;
  logic        write_ctrl;
  logic        write_read_latency;
  logic        write_spike_window;
  logic        write_spike_fraction;
  logic        write_fg_threshold;
  logic        write_lsb_shift;
  logic        write_flag_threshold;
  logic        write_l1a_offset;
  logic        write_map_ctrl;
  logic        write_map_data;
  logic        map_data_address;
  logic [15:0] write_value;
  logic [31:0] read_value;
  logic        read_error;

  for (genvar i = 0; i < 2; i++) begin : g_strobe
    assign strobe_mask[8*i +: 8] = {8{write_strobe_q[i]}};
  end

  assign map_busy = map_request_q || map_acknowledge;
  assign map_data_address = address_q[11:5] == 7'b0000_010 && address_q[1:0] == 2'b00;

  always_comb begin
    write_ctrl = 1'b0;
    write_read_latency = 1'b0;
    write_spike_window = 1'b0;
    write_spike_fraction = 1'b0;
    write_fg_threshold = 1'b0;
    write_lsb_shift = 1'b0;
    write_flag_threshold = 1'b0;
    write_l1a_offset = 1'b0;
    write_map_ctrl = 1'b0;
    write_map_data = 1'b0;
    write_error = 1'b0;
    case (address_q)
      ADDR_CTRL: write_ctrl = 1'b1;
      ADDR_READ_LATENCY: write_read_latency = 1'b1;
      ADDR_SPIKE_WINDOW: write_spike_window = 1'b1;
      ADDR_SPIKE_FRACTION: write_spike_fraction = 1'b1;
      ADDR_FG_THRESHOLD: write_fg_threshold = 1'b1;
      ADDR_LSB_SHIFT: write_lsb_shift = 1'b1;
      ADDR_FLAG_THRESHOLD: write_flag_threshold = 1'b1;
      ADDR_L1A_OFFSET: write_l1a_offset = 1'b1;
      ADDR_MAP_CTRL: begin
        write_map_ctrl = !map_busy;
        write_error = map_busy;
      end
      default: begin
        write_map_data = map_data_address && !map_busy;
        write_error = !(map_data_address && !map_busy);
      end
    endcase
  end

  // CONFIGURATION REGISTERS

  logic [31:0] ctrl_view;
  logic [31:0] spike_window_view;
  logic [31:0] flag_threshold_view;
  logic [31:0] map_ctrl_view;
  logic [1:0]  clear_cycles_q;

  assign ctrl_view = {30'd0, bank_q, run_q};
  assign spike_window_view = {24'd0, spike_hi_q, spike_lo_q};
  assign flag_threshold_view = {16'd0, flag_high_q, flag_medium_q};
  assign map_ctrl_view = {map_busy, 22'd0, map_load_q, 2'd0, map_entry_q};

  // A write keeps the bytes that its strobe leaves out, taken from the written register's own
  // view. The read multiplexer stays out of the write path, since it carries the core counters.
  logic [15:0] write_view;

  always_comb begin
    case (address_q)
      ADDR_CTRL: write_view = ctrl_view[15:0];
      ADDR_READ_LATENCY: write_view = {8'd0, read_latency_q};
      ADDR_SPIKE_WINDOW: write_view = spike_window_view[15:0];
      ADDR_SPIKE_FRACTION: write_view = {12'd0, spike_fraction_q};
      ADDR_FG_THRESHOLD: write_view = {4'd0, fg_threshold_q};
      ADDR_LSB_SHIFT: write_view = {13'd0, lsb_shift_q};
      ADDR_FLAG_THRESHOLD: write_view = flag_threshold_view[15:0];
      ADDR_L1A_OFFSET: write_view = {7'd0, l1a_offset_q};
      ADDR_MAP_CTRL: write_view = map_ctrl_view[15:0];
      default: write_view = 16'd0;
    endcase
  end

  assign write_value = (write_view & ~strobe_mask) | (write_data_q[15:0] & strobe_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b0;
      bank_q <= 1'b0;
      read_latency_q <= RESET_READ_LATENCY;
      spike_lo_q <= RESET_SPIKE_LO;
      spike_hi_q <= RESET_SPIKE_HI;
      spike_fraction_q <= RESET_SPIKE_FRACTION;
      fg_threshold_q <= 12'd0;
      lsb_shift_q <= 3'd0;
      flag_medium_q <= RESET_FLAG_MEDIUM;
      flag_high_q <= RESET_FLAG_HIGH;
      l1a_offset_q <= RESET_L1A_OFFSET;
    end else if (write_commit) begin
      if (write_ctrl)
        {bank_q, run_q} <= write_value[1:0];
      if (write_read_latency)
        read_latency_q <= write_value[7:0];
      if (write_spike_window)
        {spike_hi_q, spike_lo_q} <= write_value[7:0];
      if (write_spike_fraction)
        spike_fraction_q <= write_value[3:0];
      if (write_fg_threshold)
        fg_threshold_q <= write_value[11:0];
      if (write_lsb_shift)
        lsb_shift_q <= write_value[2:0];
      if (write_flag_threshold)
        {flag_high_q, flag_medium_q} <= write_value[15:0];
      if (write_l1a_offset)
        l1a_offset_q <= write_value[8:0];
    end
  end

  // Clear is held for four cycles so that the gated core regions see it.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_counters_q <= 1'b0;
      clear_cycles_q <= 2'd0;
    end else if (write_commit && write_ctrl && write_value[2]) begin
      clear_counters_q <= 1'b1;
      clear_cycles_q <= 2'd3;
    end else if (clear_cycles_q != 2'd0) begin
      clear_cycles_q <= clear_cycles_q - 2'd1;
    end else begin
      clear_counters_q <= 1'b0;
    end
  end

  // MAP STAGING AND OPERATION
  // Staging words are written by byte enables, with no read-modify-write.

  always_ff @(posedge clk) begin
    if (reset) begin
      map_stage <= 256'd0;
    end else if (map_request_q && map_acknowledge && map_load_q) begin
      map_stage <= map_load_data;
    end else if (write_commit && write_map_data) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (address_q[4:2] == 3'(i) && write_strobe_q[j]) begin
            map_stage[32*i + 8*j +: 8] <= write_data_q[8*j +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_request_q <= 1'b0;
      map_load_q <= 1'b0;
      map_entry_q <= 6'd0;
    end else if (write_commit && write_map_ctrl) begin
      map_request_q <= 1'b1;
      map_load_q <= write_value[8];
      map_entry_q <= write_value[5:0];
    end else if (map_acknowledge) begin
      map_request_q <= 1'b0;
    end
  end

  // CORE VIEW
  // The reset reaches these registers only at a cfg_clk edge, and cfg_clk stops
  // during a core reset, so the core sees every setting at its reset value
  // from the edge at which the reset reaches the core. The staging register is
  // left out: it goes into the map only by an operation that the core issued
  // before that edge, and the map takes it before the registers are cleared.
  assign run = run_q && !view_reset;
  assign bank = bank_q && !view_reset;
  assign read_latency = view_reset ? RESET_READ_LATENCY : read_latency_q;
  assign spike_lo = view_reset ? RESET_SPIKE_LO : spike_lo_q;
  assign spike_hi = view_reset ? RESET_SPIKE_HI : spike_hi_q;
  assign spike_fraction = view_reset ? RESET_SPIKE_FRACTION : spike_fraction_q;
  assign fg_threshold = view_reset ? 12'd0 : fg_threshold_q;
  assign lsb_shift = view_reset ? 3'd0 : lsb_shift_q;
  assign flag_medium = view_reset ? RESET_FLAG_MEDIUM : flag_medium_q;
  assign flag_high = view_reset ? RESET_FLAG_HIGH : flag_high_q;
  assign l1a_offset = view_reset ? RESET_L1A_OFFSET : l1a_offset_q;
  assign clear_counters = clear_counters_q && !view_reset;
  assign map_request = map_request_q && !view_reset;
  assign map_load = map_load_q && !view_reset;
  assign map_entry = view_reset ? 6'd0 : map_entry_q;

  // READ MULTIPLEXER

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (address_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = ctrl_view;
      ADDR_STATUS: read_value = {30'd0, daq_ready, map_busy};
      ADDR_READ_LATENCY: read_value = {24'd0, read_latency_q};
      ADDR_SPIKE_WINDOW: read_value = spike_window_view;
      ADDR_SPIKE_FRACTION: read_value = {28'd0, spike_fraction_q};
      ADDR_FG_THRESHOLD: read_value = {20'd0, fg_threshold_q};
      ADDR_LSB_SHIFT: read_value = {29'd0, lsb_shift_q};
      ADDR_FLAG_THRESHOLD: read_value = flag_threshold_view;
      ADDR_L1A_OFFSET: read_value = {23'd0, l1a_offset_q};
      ADDR_MAP_CTRL: read_value = map_ctrl_view;
      ADDR_CROSSINGS: read_value = {16'd0, crossings};
      ADDR_L1A_ACCEPTED: read_value = {16'd0, l1a_accepted};
      ADDR_L1A_REFUSED: read_value = {16'd0, l1a_refused};
      ADDR_SEQ_DROPPED: read_value = {16'd0, seq_dropped};
      default: begin
        if (map_data_address)
          read_value = map_stage[32*address_q[4:2] +: 32];
        else if (address_q[11:6] == 6'b0000_11 && address_q[1:0] == 2'b00)
          read_value = {16'd0, lane_errors[16*address_q[5:2] +: 16]};
        else
          read_error = 1'b1;
      end
    endcase
  end

  // RESPONSES

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_commit) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_commit) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end
  end

  // Held low during a reset like the settings, since it enables the core's clock gates.
  assign access_pending = map_acknowledge || !view_reset && (valid_seen_q || state_q != STATE_IDLE || map_request_q
                                                        || clear_counters_q);

endmodule
