// Initial guess: the current RB's inverse diagonals, x0 = b scaled by dinv, and two staging registers.
module mdet_init_guess (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,

  // matched-filter store, read in subcarrier order
  input  logic               read_available,
  input  logic               read_job_end,
  output logic               read_request,
  output logic [2:0]         read_layer,
  output logic               read_pop,
  input  logic [31:0]        read_word,

  // Gram sets
  input  logic [1:0]         set_loaded,
  input  logic [1:0][4:0]    set_blocks,

  // diagonal reads through the sequencer's Gram port
  output logic               refresh_request,
  output logic               refresh_set,
  output logic [6:0]         refresh_address,
  input  logic               refresh_return,
  input  logic [2:0]         refresh_return_layer,
  input  logic [191:0]       refresh_row,

  // staging registers, oldest first
  output logic [1:0]         stage_count,
  output logic [191:0]       stage_x0,
  output logic [255:0]       stage_b,
  output logic               stage_set,
  output logic [3:0]         stage_block,
  output logic               stage_job_end,
  input  logic               stage_pop,

  output logic               count_sat_init,
  output logic               idle
);

  // JOB POSITION
  logic       job_set;
  logic [3:0] block;          // RB within the set
  logic [3:0] position;       // subcarrier within the RB, 0 to 11
  logic [23:0] dinv [8];
  logic       dinv_valid;
  logic [3:0] dinv_block;

  // STATE MACHINE
  typedef enum logic [2:0] {
    IDLE,
    REFRESH,
    REFRESH_WAIT,
    READ,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] layer;
  logic [1:0] drain_count;
  logic [1:0] valid;
  logic       fill_pointer;
  logic       drain_pointer;
  logic       start;
  logic       push;
  logic       job_end;

  // A set whose job this unit has finished stays loaded until its last row issues; it is not the next job's.
  logic [1:0] set_finished;

  always_ff @(posedge clk) begin
    if (reset)
      set_finished <= '0;
    else begin
      for (int set = 0; set < 2; set++) begin
        if (!set_loaded[set])
          set_finished[set] <= 1'b0;
        else if (push && job_end && job_set == 1'(set))
          set_finished[set] <= 1'b1;
      end
    end
  end

  assign start = state == IDLE && read_available && set_loaded[job_set] && !set_finished[job_set] && !valid[fill_pointer];
  assign push = state == DRAIN && drain_count == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      layer <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= (dinv_valid && dinv_block == block) ? READ : REFRESH;
        REFRESH: begin
          layer <= layer + 3'd1;
          if (layer == 3'd7)
            state <= REFRESH_WAIT;
        end
        REFRESH_WAIT:
          if (refresh_return && refresh_return_layer == 3'd7)
            state <= READ;
        READ: begin
          layer <= layer + 3'd1;
          if (layer == 3'd7)
            state <= DRAIN;
        end
        default: begin
          drain_count <= drain_count + 2'd1;
          if (push)
            state <= IDLE;
        end
      endcase
    end
  end

  assign refresh_request = state == REFRESH;
  assign refresh_set = job_set;
  assign refresh_address = {block, layer};
  assign read_request = state == READ;
  assign read_layer = layer;
  assign read_pop = state == DRAIN && drain_count == 2'd0;

  // the subcarrier's job flag is read before its pop moves the pointer on
  always_ff @(posedge clk) begin
    if (read_pop)
      job_end <= read_job_end;
  end

  // DIAGONAL REGISTERS
  // A new job always reloads them, because its set may sit where an earlier set with the same RB was.
  always_ff @(posedge clk) begin
    if (refresh_return)
      dinv[refresh_return_layer] <= refresh_row[refresh_return_layer*24 +: 24];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_set <= 1'b0;
      block <= '0;
      position <= '0;
      dinv_valid <= 1'b0;
      dinv_block <= '0;
    end else begin
      if (state == REFRESH_WAIT && refresh_return && refresh_return_layer == 3'd7) begin
        dinv_valid <= 1'b1;
        dinv_block <= block;
      end
      if (push) begin
        if (job_end) begin
          job_set <= !job_set;
          block <= '0;
          position <= '0;
          dinv_valid <= 1'b0;
        end else if (position == 4'd11) begin
          position <= '0;
          block <= (5'(block) + 5'd1 == set_blocks[job_set]) ? 4'd0 : block + 4'd1;
        end else
          position <= position + 4'd1;
      end
    end
  end

  // SCALING PIPELINE
  logic [2:0] request_delay;
  logic [2:0] layer_delay [3];
  logic       product_valid;
  logic [2:0] product_layer;
  logic signed [40:0] product_real;
  logic signed [40:0] product_imag;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_delay <= '0;
      product_valid <= 1'b0;
    end else begin
      request_delay <= {request_delay[1:0], read_request};
      product_valid <= request_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    layer_delay[0] <= read_layer;
    layer_delay[1] <= layer_delay[0];
    layer_delay[2] <= layer_delay[1];
    product_layer <= layer_delay[2];
  end

  logic product_clock;

  mdet_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (request_delay[2]),
    .test_enable (scan_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_real <= $signed(read_word[15:0]) * $signed({1'b0, dinv[layer_delay[2]]});
    product_imag <= $signed(read_word[31:16]) * $signed({1'b0, dinv[layer_delay[2]]});
  end

  logic [11:0] x0_real;
  logic [11:0] x0_imag;
  logic        clip_real;
  logic        clip_imag;

  mdet_round #(.WIDTH(41), .SHIFT(22)) u_round_real (
    .value   (product_real),
    .result  (x0_real),
    .clipped (clip_real)
  );

  mdet_round #(.WIDTH(41), .SHIFT(22)) u_round_imag (
    .value   (product_imag),
    .result  (x0_imag),
    .clipped (clip_imag)
  );

  assign count_sat_init = product_valid && (clip_real || clip_imag);

  // STAGING REGISTERS
  logic [23:0] staged_x0 [2][8];
  logic [31:0] staged_b [2][8];
  logic [1:0]  staged_set;
  logic [3:0]  staged_block [2];
  logic [1:0]  staged_job_end;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic fill_here;
    logic entry_clock;

    assign fill_here = fill_pointer == 1'(entry);

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_here && (request_delay[2] || product_valid || push)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    for (genvar slot_layer = 0; slot_layer < 8; slot_layer++) begin : g_layer
      always_ff @(posedge entry_clock) begin
        if (request_delay[2] && layer_delay[2] == 3'(slot_layer))
          staged_b[entry][slot_layer] <= read_word;
        if (product_valid && product_layer == 3'(slot_layer))
          staged_x0[entry][slot_layer] <= {x0_imag, x0_real};
      end
    end

    always_ff @(posedge entry_clock) begin
      if (push) begin
        staged_set[entry] <= job_set;
        staged_block[entry] <= block;
        staged_job_end[entry] <= job_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      fill_pointer <= 1'b0;
      drain_pointer <= 1'b0;
    end else begin
      if (push) begin
        valid[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
      end
      if (stage_pop) begin
        valid[drain_pointer] <= 1'b0;
        drain_pointer <= !drain_pointer;
      end
    end
  end

  for (genvar slot_layer = 0; slot_layer < 8; slot_layer++) begin : g_head
    assign stage_x0[slot_layer*24 +: 24] = staged_x0[drain_pointer][slot_layer];
    assign stage_b[slot_layer*32 +: 32] = staged_b[drain_pointer][slot_layer];
  end

  assign stage_count = 2'(valid[0]) + 2'(valid[1]);
  assign stage_set = staged_set[drain_pointer];
  assign stage_block = staged_block[drain_pointer];
  assign stage_job_end = staged_job_end[drain_pointer];
  assign idle = state == IDLE && valid == 2'b00;

endmodule
