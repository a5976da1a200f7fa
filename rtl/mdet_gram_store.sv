// Gram store: two sets of three 128x64 SRAMs, one 192-bit row per address, with a read register per set.
module mdet_gram_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  // write port from the ingest
  input  logic         write_enable,
  input  logic         write_set,
  input  logic [6:0]   write_address,
  input  logic [191:0] write_data,
  input  logic [1:0]   set_void,

  // read port, IS stage
  input  logic         read_enable,
  input  logic         read_set,
  input  logic [6:0]   read_address,

  // read registers, valid in the GT stage
  output logic [191:0] read_row_0,
  output logic [191:0] read_row_1
);

  logic [191:0] macro_data [2];
  logic [1:0]   read_done;
  logic [1:0]   read_void;

  // SET 0
  logic       enable_0;
  logic       write_0;
  logic [6:0] address_0;

  assign write_0 = write_enable && !write_set;
  assign enable_0 = write_0 || (read_enable && !read_set);
  assign address_0 = write_0 ? write_address : read_address;

  mdet_sram_128x64 u_set0_sram0 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_0),
    .write_enable (write_0),
    .address      (address_0),
    .write_data   (write_data[63:0]),
    .read_data    (macro_data[0][63:0])
  );

  mdet_sram_128x64 u_set0_sram1 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_0),
    .write_enable (write_0),
    .address      (address_0),
    .write_data   (write_data[127:64]),
    .read_data    (macro_data[0][127:64])
  );

  mdet_sram_128x64 u_set0_sram2 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_0),
    .write_enable (write_0),
    .address      (address_0),
    .write_data   (write_data[191:128]),
    .read_data    (macro_data[0][191:128])
  );

  // SET 1
  logic       enable_1;
  logic       write_1;
  logic [6:0] address_1;

  assign write_1 = write_enable && write_set;
  assign enable_1 = write_1 || (read_enable && read_set);
  assign address_1 = write_1 ? write_address : read_address;

  mdet_sram_128x64 u_set1_sram0 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_1),
    .write_enable (write_1),
    .address      (address_1),
    .write_data   (write_data[63:0]),
    .read_data    (macro_data[1][63:0])
  );

  mdet_sram_128x64 u_set1_sram1 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_1),
    .write_enable (write_1),
    .address      (address_1),
    .write_data   (write_data[127:64]),
    .read_data    (macro_data[1][127:64])
  );

  mdet_sram_128x64 u_set1_sram2 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_1),
    .write_enable (write_1),
    .address      (address_1),
    .write_data   (write_data[191:128]),
    .read_data    (macro_data[1][191:128])
  );

  // READ REGISTERS
  // They load only in the cycle after a read, because the macro's output is not held otherwise.
  always_ff @(posedge clk) begin
    if (reset)
      read_done <= '0;
    else
      read_done <= {read_enable && read_set, read_enable && !read_set};
  end

  // A void set reads as zeros, so its job's symbols are zero and no unwritten word reaches the lanes.
  // The set cannot be reloaded before its last read has passed this register.
  always_ff @(posedge clk) begin
    if (reset)
      read_void <= '0;
    else
      read_void <= set_void;
  end

  logic [1:0] read_clock;

  for (genvar set = 0; set < 2; set++) begin : g_read
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[set]),
      .test_enable (scan_enable),
      .gated_clk   (read_clock[set])
    );
  end

  always_ff @(posedge read_clock[0]) begin
    read_row_0 <= read_void[0] ? '0 : macro_data[0];
  end

  always_ff @(posedge read_clock[1]) begin
    read_row_1 <= read_void[1] ? '0 : macro_data[1];
  end

endmodule
