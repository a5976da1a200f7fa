// Matched-filter store: two 256x32 SRAM buffers of 32 subcarriers, their fill state and the read register.
module mdet_mf_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // write side
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [2:0]  write_layer,
  input  logic [31:0] write_word,
  input  logic        beat_done,
  input  logic        beat_last,
  input  logic        close_request,
  output logic [5:0]  write_count,
  output logic        write_closed,

  // read side, in subcarrier order
  output logic        read_available,
  output logic        read_job_end,
  input  logic        read_request,
  input  logic [2:0]  read_layer,
  input  logic        read_pop,
  output logic [31:0] read_word,       // valid three cycles after the request

  output logic        idle
);

  // BUFFER STATE
  logic [5:0]  count [2];
  logic [1:0]  closed;
  logic [31:0] last_flags [2];
  logic        write_buffer;
  logic        read_buffer;
  logic [4:0]  read_pointer;
  logic        full_close;
  logic        free_read;

  assign write_count = count[write_buffer];
  assign write_closed = closed[write_buffer];
  assign full_close = beat_done && count[write_buffer] == 6'd31;
  assign free_read = read_pop && 6'(read_pointer) + 6'd1 == count[read_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      count[0] <= '0;
      count[1] <= '0;
      closed <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (beat_done)
        count[write_buffer] <= count[write_buffer] + 6'd1;
      if (full_close || close_request) begin
        closed[write_buffer] <= 1'b1;
        write_buffer <= !write_buffer;
      end

      // the read side only frees a closed buffer, which the write side never touches
      if (free_read) begin
        count[read_buffer] <= '0;
        closed[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
        read_pointer <= '0;
      end else if (read_pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done)
      last_flags[write_buffer][write_index] <= beat_last;
  end

  assign read_available = closed[read_buffer];
  assign read_job_end = last_flags[read_buffer][read_pointer];
  assign idle = count[0] == 0 && count[1] == 0;

  // READ REQUEST REGISTER
  logic       request_valid;
  logic       request_buffer;
  logic [7:0] request_address;
  logic       read_done;
  logic       done_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      request_valid <= read_request;
      read_done <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      request_buffer <= read_buffer;
      request_address <= {read_pointer, read_layer};
    end
    if (request_valid)
      done_buffer <= request_buffer;
  end

  // MACROS
  logic [31:0] macro_data [2];
  logic [1:0]  writing;
  logic [1:0]  reading;
  logic [7:0]  address [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_port
    assign writing[buffer] = write_enable && write_buffer == 1'(buffer);
    assign reading[buffer] = request_valid && request_buffer == 1'(buffer);
    assign address[buffer] = writing[buffer] ? {write_index, write_layer} : request_address;
  end

  mdet_sram_256x32 u_buffer0_sram (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (writing[0] || reading[0]),
    .write_enable (writing[0]),
    .address      (address[0]),
    .write_data   (write_word),
    .read_data    (macro_data[0])
  );

  mdet_sram_256x32 u_buffer1_sram (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (writing[1] || reading[1]),
    .write_enable (writing[1]),
    .address      (address[1]),
    .write_data   (write_word),
    .read_data    (macro_data[1])
  );

  // READ REGISTER, LOADED ONLY AFTER A READ
  always_ff @(posedge clk) begin
    if (read_done)
      read_word <= macro_data[done_buffer];
  end

endmodule
