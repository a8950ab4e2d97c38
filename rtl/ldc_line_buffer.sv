// Line buffer: four single-port banks holding the stripe's last 16 block rows.
module ldc_line_buffer (
  input  logic             clk,
  input  logic             rst,             // only for the check below

  // INPUT WRITE
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [7:0]       write_address,
  input  logic [95:0]      write_data,

  // PATCH FILE FILLS
  input  logic [3:0]       fill_enable,
  input  logic [3:0][7:0]  fill_address,
  output logic [3:0][95:0] fill_data
);

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_read_data;

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && (write_bank == 2'(b)) && !fill_enable[b];
      bank_enable[b] = fill_enable[b] || bank_write[b];
      bank_address[b] = fill_enable[b] ? fill_address[b] : write_address;
      fill_data[b] = bank_read_data[b][95:0];
    end
  end

  ldc_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({32'h0, write_data}),
    .read_data  (bank_read_data[0])
  );

  ldc_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({32'h0, write_data}),
    .read_data  (bank_read_data[1])
  );

  ldc_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data ({32'h0, write_data}),
    .read_data  (bank_read_data[2])
  );

  ldc_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data ({32'h0, write_data}),
    .read_data  (bank_read_data[3])
  );

  // CHECKS
  // A reset that is still unknown, before its synchronizer has filled, holds the check off like a reset
  write_and_fill_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_valid && fill_enable[write_bank]));

endmodule
