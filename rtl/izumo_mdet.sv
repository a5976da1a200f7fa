// Gauss-Seidel MMSE uplink detector for eight spatial layers.
module izumo_mdet #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Gram stream
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [191:0] gram_data,
  input  logic         gram_last,

  // matched-filter stream
  input  logic         mf_valid,
  output logic         mf_ready,
  input  logic [255:0] mf_data,
  input  logic         mf_last,

  // symbol stream
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [191:0] sym_data,
  output logic         sym_last,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The schedule, the b register file and the stage plan are built for eight lanes only.
  if (LANES != 8) begin : g_lanes_unsupported
    $error("izumo_mdet is built for LANES = 8 only");
  end

  // RESET AND TEST CONTROL
  logic port_reset_n;
  logic core_reset_n;
  logic port_reset;
  logic reset;
  logic scan_enable;

  mdet_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .port_reset_n (port_reset_n),
    .reset_n_out  (core_reset_n)
  );

  assign port_reset = !port_reset_n;
  assign reset = !core_reset_n;
  assign scan_enable = scan_en && test_mode;

  // chains are stitched after placement between scan_in and these gates
  assign scan_out = scan_in & {8{scan_enable}};

  // REGISTER BLOCK
  logic armed;
  logic core_idle;
  logic event_set_empty;
  logic event_set_partial;
  logic event_set_long;
  logic set_open;
  logic job_open;
  logic count_sat_init;
  logic count_sat_update;
  logic count_solve;

  mdet_ahb_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk               (clk),
    .reset             (reset),
    .core_reset_n      (core_reset_n),
    .scan_enable       (scan_enable),
    .core_idle         (core_idle),
    .event_set_empty   (event_set_empty),
    .event_set_partial (event_set_partial),
    .event_set_long    (event_set_long),
    .set_open          (set_open),
    .job_open          (job_open),
    .count_sat_init    (count_sat_init),
    .count_sat_update  (count_sat_update),
    .count_solve       (count_solve),
    .armed             (armed)
  );

  // GRAM INGEST AND STORE
  logic         gram_write_enable;
  logic         gram_write_set;
  logic [6:0]   gram_write_address;
  logic [191:0] gram_write_data;
  logic         release_valid;
  logic         release_set;
  logic [1:0]   set_loaded;
  logic [1:0][4:0] set_blocks;
  logic [1:0]   set_void;
  logic         gram_read_enable;
  logic         gram_read_set;
  logic [6:0]   gram_read_address;
  logic [191:0] read_row_0;
  logic [191:0] read_row_1;

  mdet_gram_ingest u_gram_ingest (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_enable       (scan_enable),
    .armed             (armed),
    .gram_valid        (gram_valid),
    .gram_data         (gram_data),
    .gram_last         (gram_last),
    .gram_ready        (gram_ready),
    .write_enable      (gram_write_enable),
    .write_set         (gram_write_set),
    .write_address     (gram_write_address),
    .write_data        (gram_write_data),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .set_loaded        (set_loaded),
    .set_blocks        (set_blocks),
    .set_void          (set_void),
    .set_open          (set_open),
    .event_set_empty   (event_set_empty),
    .event_set_partial (event_set_partial),
    .event_set_long    (event_set_long)
  );

  mdet_gram_store u_gram_store (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .write_enable  (gram_write_enable),
    .write_set     (gram_write_set),
    .write_address (gram_write_address),
    .write_data    (gram_write_data),
    .set_void      (set_void),
    .read_enable   (gram_read_enable),
    .read_set      (gram_read_set),
    .read_address  (gram_read_address),
    .read_row_0    (read_row_0),
    .read_row_1    (read_row_1)
  );

  // MATCHED-FILTER INGEST AND STORE
  logic [5:0]  mf_write_count;
  logic        mf_write_closed;
  logic        mf_write_enable;
  logic [4:0]  mf_write_index;
  logic [2:0]  mf_write_layer;
  logic [31:0] mf_write_word;
  logic        mf_beat_done;
  logic        mf_beat_last;
  logic        mf_close_request;
  logic        mf_ingest_idle;
  logic        mf_read_available;
  logic        mf_read_job_end;
  logic        mf_read_request;
  logic [2:0]  mf_read_layer;
  logic        mf_read_pop;
  logic [31:0] mf_read_word;
  logic        mf_store_idle;

  mdet_mf_ingest u_mf_ingest (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_enable   (scan_enable),
    .armed         (armed),
    .mf_valid      (mf_valid),
    .mf_data       (mf_data),
    .mf_last       (mf_last),
    .mf_ready      (mf_ready),
    .write_count   (mf_write_count),
    .write_closed  (mf_write_closed),
    .write_enable  (mf_write_enable),
    .write_index   (mf_write_index),
    .write_layer   (mf_write_layer),
    .write_word    (mf_write_word),
    .beat_done     (mf_beat_done),
    .beat_last     (mf_beat_last),
    .close_request (mf_close_request),
    .job_open      (job_open),
    .idle          (mf_ingest_idle)
  );

  mdet_mf_store u_mf_store (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .write_enable   (mf_write_enable),
    .write_index    (mf_write_index),
    .write_layer    (mf_write_layer),
    .write_word     (mf_write_word),
    .beat_done      (mf_beat_done),
    .beat_last      (mf_beat_last),
    .close_request  (mf_close_request),
    .write_count    (mf_write_count),
    .write_closed   (mf_write_closed),
    .read_available (mf_read_available),
    .read_job_end   (mf_read_job_end),
    .read_request   (mf_read_request),
    .read_layer     (mf_read_layer),
    .read_pop       (mf_read_pop),
    .read_word      (mf_read_word),
    .idle           (mf_store_idle)
  );

  // INITIAL GUESS
  logic         refresh_request;
  logic         refresh_set;
  logic [6:0]   refresh_address;
  logic         refresh_return;
  logic [2:0]   refresh_return_layer;
  logic [1:0]   stage_count;
  logic [191:0] stage_x0;
  logic [255:0] stage_b;
  logic         stage_set;
  logic [3:0]   stage_block;
  logic         stage_job_end;
  logic         stage_pop;
  logic         init_idle;
  logic [191:0] gt_row_data;

  mdet_init_guess u_init_guess (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .read_available       (mf_read_available),
    .read_job_end         (mf_read_job_end),
    .read_request         (mf_read_request),
    .read_layer           (mf_read_layer),
    .read_pop             (mf_read_pop),
    .read_word            (mf_read_word),
    .set_loaded           (set_loaded),
    .set_blocks           (set_blocks),
    .refresh_request      (refresh_request),
    .refresh_set          (refresh_set),
    .refresh_address      (refresh_address),
    .refresh_return       (refresh_return),
    .refresh_return_layer (refresh_return_layer),
    .refresh_row          (gt_row_data),
    .stage_count          (stage_count),
    .stage_x0             (stage_x0),
    .stage_b              (stage_b),
    .stage_set            (stage_set),
    .stage_block          (stage_block),
    .stage_job_end        (stage_job_end),
    .stage_pop            (stage_pop),
    .count_sat_init       (count_sat_init),
    .idle                 (init_idle)
  );

  // SEQUENCER
  logic       load_valid;
  logic [2:0] load_slot;
  logic       assembly_valid;
  logic [2:0] assembly_slot;
  logic [1:0] assembly_entry;
  logic       gt_valid;
  logic       gt_set;
  logic [2:0] gt_slot;
  logic [2:0] gt_row;
  logic [2:0] m2_slot;
  logic [2:0] m2_row;
  logic [2:0] product_slot;
  logic       result_valid;
  logic       result_write;
  logic       result_last;
  logic       result_job_end;
  logic [2:0] result_slot;
  logic [2:0] result_layer;
  logic [1:0] result_entry;
  logic       entry_freed;
  logic       sequencer_idle;

  mdet_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .stage_count          (stage_count),
    .stage_set            (stage_set),
    .stage_block          (stage_block),
    .stage_job_end        (stage_job_end),
    .stage_pop            (stage_pop),
    .refresh_request      (refresh_request),
    .refresh_set          (refresh_set),
    .refresh_address      (refresh_address),
    .refresh_return       (refresh_return),
    .refresh_return_layer (refresh_return_layer),
    .gram_read_enable     (gram_read_enable),
    .gram_read_set        (gram_read_set),
    .gram_read_address    (gram_read_address),
    .load_valid           (load_valid),
    .load_slot            (load_slot),
    .assembly_valid       (assembly_valid),
    .assembly_slot        (assembly_slot),
    .assembly_entry       (assembly_entry),
    .gt_valid             (gt_valid),
    .gt_set               (gt_set),
    .gt_slot              (gt_slot),
    .gt_row               (gt_row),
    .m2_slot              (m2_slot),
    .m2_row               (m2_row),
    .product_slot         (product_slot),
    .result_valid         (result_valid),
    .result_write         (result_write),
    .result_last          (result_last),
    .result_job_end       (result_job_end),
    .result_slot          (result_slot),
    .result_layer         (result_layer),
    .result_entry         (result_entry),
    .entry_freed          (entry_freed),
    .release_valid        (release_valid),
    .release_set          (release_set),
    .idle                 (sequencer_idle)
  );

  // LANES AND UPDATE
  logic [199:0] product_real;
  logic [199:0] product_imag;
  logic [191:0] assembly_values;
  logic [23:0]  result_value;
  logic         result_clipped;

  assign gt_row_data = gt_set ? read_row_1 : read_row_0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    mdet_lane #(.INDEX(lane)) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_enable    (scan_enable),
      .read_valid     (gt_valid),
      .read_slot      (gt_slot),
      .read_row       (gt_row),
      .read_entry     (gt_row_data[lane*24 +: 24]),
      .result_write   (result_write),
      .result_slot    (result_slot),
      .result_layer   (result_layer),
      .result_value   (result_value),
      .load_valid     (load_valid),
      .load_slot      (load_slot),
      .load_value     (stage_x0[lane*24 +: 24]),
      .assembly_slot  (assembly_slot),
      .assembly_value (assembly_values[lane*24 +: 24]),
      .product_real   (product_real[lane*25 +: 25]),
      .product_imag   (product_imag[lane*25 +: 25])
    );
  end

  mdet_update u_update (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .gt_valid       (gt_valid),
    .gt_dinv        (gt_row_data[gt_row*24 +: 24]),
    .m2_slot        (m2_slot),
    .m2_row         (m2_row),
    .product_slot   (product_slot),
    .product_real   (product_real),
    .product_imag   (product_imag),
    .b_load_valid   (load_valid),
    .b_load_slot    (load_slot),
    .b_load_values  (stage_b),
    .result_value   (result_value),
    .result_clipped (result_clipped)
  );

  assign count_sat_update = result_valid && result_clipped;

  // OUTPUT
  logic output_idle;

  mdet_output u_output (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_enable     (scan_enable),
    .assembly_valid  (assembly_valid),
    .assembly_entry  (assembly_entry),
    .assembly_values (assembly_values[167:0]),
    .last_valid      (result_last),
    .last_entry      (result_entry),
    .last_job_end    (result_job_end),
    .last_value      (result_value),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_last        (sym_last),
    .entry_freed     (entry_freed),
    .count_solve     (count_solve),
    .idle            (output_idle)
  );

  assign core_idle = sequencer_idle && init_idle && mf_store_idle && mf_ingest_idle && output_idle;

endmodule
