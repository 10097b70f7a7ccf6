// Steering map macro with its read and load registers.
module tcc_map (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         write,
  input  logic         step_read,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] entry,                     // map entry of the step at the crossbar select
  output logic [255:0] load_data
);

  logic [255:0] macro_data;
  logic         step_read_q;
  logic         load_q;

  tcc_sram_map u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      step_read_q <= 1'b0;
      load_q      <= 1'b0;
    end else begin
      step_read_q <= enable & ~write & step_read;
      load_q      <= enable & ~write & ~step_read;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (step_read_q) begin
      entry <= macro_data;
    end
  end

  // LOAD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      load_data <= 256'd0;
    end else if (load_q) begin
      load_data <= macro_data;
    end
  end

endmodule
