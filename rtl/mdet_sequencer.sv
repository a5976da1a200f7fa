// Solver sequencer: slot turns, two sweeps per subcarrier, x0 loads, output credits and the pipeline tags.
module mdet_sequencer (
  input  logic        clk,
  input  logic        reset,

  // staging registers of the initial guess
  input  logic [1:0]  stage_count,
  input  logic        stage_set,
  input  logic [3:0]  stage_block,
  input  logic        stage_job_end,
  output logic        stage_pop,

  // diagonal reads of the initial guess, which take the Gram port from the slot whose turn it is
  input  logic        refresh_request,
  input  logic        refresh_set,
  input  logic [6:0]  refresh_address,
  output logic        refresh_return,
  output logic [2:0]  refresh_return_layer,

  // IS stage
  output logic        gram_read_enable,
  output logic        gram_read_set,
  output logic [6:0]  gram_read_address,
  output logic        load_valid,
  output logic [2:0]  load_slot,
  output logic        assembly_valid,
  output logic [2:0]  assembly_slot,
  output logic [1:0]  assembly_entry,

  // GT stage
  output logic        gt_valid,
  output logic        gt_set,
  output logic [2:0]  gt_slot,
  output logic [2:0]  gt_row,

  // M2 and R stages
  output logic [2:0]  m2_slot,
  output logic [2:0]  m2_row,
  output logic [2:0]  product_slot,

  // SAT/BYP stage
  output logic        result_valid,
  output logic        result_write,
  output logic        result_last,
  output logic        result_job_end,
  output logic [2:0]  result_slot,
  output logic [2:0]  result_layer,
  output logic [1:0]  result_entry,

  // symbol FIFO and Gram sets
  input  logic        entry_freed,
  output logic        release_valid,
  output logic        release_set,
  output logic        idle
);

  localparam int DEPTH = 11;        // IS to SAT/BYP

  // SLOT STATE
  typedef enum logic [1:0] {
    EMPTY,
    ACTIVE,
    DONE
  } slot_state_t;

  slot_state_t slot_state [8];
  logic [2:0]  slot_row [8];
  logic        slot_sweep [8];
  logic        slot_set [8];
  logic [3:0]  slot_block [8];
  logic        slot_job_end [8];
  logic [3:0]  slot_order [8];
  logic [1:0]  slot_entry [8];

  logic [2:0] turn;
  logic [2:0] credits;
  logic [1:0] reserve_entry;
  logic [3:0] reserve_order;
  logic [3:0] load_order;

  // PIPELINE TAGS
  logic       tag_valid [DEPTH];
  logic [2:0] tag_slot [DEPTH];
  logic [2:0] tag_row [DEPTH];
  logic       tag_last [DEPTH];
  logic       tag_job_end [DEPTH];
  logic [1:0] tag_entry [DEPTH];
  logic       tag_set [3];
  logic       tag_refresh [3];

  // DECISION FOR THE SLOT WHOSE TURN COMES NEXT
  slot_state_t state_now;
  logic        last_row;
  logic        stage_ready;
  logic        reserve_ready;
  logic        issue;
  logic        issue_last;
  logic        load;
  logic        assembly;

  assign state_now = slot_state[turn];
  assign last_row = slot_row[turn] == 3'd7 && slot_sweep[turn];

  // loads are kept a cycle apart, so the staging head is the entry this decision takes
  assign stage_ready = stage_count != 2'd0 && !load_valid && !refresh_request;
  assign reserve_ready = credits != 3'd0 && slot_order[turn] == reserve_order;

  always_comb begin
    issue = 1'b0;
    issue_last = 1'b0;
    load = 1'b0;
    assembly = 1'b0;
    case (state_now)
      ACTIVE: begin
        if (!refresh_request && (!last_row || reserve_ready)) begin
          issue = 1'b1;
          issue_last = last_row;
        end
      end
      DONE: begin
        assembly = 1'b1;
        load = stage_ready;
        issue = stage_ready;
      end
      default: begin
        load = stage_ready;
        issue = stage_ready;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
      credits <= 3'd4;
      reserve_entry <= '0;
      reserve_order <= '0;
      load_order <= '0;
      for (int slot = 0; slot < 8; slot++)
        slot_state[slot] <= EMPTY;
    end else begin
      turn <= turn + 3'd1;
      credits <= credits - 3'(issue_last) + 3'(entry_freed);

      if (issue_last) begin
        reserve_entry <= reserve_entry + 2'd1;
        reserve_order <= reserve_order + 4'd1;
      end

      if (load) begin
        load_order <= load_order + 4'd1;
        slot_state[turn] <= ACTIVE;
      end else if (issue_last)
        slot_state[turn] <= DONE;
      else if (state_now == DONE)
        slot_state[turn] <= EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_row[turn] <= 3'd1;
      slot_sweep[turn] <= 1'b0;
      slot_set[turn] <= stage_set;
      slot_block[turn] <= stage_block;
      slot_job_end[turn] <= stage_job_end;
      slot_order[turn] <= load_order;
    end else if (issue) begin
      slot_row[turn] <= slot_row[turn] + 3'd1;
      if (slot_row[turn] == 3'd7)
        slot_sweep[turn] <= 1'b1;
    end
    if (issue_last)
      slot_entry[turn] <= reserve_entry;
  end

  // IS REGISTER
  logic [2:0] issue_row;

  assign issue_row = load ? 3'd0 : slot_row[turn];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_refresh[0] <= 1'b0;
      load_valid <= 1'b0;
      assembly_valid <= 1'b0;
      gram_read_enable <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      tag_valid[0] <= issue;
      tag_refresh[0] <= refresh_request;
      load_valid <= load;
      assembly_valid <= assembly;
      gram_read_enable <= issue || refresh_request;
      release_valid <= issue_last && slot_job_end[turn];
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= turn;
    tag_row[0] <= refresh_request ? refresh_address[2:0] : issue_row;
    tag_last[0] <= issue_last;
    tag_job_end[0] <= slot_job_end[turn];
    tag_entry[0] <= reserve_entry;
    tag_set[0] <= refresh_request ? refresh_set : (load ? stage_set : slot_set[turn]);
    gram_read_set <= refresh_request ? refresh_set : (load ? stage_set : slot_set[turn]);
    gram_read_address <= refresh_request ? refresh_address : {load ? stage_block : slot_block[turn], issue_row};
    release_set <= slot_set[turn];
    load_slot <= turn;
    assembly_slot <= turn;
    assembly_entry <= slot_entry[turn];
  end

  assign stage_pop = load_valid;

  // TAG PIPELINE
  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (reset)
        tag_valid[stage] <= 1'b0;
      else
        tag_valid[stage] <= tag_valid[stage-1];
    end

    always_ff @(posedge clk) begin
      tag_slot[stage] <= tag_slot[stage-1];
      tag_row[stage] <= tag_row[stage-1];
      tag_last[stage] <= tag_last[stage-1];
      tag_job_end[stage] <= tag_job_end[stage-1];
      tag_entry[stage] <= tag_entry[stage-1];
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_read_tag
    always_ff @(posedge clk) begin
      if (reset)
        tag_refresh[stage] <= 1'b0;
      else
        tag_refresh[stage] <= tag_refresh[stage-1];
    end

    always_ff @(posedge clk) begin
      tag_set[stage] <= tag_set[stage-1];
    end
  end

  // STAGE OUTPUTS
  assign refresh_return = tag_refresh[2];
  assign refresh_return_layer = tag_row[2];

  assign gt_valid = tag_valid[2];
  assign gt_set = tag_set[2];
  assign gt_slot = tag_slot[2];
  assign gt_row = tag_row[2];

  assign m2_slot = tag_slot[4];
  assign m2_row = tag_row[4];
  assign product_slot = tag_slot[5];

  // the last row of a subcarrier goes to the symbol assembly alone, never to the bank or the bypass
  assign result_valid = tag_valid[DEPTH-1];
  assign result_write = tag_valid[DEPTH-1] && !tag_last[DEPTH-1];
  assign result_last = tag_valid[DEPTH-1] && tag_last[DEPTH-1];
  assign result_job_end = tag_job_end[DEPTH-1];
  assign result_slot = tag_slot[DEPTH-1];
  assign result_layer = tag_row[DEPTH-1];
  assign result_entry = tag_entry[DEPTH-1];

  // IDLE
  logic any_slot;
  logic any_tag;

  always_comb begin
    any_slot = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      any_slot = any_slot || slot_state[slot] != EMPTY;
    any_tag = load_valid || assembly_valid;
    for (int stage = 0; stage < DEPTH; stage++)
      any_tag = any_tag || tag_valid[stage];
  end

  assign idle = !any_slot && !any_tag;

endmodule
