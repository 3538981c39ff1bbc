module eq_engine
  import eq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [ENGINE_CHAINS-1:0]        scan_in,
  output logic [ENGINE_CHAINS-1:0]        scan_out,

  // broadcast
  input  logic                            bcast_valid,
  input  logic [BUS_BITS-1:0]             bcast_data,
  input  logic                            bcast_new,
  input  logic                            bcast_lead,
  input  logic                            bcast_trail,
  input  logic                            bcast_half,
  input  logic [3:0]                      bcast_block,
  input  logic                            bcast_epoch,
  output logic                            bcast_credit,

  // results
  output logic                            res_valid,
  output logic [2*LANES-1:0]              res_data,
  input  logic                            res_pop,

  // taps
  input  logic                            tap_write,
  input  logic                            tap_bank,
  input  logic [COEF_BITS*FFE_TAPS-1:0]   tap_coef,
  input  logic [COEF_BITS-1:0]            tap_h1,
  input  logic [LEVEL_BITS-1:0]           tap_level,
  input  logic [7:0]                      tap_threshold,

  // accumulator readout
  input  logic                            acc_rd_en,
  input  logic [RD_ADDR_BITS-1:0]         acc_rd_addr,
  output logic [FIELD_BITS-1:0]           acc_rd_data,
  output logic                            acc_rd_valid,
  output logic                            acc_swapped,

  // memory test
  input  logic                            bist_start,
  output logic                            bist_done,
  output logic                            bist_fail
);

  localparam int SPAN_BITS = (WINDOW + FFE_TAPS - 1) * SAMPLE_BITS;

  assign scan_out = '0;

  // reset boundary register
  logic engine_rst;

  always_ff @(posedge clk) begin
    engine_rst <= rst;
  end

  // input buffers and block scheduling
  logic                   clear_done;
  logic                   test_hold;
  logic                   bank_free;
  logic                   start;
  logic                   start_parity;
  logic                   block_start;
  logic [3:0]             block_number;
  logic                   block_parity;
  logic                   window_valid;
  logic [4:0]             window_index;
  logic [SPAN_BITS-1:0]   window_samples;

  eq_in_buf u_in_buf (
    .clk            (clk),
    .rst            (engine_rst),
    .test_mode      (test_mode),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_new      (bcast_new),
    .bcast_lead     (bcast_lead),
    .bcast_trail    (bcast_trail),
    .bcast_half     (bcast_half),
    .bcast_block    (bcast_block),
    .bcast_epoch    (bcast_epoch),
    .bcast_credit   (bcast_credit),
    .clear_done     (clear_done),
    .test_hold      (test_hold),
    .bank_free      (bank_free),
    .start          (start),
    .start_parity   (start_parity),
    .block_start    (block_start),
    .block_number   (block_number),
    .block_parity   (block_parity),
    .window_valid   (window_valid),
    .window_index   (window_index),
    .window_samples (window_samples)
  );

  // tap banks
  logic [COEF_BITS*FFE_TAPS-1:0]  block_coef;
  logic [COEF_BITS-1:0]           block_h1;
  logic [LEVEL_BITS-1:0]          block_level;
  logic [7:0]                     block_threshold;

  eq_tap_bank u_tap_bank (
    .clk             (clk),
    .rst             (engine_rst),
    .test_mode       (test_mode),
    .tap_write       (tap_write),
    .tap_bank        (tap_bank),
    .tap_coef        (tap_coef),
    .tap_h1          (tap_h1),
    .tap_level       (tap_level),
    .tap_threshold   (tap_threshold),
    .start           (start),
    .start_parity    (start_parity),
    .block_coef      (block_coef),
    .block_h1        (block_h1),
    .block_level     (block_level),
    .block_threshold (block_threshold)
  );

  // equalizer datapath
  logic                          equalized_valid;
  logic [4:0]                    equalized_index;
  logic [WINDOW*SOFT_BITS-1:0]   equalized;

  eq_ffe u_ffe (
    .clk            (clk),
    .rst            (engine_rst),
    .test_mode      (test_mode),
    .window_valid   (window_valid),
    .window_index   (window_index),
    .window_samples (window_samples),
    .block_coef     (block_coef),
    .equalized_valid     (equalized_valid),
    .equalized_index     (equalized_index),
    .equalized           (equalized)
  );

  logic                          slice_valid;
  logic [4:0]                    slice_index;
  logic [2*WINDOW-1:0]           decision;
  logic [1:0]                    decision_entry;
  logic [WINDOW*ERROR_BITS-1:0]  error;

  eq_dfe u_dfe (
    .clk            (clk),
    .rst            (engine_rst),
    .test_mode      (test_mode),
    .equalized_valid     (equalized_valid),
    .equalized_index     (equalized_index),
    .equalized           (equalized),
    .block_h1       (block_h1),
    .block_level    (block_level),
    .slice_valid    (slice_valid),
    .slice_index    (slice_index),
    .decision       (decision),
    .decision_entry (decision_entry),
    .error          (error)
  );

  logic                          event_valid;
  logic [4:0]                    event_index;
  logic [2*WINDOW-1:0]           event_decision;
  logic [1:0]                    event_entry;
  logic [WINDOW-1:0]             event_positive;
  logic                          event_single;
  logic                          event_double;
  logic [2*WINDOW-1:0]           corrected;

  eq_eepp u_eepp (
    .clk             (clk),
    .rst             (engine_rst),
    .test_mode       (test_mode),
    .slice_valid     (slice_valid),
    .slice_index     (slice_index),
    .decision        (decision),
    .decision_entry  (decision_entry),
    .error           (error),
    .block_h1        (block_h1),
    .block_level     (block_level),
    .block_threshold (block_threshold),
    .event_valid     (event_valid),
    .event_index     (event_index),
    .event_decision  (event_decision),
    .event_entry     (event_entry),
    .event_positive  (event_positive),
    .event_single    (event_single),
    .event_double    (event_double),
    .corrected       (corrected)
  );

  // decisions out
  eq_out_buf u_out_buf (
    .clk         (clk),
    .rst         (engine_rst),
    .test_mode   (test_mode),
    .block_start (block_start),
    .bank_free   (bank_free),
    .event_valid (event_valid),
    .event_index (event_index),
    .corrected   (corrected),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pop     (res_pop)
  );

  // gradients and accumulators
  logic                  grad_valid;
  logic                  grad_parity;
  logic [5:0]            grad_phase;
  logic [3*TERMS-1:0]    grad_terms;
  logic                  grad_single;
  logic                  grad_double;
  logic                  block_done;
  logic                  block_done_parity;

  eq_grad u_grad (
    .clk               (clk),
    .rst               (engine_rst),
    .test_mode         (test_mode),
    .window_valid      (window_valid),
    .window_index      (window_index),
    .window_samples    (window_samples),
    .block_number      (block_number),
    .block_parity      (block_parity),
    .event_valid       (event_valid),
    .event_index       (event_index),
    .event_decision    (event_decision),
    .event_entry       (event_entry),
    .event_positive    (event_positive),
    .event_single      (event_single),
    .event_double      (event_double),
    .grad_valid        (grad_valid),
    .grad_parity       (grad_parity),
    .grad_phase        (grad_phase),
    .grad_terms        (grad_terms),
    .grad_single       (grad_single),
    .grad_double       (grad_double),
    .block_done        (block_done),
    .block_done_parity (block_done_parity)
  );

  eq_acc u_acc (
    .clk               (clk),
    .rst               (engine_rst),
    .test_mode         (test_mode),
    .grad_valid        (grad_valid),
    .grad_parity       (grad_parity),
    .grad_phase        (grad_phase),
    .grad_terms        (grad_terms),
    .grad_single       (grad_single),
    .grad_double       (grad_double),
    .block_start       (block_start),
    .block_parity      (block_parity),
    .block_done        (block_done),
    .block_done_parity (block_done_parity),
    .acc_rd_en         (acc_rd_en),
    .acc_rd_addr       (acc_rd_addr),
    .acc_rd_data       (acc_rd_data),
    .acc_rd_valid      (acc_rd_valid),
    .acc_swapped       (acc_swapped),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .clear_done        (clear_done),
    .test_hold         (test_hold)
  );

endmodule
