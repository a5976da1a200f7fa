// AHB-Lite register block with the core's enable, status, error flags and counters.
module mdet_ahb_regs (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // core side
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_n,    // reset synchronizer output, for the status
  input  logic        scan_enable,
  input  logic        core_idle,
  input  logic        event_set_empty,
  input  logic        event_set_partial,
  input  logic        event_set_long,
  input  logic        set_open,
  input  logic        job_open,
  input  logic        count_sat_init,
  input  logic        count_sat_update,
  input  logic        count_solve,
  output logic        armed
);

  // CORE: ENABLE AND ARMING
  logic ctrl_enable;
  logic ctrl_clear;
  logic enable_sync;
  logic enable_seen;
  logic clear;

  // Both reset to 1, so an enable that is already high when the core reset ends is no rising edge.
  mdet_sync_bit #(.RESET_VALUE(1'b1)) u_enable_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (ctrl_enable),
    .sync_out (enable_sync)
  );

  mdet_sync_bit u_clear_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (ctrl_clear),
    .sync_out (clear)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= 1'b1;
      armed <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
      if (!enable_sync)
        armed <= 1'b0;
      else if (!enable_seen)
        armed <= 1'b1;
    end
  end

  // CORE: COUNTERS
  logic [31:0] sat_init_count;
  logic [31:0] sat_update_count;
  logic [31:0] solve_count;
  logic        count_wrap;

  // A counter zeroed by the clear has not wrapped.
  assign count_wrap = !clear && ((count_sat_init && &sat_init_count)
                                 || (count_sat_update && &sat_update_count)
                                 || (count_solve && &solve_count));

  // CORE: STICKY ERROR FLAGS
  // A new event wins over the clear, and every core reset leaves RESET_SEEN set.
  logic [4:0] error_flags;
  logic [4:0] error_events;

  assign error_events = {count_wrap, 1'b0, event_set_long, event_set_partial, event_set_empty};

  always_ff @(posedge clk) begin
    if (reset)
      error_flags <= 5'b01000;
    else
      error_flags <= error_events | (clear ? 5'b00000 : error_flags);
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sat_init_count <= '0;
      sat_update_count <= '0;
      solve_count <= '0;
    end else begin
      sat_init_count <= sat_init_count + 32'(count_sat_init);
      sat_update_count <= sat_update_count + 32'(count_sat_update);
      solve_count <= solve_count + 32'(count_solve);
    end
  end

  // CORE TO FABRIC
  logic hreset;
  logic snapshot_request;
  logic snapshot_busy;
  logic [95:0] held_counts;

  assign hreset = !hresetn;

  mdet_sync_handshake #(.WIDTH(96)) u_snapshot (
    .core_clk           (clk),
    .core_reset         (reset),
    .core_scan_enable   (scan_enable),
    .core_data          ({solve_count, sat_update_count, sat_init_count}),
    .fabric_clk         (hclk),
    .fabric_reset       (hreset),
    .fabric_scan_enable (scan_enable),
    .request            (snapshot_request),
    .busy               (snapshot_busy),
    .held_data          (held_counts)
  );

  // registered first, so the crossing sees no glitch of the gates that form it
  logic idle_registered;

  always_ff @(posedge clk) begin
    if (reset)
      idle_registered <= 1'b0;
    else
      idle_registered <= core_idle;
  end

  logic armed_status;
  logic idle_status;
  logic set_open_status;
  logic job_open_status;
  logic core_running;
  logic [4:0] error_status;

  mdet_sync_bit u_armed_sync (
    .clk      (hclk),
    .reset    (hreset),
    .async_in (armed),
    .sync_out (armed_status)
  );

  mdet_sync_bit u_idle_sync (
    .clk      (hclk),
    .reset    (hreset),
    .async_in (idle_registered),
    .sync_out (idle_status)
  );

  mdet_sync_bit u_set_open_sync (
    .clk      (hclk),
    .reset    (hreset),
    .async_in (set_open),
    .sync_out (set_open_status)
  );

  mdet_sync_bit u_job_open_sync (
    .clk      (hclk),
    .reset    (hreset),
    .async_in (job_open),
    .sync_out (job_open_status)
  );

  mdet_sync_bit u_running_sync (
    .clk      (hclk),
    .reset    (hreset),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  for (genvar flag = 0; flag < 5; flag++) begin : g_error_sync
    mdet_sync_bit u_sync (
      .clk      (hclk),
      .reset    (hreset),
      .async_in (error_flags[flag]),
      .sync_out (error_status[flag])
    );
  end

  // AHB ADDRESS PHASE
  localparam logic [9:0] LAST_WORD = 10'd5;

  logic        address_take;
  logic        address_error;
  logic        data_write;
  logic [2:0]  data_word;
  logic        error_second;

  assign address_take = hsel && hready && htrans[1];
  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'b00 || haddr[11:2] > LAST_WORD
                         || (hwrite && haddr[11:2] != 10'd0);

  // CTRL REGISTER
  logic        ctrl_write;
  logic        ctrl_clock;
  logic [31:0] read_next;

  assign ctrl_write = data_write && data_word == 3'd0;

  mdet_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (ctrl_write || hreset),
    .test_enable (scan_enable),
    .gated_clk   (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (hreset) begin
      ctrl_enable <= 1'b0;
      ctrl_clear <= 1'b0;
    end else begin
      ctrl_enable <= hwdata[0];
      ctrl_clear <= hwdata[1];
    end
  end

  assign snapshot_request = ctrl_write && hwdata[2] && !snapshot_busy;

  // FABRIC: BUS ERROR FLAG
  // A new error wins over the clear, as for the core's flags.
  logic bus_error;

  always_ff @(posedge hclk) begin
    if (hreset)
      bus_error <= 1'b0;
    else
      bus_error <= (address_take && address_error) || (bus_error && !ctrl_clear);
  end

  // READ DATA, TAKEN IN THE ADDRESS PHASE
  // A write in its data phase is forwarded to a read of CTRL or STATUS in the same cycle.
  always_comb begin
    read_next = '0;
    case (haddr[4:2])
      3'd0: read_next = ctrl_write ? {30'b0, hwdata[1:0]} : {30'b0, ctrl_clear, ctrl_enable};
      3'd1: read_next = {26'b0, job_open_status, set_open_status, snapshot_busy || snapshot_request, idle_status,
                         !core_running, armed_status};
      3'd2: read_next = {26'b0, error_status[4], bus_error, error_status[3:0]};
      3'd3: read_next = held_counts[31:0];
      3'd4: read_next = held_counts[63:32];
      3'd5: read_next = held_counts[95:64];
      default: read_next = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hreset) begin
      data_write <= 1'b0;
      data_word <= '0;
      hrdata <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= address_take && !address_error && hwrite;
      data_word <= haddr[4:2];
      hrdata <= (address_take && !address_error && !hwrite) ? read_next : '0;
      error_second <= address_take && address_error;
      if (address_take && address_error) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (error_second) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

endmodule
