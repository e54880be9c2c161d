// ============================================================================
// hayle_partial_memory.sv
// Partial sums of a row group, even and odd rows
// ============================================================================
module hayle_partial_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [79:0]  write_data,
  output logic [79:0]  read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [127:0] bist_read_data
);

  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  // ---- even rows
  hayle_sram_256x64 u_even (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .write           (write),
    .address         (address),
    .write_data      ({24'd0, write_data[39:0]}),
    .read_data       (even_read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // ---- odd rows
  hayle_sram_256x64 u_odd (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .write           (write),
    .address         (address),
    .write_data      ({24'd0, write_data[79:40]}),
    .read_data       (odd_read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign read_data      = {odd_read_data[39:0], even_read_data[39:0]};
  assign bist_read_data = {odd_read_data, even_read_data};

endmodule
