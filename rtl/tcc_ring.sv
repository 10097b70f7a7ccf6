// Flag ring of 512 crossings in two pairs of single-port macros.
module tcc_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [8:0]   write_index,
  input  logic [127:0] write_word0,
  input  logic [127:0] write_word1,
  input  logic         read,
  input  logic [8:0]   read_index,
  output logic         read_grant,
  output logic         read_valid,
  output logic [127:0] read_word0,
  output logic [127:0] read_word1,
  output logic [9:0]   written,
  output logic [8:0]   last_index
);

  // ARBITRATION

  logic [1:0]   pair_enable;
  logic [1:0]   pair_write;
  logic [7:0]   pair_address [2];
  logic [127:0] macro_read_data [4];

  assign read_grant = read && !(write && write_index[0] == read_index[0]);

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_write[p] = write && write_index[0] == p[0];
    assign pair_enable[p] = pair_write[p] || (read_grant && read_index[0] == p[0]);
    assign pair_address[p] = pair_write[p] ? write_index[8:1] : read_index[8:1];
  end

  // MACROS

  tcc_sram_ring u_sram_0 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[0]),
    .write_data (write_word0),
    .read_data  (macro_read_data[0])
  );

  tcc_sram_ring u_sram_1 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[0]),
    .write_data (write_word1),
    .read_data  (macro_read_data[1])
  );

  tcc_sram_ring u_sram_2 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[1]),
    .write_data (write_word0),
    .read_data  (macro_read_data[2])
  );

  tcc_sram_ring u_sram_3 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[1]),
    .write_data (write_word1),
    .read_data  (macro_read_data[3])
  );

  // READ RETURN

  logic read_pending_q;
  logic read_pair_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending_q <= read_grant;
      read_valid <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      read_pair_q <= read_index[0];
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_word0 <= read_pair_q ? macro_read_data[2] : macro_read_data[0];
      read_word1 <= read_pair_q ? macro_read_data[3] : macro_read_data[1];
    end
  end

  // WRITTEN COUNT

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 10'd0;
      last_index <= 9'd0;
    end else if (write) begin
      if (written != 10'd512)
        written <= written + 10'd1;
      last_index <= write_index;
    end
  end

endmodule
