// ============================================================================
// hayle_sram_256x128.sv
// 256x128 SRAM with BIST port and held read data
// ============================================================================
module hayle_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;
  logic         read_done;
  logic [127:0] held_data;

  // ---- BIST multiplexer
  assign ram_enable     = bist_select ? bist_enable     : enable;
  assign ram_write      = bist_select ? bist_write      : write;
  assign ram_address    = bist_select ? bist_address    : address;
  assign ram_write_data = bist_select ? bist_write_data : write_data;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

  // ---- read data hold
  // The macro drives unknown data in cycles after a write or an idle cycle,
  // so the last read word is kept until the next read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_data <= '0;
    end else if (read_done) begin
      held_data <= ram_read_data;
    end
  end

  assign read_data = read_done ? ram_read_data : held_data;

endmodule
