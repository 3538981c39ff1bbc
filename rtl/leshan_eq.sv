module leshan_eq
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // samples from the gearbox
  input  logic                   adc_valid,
  input  logic [BUS_BITS-1:0]    adc_data,

  // decisions to the fec
  output logic                   fec_valid,
  output logic [2*LANES-1:0]     fec_data,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  logic                          rst;
  logic                          return_rst;
  logic                          ring_rst;
  logic [ENGINES-1:0]            engine_rst;
  logic                          test_mode;

  // broadcast
  logic [ENGINES-1:0]            bcast_valid;
  logic [BUS_BITS-1:0]           bcast_data [ENGINES];
  logic [ENGINES-1:0]            bcast_new;
  logic [ENGINES-1:0]            bcast_lead;
  logic [ENGINES-1:0]            bcast_trail;
  logic [ENGINES-1:0]            bcast_half;
  logic [3:0]                    bcast_block [ENGINES];
  logic [ENGINES-1:0]            bcast_epoch;
  logic [ENGINES-1:0]            bcast_credit;

  // results
  logic [ENGINES-1:0]            res_valid;
  logic [2*LANES-1:0]            res_data [ENGINES];
  logic [ENGINES-1:0]            res_pop;

  // taps
  logic [ENGINES-1:0]            tap_write;
  logic [ENGINES-1:0]            tap_bank;
  logic [COEF_BITS*FFE_TAPS-1:0] tap_coef [ENGINES];
  logic [COEF_BITS-1:0]          tap_h1 [ENGINES];
  logic [LEVEL_BITS-1:0]         tap_level [ENGINES];
  logic [7:0]                    tap_threshold [ENGINES];

  // accumulator readout
  logic [ENGINES-1:0]            acc_rd_en;
  logic [RD_ADDR_BITS-1:0]       acc_rd_addr [ENGINES];
  logic [FIELD_BITS-1:0]         acc_rd_data [ENGINES];
  logic [ENGINES-1:0]            acc_swapped;

  // memory test
  logic [ENGINES-1:0]            bist_start;
  logic [ENGINES-1:0]            bist_done;
  logic [ENGINES-1:0]            bist_fail;

  // distributor and collector
  logic                          order_valid;
  logic [2:0]                    order_engine;
  logic                          order_pop;
  logic                          drained;
  logic [ENGINES-1:0]            credit_returned;
  logic                          drop_flag;
  logic [15:0]                   drop_count;
  logic [31:0]                   block_count;

  // core registers
  logic [4:0]                    epoch_log2;
  logic                          dispatch_hold;
  logic                          credit_clear;
  logic                          drop_clear;
  logic                          adapt;
  logic                          readout_hold;
  logic                          readout_busy;
  logic                          readout_due;
  logic [FFE_TAPS-1:0]           coef_write;
  logic                          h1_write;
  logic                          level_write;
  logic                          threshold_write;
  logic [COEF_BITS*FFE_TAPS-1:0] coef;
  logic [COEF_BITS-1:0]          h1;
  logic [LEVEL_BITS-1:0]         level;
  logic [7:0]                    threshold;
  logic [31:0]                   epoch_sum [FIELDS];
  logic [15:0]                   epoch_count;

  // ring
  logic                          bridge_start;
  logic                          bridge_write;
  logic [6:0]                    bridge_address;
  logic [7:0]                    bridge_write_data;
  logic                          bridge_done;
  logic                          bridge_error;
  logic [31:0]                   bridge_read_data;
  logic                          access;
  logic                          access_write;
  logic [6:0]                    access_address;
  logic [7:0]                    access_write_data;
  logic [31:0]                   access_read_data;
  logic                          access_error;
  logic                          control_write;
  logic                          control_data;

  eq_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rst        (rst),
    .return_rst (return_rst),
    .ring_rst   (ring_rst),
    .engine_rst (engine_rst)
  );

  eq_dist u_dist (
    .clk             (clk),
    .rst             (rst),
    .return_rst      (return_rst),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .epoch_log2      (epoch_log2),
    .dispatch_hold   (dispatch_hold),
    .credit_clear    (credit_clear),
    .drop_clear      (drop_clear),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .bcast_new       (bcast_new),
    .bcast_lead      (bcast_lead),
    .bcast_trail     (bcast_trail),
    .bcast_half      (bcast_half),
    .bcast_block     (bcast_block),
    .bcast_epoch     (bcast_epoch),
    .bcast_credit    (bcast_credit),
    .order_valid     (order_valid),
    .order_engine    (order_engine),
    .order_pop       (order_pop),
    .drained         (drained),
    .credit_returned (credit_returned),
    .drop_flag       (drop_flag),
    .drop_count      (drop_count),
    .block_count     (block_count)
  );

  eq_coll u_coll (
    .clk          (clk),
    .rst          (rst),
    .return_rst   (return_rst),
    .order_valid  (order_valid),
    .order_engine (order_engine),
    .order_pop    (order_pop),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_pop      (res_pop),
    .fec_valid    (fec_valid),
    .fec_data     (fec_data)
  );

  eq_adapt u_adapt (
    .clk             (clk),
    .rst             (rst),
    .return_rst      (return_rst),
    .test_mode       (test_mode),
    .adapt           (adapt),
    .readout_hold    (readout_hold),
    .coef_write      (coef_write),
    .h1_write        (h1_write),
    .level_write     (level_write),
    .threshold_write (threshold_write),
    .write_data      (access_write_data),
    .readout_busy    (readout_busy),
    .readout_due     (readout_due),
    .coef            (coef),
    .h1              (h1),
    .level           (level),
    .threshold       (threshold),
    .epoch_sum       (epoch_sum),
    .epoch_count     (epoch_count),
    .acc_swapped     (acc_swapped),
    .acc_rd_data     (acc_rd_data),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_addr     (acc_rd_addr),
    .tap_write       (tap_write),
    .tap_bank        (tap_bank),
    .tap_coef        (tap_coef),
    .tap_h1          (tap_h1),
    .tap_level       (tap_level),
    .tap_threshold   (tap_threshold)
  );

  eq_csr u_csr (
    .clk             (clk),
    .rst             (rst),
    .access          (access),
    .write           (access_write),
    .address         (access_address),
    .write_data      (access_write_data[4:0]),
    .read_data       (access_read_data),
    .error           (access_error),
    .epoch_log2      (epoch_log2),
    .dispatch_hold   (dispatch_hold),
    .credit_clear    (credit_clear),
    .drop_clear      (drop_clear),
    .drop_flag       (drop_flag),
    .drop_count      (drop_count),
    .block_count     (block_count),
    .drained         (drained),
    .credit_returned (credit_returned),
    .adapt           (adapt),
    .readout_hold    (readout_hold),
    .coef_write      (coef_write),
    .h1_write        (h1_write),
    .level_write     (level_write),
    .threshold_write (threshold_write),
    .readout_busy    (readout_busy),
    .readout_due     (readout_due),
    .coef            (coef),
    .h1              (h1),
    .level           (level),
    .threshold       (threshold),
    .epoch_sum       (epoch_sum),
    .epoch_count     (epoch_count),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  eq_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_done       (bridge_done),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data),
    .control_write     (control_write),
    .control_data      (control_data),
    .test_mode         (test_mode)
  );

  eq_ring_bridge u_ring_bridge (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .start           (bridge_start),
    .write           (bridge_write),
    .address         (bridge_address),
    .write_data      (bridge_write_data),
    .done            (bridge_done),
    .error           (bridge_error),
    .read_data       (bridge_read_data),
    .clk             (clk),
    .rst             (rst),
    .access          (access),
    .core_write      (access_write),
    .core_address    (access_address),
    .core_write_data (access_write_data),
    .core_read_data  (access_read_data),
    .core_error      (access_error)
  );

  eq_dft_ctrl u_dft_ctrl (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .scan_en    (scan_en),
    .write      (control_write),
    .write_data (control_data),
    .test_mode  (test_mode)
  );

  // engines, west far to east far

  eq_engine u_engine0 (
    .clk           (clk),
    .rst           (engine_rst[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .bcast_valid   (bcast_valid[0]),
    .bcast_data    (bcast_data[0]),
    .bcast_new     (bcast_new[0]),
    .bcast_lead    (bcast_lead[0]),
    .bcast_trail   (bcast_trail[0]),
    .bcast_half    (bcast_half[0]),
    .bcast_block   (bcast_block[0]),
    .bcast_epoch   (bcast_epoch[0]),
    .bcast_credit  (bcast_credit[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_pop       (res_pop[0]),
    .tap_write     (tap_write[0]),
    .tap_bank      (tap_bank[0]),
    .tap_coef      (tap_coef[0]),
    .tap_h1        (tap_h1[0]),
    .tap_level     (tap_level[0]),
    .tap_threshold (tap_threshold[0]),
    .acc_rd_en     (acc_rd_en[0]),
    .acc_rd_addr   (acc_rd_addr[0]),
    .acc_rd_data   (acc_rd_data[0]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[0]),
    .bist_start    (bist_start[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0])
  );

  eq_engine u_engine1 (
    .clk           (clk),
    .rst           (engine_rst[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .bcast_valid   (bcast_valid[1]),
    .bcast_data    (bcast_data[1]),
    .bcast_new     (bcast_new[1]),
    .bcast_lead    (bcast_lead[1]),
    .bcast_trail   (bcast_trail[1]),
    .bcast_half    (bcast_half[1]),
    .bcast_block   (bcast_block[1]),
    .bcast_epoch   (bcast_epoch[1]),
    .bcast_credit  (bcast_credit[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_pop       (res_pop[1]),
    .tap_write     (tap_write[1]),
    .tap_bank      (tap_bank[1]),
    .tap_coef      (tap_coef[1]),
    .tap_h1        (tap_h1[1]),
    .tap_level     (tap_level[1]),
    .tap_threshold (tap_threshold[1]),
    .acc_rd_en     (acc_rd_en[1]),
    .acc_rd_addr   (acc_rd_addr[1]),
    .acc_rd_data   (acc_rd_data[1]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[1]),
    .bist_start    (bist_start[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1])
  );

  eq_engine u_engine2 (
    .clk           (clk),
    .rst           (engine_rst[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .bcast_valid   (bcast_valid[2]),
    .bcast_data    (bcast_data[2]),
    .bcast_new     (bcast_new[2]),
    .bcast_lead    (bcast_lead[2]),
    .bcast_trail   (bcast_trail[2]),
    .bcast_half    (bcast_half[2]),
    .bcast_block   (bcast_block[2]),
    .bcast_epoch   (bcast_epoch[2]),
    .bcast_credit  (bcast_credit[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_pop       (res_pop[2]),
    .tap_write     (tap_write[2]),
    .tap_bank      (tap_bank[2]),
    .tap_coef      (tap_coef[2]),
    .tap_h1        (tap_h1[2]),
    .tap_level     (tap_level[2]),
    .tap_threshold (tap_threshold[2]),
    .acc_rd_en     (acc_rd_en[2]),
    .acc_rd_addr   (acc_rd_addr[2]),
    .acc_rd_data   (acc_rd_data[2]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[2]),
    .bist_start    (bist_start[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2])
  );

  eq_engine u_engine3 (
    .clk           (clk),
    .rst           (engine_rst[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .bcast_valid   (bcast_valid[3]),
    .bcast_data    (bcast_data[3]),
    .bcast_new     (bcast_new[3]),
    .bcast_lead    (bcast_lead[3]),
    .bcast_trail   (bcast_trail[3]),
    .bcast_half    (bcast_half[3]),
    .bcast_block   (bcast_block[3]),
    .bcast_epoch   (bcast_epoch[3]),
    .bcast_credit  (bcast_credit[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_pop       (res_pop[3]),
    .tap_write     (tap_write[3]),
    .tap_bank      (tap_bank[3]),
    .tap_coef      (tap_coef[3]),
    .tap_h1        (tap_h1[3]),
    .tap_level     (tap_level[3]),
    .tap_threshold (tap_threshold[3]),
    .acc_rd_en     (acc_rd_en[3]),
    .acc_rd_addr   (acc_rd_addr[3]),
    .acc_rd_data   (acc_rd_data[3]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[3]),
    .bist_start    (bist_start[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3])
  );

  eq_engine u_engine4 (
    .clk           (clk),
    .rst           (engine_rst[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .bcast_valid   (bcast_valid[4]),
    .bcast_data    (bcast_data[4]),
    .bcast_new     (bcast_new[4]),
    .bcast_lead    (bcast_lead[4]),
    .bcast_trail   (bcast_trail[4]),
    .bcast_half    (bcast_half[4]),
    .bcast_block   (bcast_block[4]),
    .bcast_epoch   (bcast_epoch[4]),
    .bcast_credit  (bcast_credit[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .res_pop       (res_pop[4]),
    .tap_write     (tap_write[4]),
    .tap_bank      (tap_bank[4]),
    .tap_coef      (tap_coef[4]),
    .tap_h1        (tap_h1[4]),
    .tap_level     (tap_level[4]),
    .tap_threshold (tap_threshold[4]),
    .acc_rd_en     (acc_rd_en[4]),
    .acc_rd_addr   (acc_rd_addr[4]),
    .acc_rd_data   (acc_rd_data[4]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[4]),
    .bist_start    (bist_start[4]),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4])
  );

  eq_engine u_engine5 (
    .clk           (clk),
    .rst           (engine_rst[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .bcast_valid   (bcast_valid[5]),
    .bcast_data    (bcast_data[5]),
    .bcast_new     (bcast_new[5]),
    .bcast_lead    (bcast_lead[5]),
    .bcast_trail   (bcast_trail[5]),
    .bcast_half    (bcast_half[5]),
    .bcast_block   (bcast_block[5]),
    .bcast_epoch   (bcast_epoch[5]),
    .bcast_credit  (bcast_credit[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .res_pop       (res_pop[5]),
    .tap_write     (tap_write[5]),
    .tap_bank      (tap_bank[5]),
    .tap_coef      (tap_coef[5]),
    .tap_h1        (tap_h1[5]),
    .tap_level     (tap_level[5]),
    .tap_threshold (tap_threshold[5]),
    .acc_rd_en     (acc_rd_en[5]),
    .acc_rd_addr   (acc_rd_addr[5]),
    .acc_rd_data   (acc_rd_data[5]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[5]),
    .bist_start    (bist_start[5]),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5])
  );

  eq_engine u_engine6 (
    .clk           (clk),
    .rst           (engine_rst[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .bcast_valid   (bcast_valid[6]),
    .bcast_data    (bcast_data[6]),
    .bcast_new     (bcast_new[6]),
    .bcast_lead    (bcast_lead[6]),
    .bcast_trail   (bcast_trail[6]),
    .bcast_half    (bcast_half[6]),
    .bcast_block   (bcast_block[6]),
    .bcast_epoch   (bcast_epoch[6]),
    .bcast_credit  (bcast_credit[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .res_pop       (res_pop[6]),
    .tap_write     (tap_write[6]),
    .tap_bank      (tap_bank[6]),
    .tap_coef      (tap_coef[6]),
    .tap_h1        (tap_h1[6]),
    .tap_level     (tap_level[6]),
    .tap_threshold (tap_threshold[6]),
    .acc_rd_en     (acc_rd_en[6]),
    .acc_rd_addr   (acc_rd_addr[6]),
    .acc_rd_data   (acc_rd_data[6]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[6]),
    .bist_start    (bist_start[6]),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6])
  );

  eq_engine u_engine7 (
    .clk           (clk),
    .rst           (engine_rst[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .bcast_valid   (bcast_valid[7]),
    .bcast_data    (bcast_data[7]),
    .bcast_new     (bcast_new[7]),
    .bcast_lead    (bcast_lead[7]),
    .bcast_trail   (bcast_trail[7]),
    .bcast_half    (bcast_half[7]),
    .bcast_block   (bcast_block[7]),
    .bcast_epoch   (bcast_epoch[7]),
    .bcast_credit  (bcast_credit[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .res_pop       (res_pop[7]),
    .tap_write     (tap_write[7]),
    .tap_bank      (tap_bank[7]),
    .tap_coef      (tap_coef[7]),
    .tap_h1        (tap_h1[7]),
    .tap_level     (tap_level[7]),
    .tap_threshold (tap_threshold[7]),
    .acc_rd_en     (acc_rd_en[7]),
    .acc_rd_addr   (acc_rd_addr[7]),
    .acc_rd_data   (acc_rd_data[7]),
    .acc_rd_valid  (),
    .acc_swapped   (acc_swapped[7]),
    .bist_start    (bist_start[7]),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7])
  );

  // Top chains 32 to 36 are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:ENGINES*ENGINE_CHAINS] = '0;

endmodule
