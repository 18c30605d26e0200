module tcx #(
  parameter int CAL_DEPTH = 160
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [3:0]   ing_valid,
  input  logic [4:0]   ing_client,
  input  logic [263:0] ing_block,

  output logic         egr_valid,
  output logic [512:0] egr_block,
  output logic [15:0]  egr_crc,
  output logic [4:0]   egr_client,
  output logic         egr_last,
  input  logic         egr_credit,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INDEX_WIDTH = $clog2(CAL_DEPTH);
  localparam int LENGTH_WIDTH = $clog2(CAL_DEPTH + 1);

  logic                    rst;
  logic                    rst_early;
  logic                    ring_rst;
  logic                    clk_root;
  logic                    root_enable;
  logic                    root_gate_enable;

  // ingest and buffer
  logic [19:0]             push;
  logic [19:0]             client_enabled;
  logic [19:0]             client_full;
  logic [19:0][6:0]        client_tail;
  logic                    buffer_write_enable;
  logic [6:0]              buffer_write_address;
  logic [319:0]            buffer_write_data;
  logic                    buffer_read_enable;
  logic [6:0]              buffer_read_address;
  logic [319:0]            buffer_read_data;
  logic                    ingest_busy;
  logic                    event_valid;
  logic [19:0]             event_client_onehot;
  logic [2:0]              event_rx_blocks;
  logic [2:0]              event_header_errors;
  logic [2:0]              event_type_errors;
  logic                    event_dropped;
  logic                    event_lane_error;
  logic                    event_unprovisioned;

  // calendar and scheduler
  logic                    active_bank;
  logic                    switch_pending;
  logic                    switch_busy;
  logic [LENGTH_WIDTH-1:0] active_length;
  logic [LENGTH_WIDTH-1:0] inactive_length;
  logic                    active_nonempty;
  logic [19:0]             entry_onehot;
  logic                    entry_dedicated;
  logic [4:0]              entry_read_client;
  logic                    entry_read_dedicated;
  logic                    s0_valid;
  logic [4:0]              s0_client;
  logic                    s0_back_to_back;

  // datapath
  logic                    s2_valid;
  logic                    s2_reserved;
  logic [4:0]              s2_client;
  logic                    s2_back_to_back;
  logic [454:0]            s2_held;
  logic [2:0]              s2_held_count;
  logic [1:0]              s2_position;
  logic [259:0]            s2_blocks;
  logic [2:0]              s2_lanes;
  logic [15:0]             s2_crc_memory;
  logic                    context_busy;
  logic                    s3_valid;
  logic [4:0]              s3_client;
  logic [454:0]            s3_residue;
  logic [2:0]              s3_residue_count;
  logic [1:0]              s3_position;
  logic                    credit_release;
  logic                    s4_valid;
  logic [512:0]            s4_block;
  logic [4:0]              s4_client;
  logic [1:0]              s4_position;
  logic [15:0]             s4_crc_memory;
  logic                    transcoder_busy;
  logic                    s5_valid;
  logic [512:0]            s5_block;
  logic [4:0]              s5_client;
  logic [15:0]             s5_crc;
  logic                    s5_last;
  logic                    crc_busy;
  logic                    tx_event_valid;
  logic [4:0]              tx_event_client;
  logic                    credit_available;
  logic [7:0]              credit_count;
  logic                    pipeline_busy;

  // registers and counters
  logic                    cal_switch_write;
  logic                    cal_length_write;
  logic [7:0]              cal_length_value;
  logic                    cal_entry_write;
  logic [INDEX_WIDTH-1:0]  cal_entry_index;
  logic [4:0]              cal_entry_client;
  logic                    cal_entry_dedicated;
  logic                    credit_load_valid;
  logic [7:0]              credit_load_value;
  logic                    restart_valid;
  logic [4:0]              restart_client;
  logic [19:0]             restart_onehot;
  logic                    config_enable;
  logic [6:0]              config_base;
  logic [7:0]              config_size;
  logic                    config_read_enable;
  logic [6:0]              config_read_base;
  logic [7:0]              config_read_size;
  logic [19:0]             snapshot_request;
  logic                    snapshot_done;
  logic                    snapshot_valid;
  logic [4:0]              snapshot_client;
  logic [5:0][31:0]        snapshot_counters;
  logic [15:0]             unprovisioned_words;
  logic                    unprovisioned_clear;
  logic                    counters_busy;

  // register access across the clocks
  logic                    access_pending;
  logic                    access_start;
  logic                    access_write;
  logic [15:0]             access_address;
  logic [22:0]             access_data;
  logic                    access_done;
  logic                    access_error;
  logic [31:0]             access_read_data;
  logic                    link_idle;
  logic                    ring_core_ready;
  logic                    ring_done;
  logic                    ring_done_error;
  logic [31:0]             ring_done_data;
  logic                    ring_abandoned;
  logic                    ring_switch_pending;
  logic                    ring_start;
  logic                    ring_start_write;
  logic [15:0]             ring_start_address;
  logic [22:0]             ring_start_data;

  // resets
  // The core reset takes effect 23 cycles after core ready falls, which
  // covers three ring_clk cycles of the slowest ring and the crossing, so
  // the ring refuses every access before the core is in reset.
  tcx_reset_sync #(
    .DELAY (23)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .reset       (rst),
    .reset_early (rst_early)
  );

  tcx_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .reset       (ring_rst),
    .reset_early ()
  );

  // root clock gate
  always_ff @(posedge clk) begin
    root_enable <= rst | active_nonempty | switch_busy | ingest_busy | pipeline_busy
                 | counters_busy | access_pending;
  end

  assign root_gate_enable = rst | root_enable;

  tcx_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_root)
  );

  // front end
  tcx_ingest u_ingest (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ing_valid           (ing_valid),
    .ing_client          (ing_client),
    .ing_block           (ing_block),
    .client_enabled      (client_enabled),
    .client_full         (client_full),
    .client_tail         (client_tail),
    .restart_valid       (restart_valid),
    .restart_client      (restart_client),
    .push                (push),
    .write_enable        (buffer_write_enable),
    .write_address       (buffer_write_address),
    .write_data          (buffer_write_data),
    .event_valid         (event_valid),
    .event_client_onehot (event_client_onehot),
    .event_rx_blocks     (event_rx_blocks),
    .event_header_errors (event_header_errors),
    .event_type_errors   (event_type_errors),
    .event_dropped       (event_dropped),
    .event_lane_error    (event_lane_error),
    .event_unprovisioned (event_unprovisioned),
    .ingest_busy         (ingest_busy)
  );

  tcx_ingress_buffer u_ingress_buffer (
    .clk           (clk_root),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  tcx_calendar #(
    .CAL_DEPTH (CAL_DEPTH)
  ) u_calendar (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .credit_available      (credit_available),
    .switch_write          (cal_switch_write),
    .length_write          (cal_length_write),
    .length_value          (cal_length_value),
    .entry_write           (cal_entry_write),
    .entry_index           (cal_entry_index),
    .entry_write_client    (cal_entry_client),
    .entry_write_dedicated (cal_entry_dedicated),
    .read_index            (access_address[INDEX_WIDTH-1:0]),
    .read_client           (entry_read_client),
    .read_dedicated        (entry_read_dedicated),
    .active_bank           (active_bank),
    .switch_pending        (switch_pending),
    .switch_busy           (switch_busy),
    .active_length         (active_length),
    .inactive_length       (inactive_length),
    .active_nonempty       (active_nonempty),
    .entry_onehot          (entry_onehot),
    .entry_dedicated       (entry_dedicated)
  );

  tcx_scheduler u_scheduler (
    .clk_root            (clk_root),
    .rst                 (rst),
    .scan_en             (scan_en),
    .active_nonempty     (active_nonempty),
    .entry_onehot        (entry_onehot),
    .entry_dedicated     (entry_dedicated),
    .credit_available    (credit_available),
    .restart_onehot      (restart_onehot),
    .config_enable       (config_enable),
    .config_base         (config_base),
    .config_size         (config_size),
    .config_read_client  (access_address[4:0]),
    .config_read_enable  (config_read_enable),
    .config_read_base    (config_read_base),
    .config_read_size    (config_read_size),
    .push                (push),
    .client_enabled      (client_enabled),
    .client_full         (client_full),
    .client_tail         (client_tail),
    .s0_valid            (s0_valid),
    .s0_client           (s0_client),
    .s0_back_to_back     (s0_back_to_back),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address)
  );

  // datapath
  tcx_context u_context (
    .clk_root         (clk_root),
    .rst              (rst),
    .scan_en          (scan_en),
    .s0_valid         (s0_valid),
    .s0_client        (s0_client),
    .s0_back_to_back  (s0_back_to_back),
    .s1_blocks        (buffer_read_data[259:0]),
    .s1_lanes         (buffer_read_data[262:260]),
    .restart_valid    (restart_valid),
    .restart_client   (restart_client),
    .s3_valid         (s3_valid),
    .s3_client        (s3_client),
    .s3_residue       (s3_residue),
    .s3_residue_count (s3_residue_count),
    .s3_position      (s3_position),
    .s5_valid         (s5_valid),
    .s5_client        (s5_client),
    .s5_crc           (s5_crc),
    .s2_valid         (s2_valid),
    .s2_reserved      (s2_reserved),
    .s2_client        (s2_client),
    .s2_back_to_back  (s2_back_to_back),
    .s2_held          (s2_held),
    .s2_held_count    (s2_held_count),
    .s2_position      (s2_position),
    .s2_blocks        (s2_blocks),
    .s2_lanes         (s2_lanes),
    .s2_crc_memory    (s2_crc_memory),
    .context_busy     (context_busy)
  );

  tcx_transcoder u_transcoder (
    .clk_root         (clk_root),
    .rst              (rst),
    .scan_en          (scan_en),
    .restart_valid    (restart_valid),
    .restart_client   (restart_client),
    .s2_valid         (s2_valid),
    .s2_reserved      (s2_reserved),
    .s2_client        (s2_client),
    .s2_back_to_back  (s2_back_to_back),
    .s2_held          (s2_held),
    .s2_held_count    (s2_held_count),
    .s2_position      (s2_position),
    .s2_blocks        (s2_blocks),
    .s2_lanes         (s2_lanes),
    .s2_crc_memory    (s2_crc_memory),
    .context_busy     (context_busy),
    .s3_valid         (s3_valid),
    .s3_client        (s3_client),
    .s3_residue       (s3_residue),
    .s3_residue_count (s3_residue_count),
    .s3_position      (s3_position),
    .credit_release   (credit_release),
    .s4_valid         (s4_valid),
    .s4_block         (s4_block),
    .s4_client        (s4_client),
    .s4_position      (s4_position),
    .s4_crc_memory    (s4_crc_memory),
    .transcoder_busy  (transcoder_busy)
  );

  tcx_crc u_crc (
    .clk_root        (clk_root),
    .rst             (rst),
    .scan_en         (scan_en),
    .s4_valid        (s4_valid),
    .s4_block        (s4_block),
    .s4_client       (s4_client),
    .s4_position     (s4_position),
    .s4_crc_memory   (s4_crc_memory),
    .transcoder_busy (transcoder_busy),
    .s5_valid        (s5_valid),
    .s5_block        (s5_block),
    .s5_client       (s5_client),
    .s5_crc          (s5_crc),
    .s5_last         (s5_last),
    .crc_busy        (crc_busy)
  );

  tcx_egress u_egress (
    .clk               (clk),
    .clk_root          (clk_root),
    .rst               (rst),
    .scan_en           (scan_en),
    .s5_valid          (s5_valid),
    .s5_block          (s5_block),
    .s5_client         (s5_client),
    .s5_crc            (s5_crc),
    .s5_last           (s5_last),
    .crc_busy          (crc_busy),
    .s0_valid          (s0_valid),
    .credit_release    (credit_release),
    .egr_credit        (egr_credit),
    .credit_load_valid (credit_load_valid),
    .credit_load_value (credit_load_value),
    .egr_valid         (egr_valid),
    .egr_block         (egr_block),
    .egr_crc           (egr_crc),
    .egr_client        (egr_client),
    .egr_last          (egr_last),
    .tx_event_valid    (tx_event_valid),
    .tx_event_client   (tx_event_client),
    .credit_available  (credit_available),
    .credit_count      (credit_count),
    .pipeline_busy     (pipeline_busy)
  );

  // counters and registers
  tcx_counters u_counters (
    .clk_root            (clk_root),
    .rst                 (rst),
    .scan_en             (scan_en),
    .event_valid         (event_valid),
    .event_client_onehot (event_client_onehot),
    .event_rx_blocks     (event_rx_blocks),
    .event_header_errors (event_header_errors),
    .event_type_errors   (event_type_errors),
    .event_dropped       (event_dropped),
    .event_lane_error    (event_lane_error),
    .event_unprovisioned (event_unprovisioned),
    .tx_event_valid      (tx_event_valid),
    .tx_event_client     (tx_event_client),
    .restart_onehot      (restart_onehot),
    .snapshot_request    (snapshot_request),
    .snapshot_done       (snapshot_done),
    .snapshot_valid      (snapshot_valid),
    .snapshot_client     (snapshot_client),
    .snapshot_counters   (snapshot_counters),
    .unprovisioned_clear (unprovisioned_clear),
    .unprovisioned_words (unprovisioned_words),
    .counters_busy       (counters_busy)
  );

  tcx_regs #(
    .CAL_DEPTH (CAL_DEPTH)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_read_data     (access_read_data),
    .cal_switch_write     (cal_switch_write),
    .cal_length_write     (cal_length_write),
    .cal_length_value     (cal_length_value),
    .cal_entry_write      (cal_entry_write),
    .cal_entry_index      (cal_entry_index),
    .cal_entry_client     (cal_entry_client),
    .cal_entry_dedicated  (cal_entry_dedicated),
    .active_bank          (active_bank),
    .switch_pending       (switch_pending),
    .active_length        (active_length),
    .inactive_length      (inactive_length),
    .entry_read_client    (entry_read_client),
    .entry_read_dedicated (entry_read_dedicated),
    .credit_load_valid    (credit_load_valid),
    .credit_load_value    (credit_load_value),
    .credit_count         (credit_count),
    .restart_valid        (restart_valid),
    .restart_client       (restart_client),
    .restart_onehot       (restart_onehot),
    .config_enable        (config_enable),
    .config_base          (config_base),
    .config_size          (config_size),
    .config_read_enable   (config_read_enable),
    .config_read_base     (config_read_base),
    .config_read_size     (config_read_size),
    .snapshot_request     (snapshot_request),
    .snapshot_done        (snapshot_done),
    .snapshot_valid       (snapshot_valid),
    .snapshot_client      (snapshot_client),
    .snapshot_counters    (snapshot_counters),
    .unprovisioned_clear  (unprovisioned_clear),
    .unprovisioned_words  (unprovisioned_words)
  );

  // control ring
  tcx_ring_cdc u_ring_cdc (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_start         (ring_start),
    .ring_start_write   (ring_start_write),
    .ring_start_address (ring_start_address),
    .ring_start_data    (ring_start_data),
    .ring_idle          (link_idle),
    .ring_core_ready    (ring_core_ready),
    .ring_done          (ring_done),
    .ring_done_error    (ring_done_error),
    .ring_done_data     (ring_done_data),
    .ring_abandoned     (ring_abandoned),
    .ring_switch_pending (ring_switch_pending),
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .access_pending     (access_pending),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .switch_pending     (switch_pending)
  );

  tcx_ring #(
    .CAL_DEPTH (CAL_DEPTH)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .link_idle      (link_idle),
    .core_ready     (ring_core_ready),
    .done           (ring_done),
    .done_error     (ring_done_error),
    .done_data      (ring_done_data),
    .abandoned      (ring_abandoned),
    .switch_pending (ring_switch_pending),
    .start          (ring_start),
    .start_write    (ring_start_write),
    .start_address  (ring_start_address),
    .start_data     (ring_start_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
