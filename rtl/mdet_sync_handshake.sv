// Snapshot handshake that carries a word from the core clock to the fabric clock.
module mdet_sync_handshake #(
  parameter int WIDTH = 96
) (
  // core side
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             core_scan_enable,
  input  logic [WIDTH-1:0] core_data,

  // fabric side
  input  logic             fabric_clk,
  input  logic             fabric_reset,
  input  logic             fabric_scan_enable,
  input  logic             request,
  output logic             busy,
  output logic [WIDTH-1:0] held_data
);

  // FABRIC SIDE
  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    REQUEST,
    WAIT_DROP
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_level;   // a flop, because it crosses into the core clock
  logic   acknowledge;
  logic   acknowledge_sync;
  logic   hold_clock;
  logic   hold_load;

  mdet_sync_bit u_acknowledge_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // a request waits for the acknowledge of an earlier, interrupted transfer to fall
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (request)
          state_next = WAIT_CLEAR;
      WAIT_CLEAR:
        if (!acknowledge_sync)
          state_next = REQUEST;
      REQUEST:
        if (acknowledge_sync)
          state_next = WAIT_DROP;
      default:
        if (!acknowledge_sync)
          state_next = IDLE;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      state <= IDLE;
      request_level <= 1'b0;
    end else begin
      state <= state_next;
      request_level <= state_next == REQUEST;
    end
  end

  assign busy = state != IDLE;
  assign hold_load = state == REQUEST && acknowledge_sync;

  mdet_clock_gate u_hold_gate (
    .clk         (fabric_clk),
    .enable      (hold_load || fabric_reset),
    .test_enable (fabric_scan_enable),
    .gated_clk   (hold_clock)
  );

  logic [WIDTH-1:0] snapshot;

  always_ff @(posedge hold_clock) begin
    if (fabric_reset)
      held_data <= '0;
    else
      held_data <= snapshot;
  end

  // CORE SIDE
  // The core reset neither clears the request synchronizer nor the acknowledge, so a request that
  // was acknowledged before a core reset is not taken again after it, and the snapshot stays still
  // until the fabric side has loaded it and dropped the request. In reset the acknowledge may only
  // fall and no snapshot is taken, so it rises exactly when a snapshot is taken. The fabric reset
  // clears the request level, which the acknowledge follows within three clk edges.
  logic request_sync;
  logic snapshot_clock;
  logic take_snapshot;

  mdet_sync_bit u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  assign take_snapshot = request_sync && !acknowledge && !core_reset;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync && (acknowledge || !core_reset);
  end

  mdet_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take_snapshot),
    .test_enable (core_scan_enable),
    .gated_clk   (snapshot_clock)
  );

  // held stable while the acknowledge is high, which is when the fabric side samples it
  always_ff @(posedge snapshot_clock) begin
    snapshot <= core_data;
  end

endmodule
