module eq_in_buf
  import eq_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         test_mode,

  input  logic                                         bcast_valid,
  input  logic [BUS_BITS-1:0]                          bcast_data,
  input  logic                                         bcast_new,
  input  logic                                         bcast_lead,
  input  logic                                         bcast_trail,
  input  logic                                         bcast_half,
  input  logic [3:0]                                   bcast_block,
  input  logic                                         bcast_epoch,
  output logic                                         bcast_credit,

  input  logic                                         clear_done,
  input  logic                                         test_hold,
  input  logic                                         bank_free,

  output logic                                         start,
  output logic                                         start_parity,
  output logic                                         block_start,
  output logic [3:0]                                   block_number,
  output logic                                         block_parity,

  output logic                                         window_valid,
  output logic [4:0]                                   window_index,
  output logic [(WINDOW+FFE_TAPS-1)*SAMPLE_BITS-1:0]   window_samples
);

  localparam int SPAN = WINDOW + FFE_TAPS - 1;
  localparam int REACH = FFE_TAPS - 2;

  logic                beat_valid;
  logic [BUS_BITS-1:0] beat_data;
  logic                beat_new;
  logic                beat_lead;
  logic                beat_trail;
  logic                beat_half;
  logic [3:0]          beat_block;
  logic                beat_epoch;

  // boundary registers
  // they take no reset, because the engine reset is registered as well and a beat in the first cycle
  // after it must be kept
  always_ff @(posedge clk) begin
    beat_valid <= bcast_valid;
    beat_data <= bcast_data;
    beat_new <= bcast_new;
    beat_lead <= bcast_lead;
    beat_trail <= bcast_trail;
    beat_half <= bcast_half;
    beat_block <= bcast_block;
    beat_epoch <= bcast_epoch;
  end

  logic capture_lead;
  logic capture_low;
  logic capture_high;
  logic capture_trail;

  assign capture_lead = beat_valid & beat_lead;
  assign capture_low = beat_valid & beat_new & ~beat_half;
  assign capture_high = beat_valid & beat_new & beat_half;
  assign capture_trail = beat_valid & beat_trail;

  // block buffers, one clock gate per region
  logic       fill_buffer;
  logic [1:0] buffer_used;
  logic [1:0] buffer_full;
  logic [3:0] buffer_block [2];
  logic [1:0] buffer_parity;
  logic [SAMPLE_BITS-1:0] buffer_samples [2][BLOCK_LEN];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic lead_clk;
    logic low_clk;
    logic high_clk;
    logic trail_clk;
    logic [LEAD*SAMPLE_BITS-1:0]  lead_samples;
    logic [LANES*SAMPLE_BITS-1:0] low_samples;
    logic [LANES*SAMPLE_BITS-1:0] high_samples;
    logic [TRAIL*SAMPLE_BITS-1:0] trail_samples;

    eq_clock_gate u_lead_gate (
      .clk       (clk),
      .enable    (capture_lead & (fill_buffer == 1'(b))),
      .test_mode (test_mode),
      .gated_clk (lead_clk)
    );

    eq_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (capture_low & (fill_buffer == 1'(b))),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    eq_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (capture_high & (fill_buffer == 1'(b))),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    eq_clock_gate u_trail_gate (
      .clk       (clk),
      .enable    (capture_trail & (fill_buffer == 1'(b))),
      .test_mode (test_mode),
      .gated_clk (trail_clk)
    );

    always_ff @(posedge lead_clk) begin
      lead_samples <= beat_data[BUS_BITS-1 -: LEAD*SAMPLE_BITS];
    end

    always_ff @(posedge low_clk) begin
      low_samples <= beat_data;
    end

    always_ff @(posedge high_clk) begin
      high_samples <= beat_data;
    end

    always_ff @(posedge trail_clk) begin
      trail_samples <= beat_data[TRAIL*SAMPLE_BITS-1:0];
    end

    for (genvar p = 0; p < BLOCK_LEN; p++) begin : g_position
      if (p < LEAD) begin : g_lead
        assign buffer_samples[b][p] = lead_samples[p*SAMPLE_BITS +: SAMPLE_BITS];
      end else if (p < LEAD + LANES) begin : g_low
        assign buffer_samples[b][p] = low_samples[(p-LEAD)*SAMPLE_BITS +: SAMPLE_BITS];
      end else if (p < LEAD + NEW_SYMBOLS) begin : g_high
        assign buffer_samples[b][p] = high_samples[(p-LEAD-LANES)*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin : g_trail
        assign buffer_samples[b][p] = trail_samples[(p-LEAD-NEW_SYMBOLS)*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // fill side
  always_ff @(posedge clk) begin
    if (capture_lead) begin
      buffer_block[fill_buffer] <= beat_block;
      buffer_parity[fill_buffer] <= beat_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer <= 1'b0;
    end else if (capture_trail) begin
      fill_buffer <= ~fill_buffer;
    end
  end

  // block scheduling
  logic                 reading;
  logic                 next_buffer;
  logic [4:0]           read_window;
  logic [WINDOWS-1:0]   read_select [2];
  logic                 last_window;
  logic                 credit_second;

  assign last_window = read_select[0][WINDOWS-1] | read_select[1][WINDOWS-1];
  assign start = buffer_full[next_buffer] & bank_free & (~reading | last_window) & ~test_hold;
  assign start_parity = buffer_parity[next_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      next_buffer <= 1'b0;
      read_select[0] <= '0;
      read_select[1] <= '0;
      block_start <= 1'b0;
    end else begin
      block_start <= start;
      if (start) begin
        reading <= 1'b1;
        next_buffer <= ~next_buffer;
        read_select[next_buffer] <= WINDOWS'(1);
        read_select[~next_buffer] <= '0;
      end else begin
        if (last_window) begin
          reading <= 1'b0;
        end
        read_select[0] <= read_select[0] << 1;
        read_select[1] <= read_select[1] << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_window <= '0;
      block_number <= buffer_block[next_buffer];
      block_parity <= buffer_parity[next_buffer];
    end else if (reading) begin
      read_window <= read_window + 5'd1;
    end
  end

  // a buffer is used from the lead of its block until its last window is read
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= '0;
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (capture_lead && fill_buffer == 1'(b)) begin
          buffer_used[b] <= 1'b1;
        end else if (last_window && next_buffer != 1'(b)) begin
          buffer_used[b] <= 1'b0;
        end
        if (capture_trail && fill_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (last_window && next_buffer != 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // credits
  // A block that lacked beats when a memory test began stays in its buffer over the test and the
  // clear, so the clear returns credits only for the free buffers.
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_credit <= 1'b0;
      credit_second <= 1'b0;
    end else begin
      bcast_credit <= last_window | (clear_done & ~&buffer_used) | credit_second;
      credit_second <= clear_done & ~|buffer_used;
    end
  end

  // window read
  logic [SAMPLE_BITS-1:0] read_samples [SPAN];

  always_comb begin
    for (int s = 0; s < SPAN; s++) begin
      read_samples[s] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        for (int b = 0; b < 2; b++) begin
          if (WINDOW*w - REACH + s >= 0 && WINDOW*w - REACH + s < BLOCK_LEN) begin
            read_samples[s] |= {SAMPLE_BITS{read_select[b][w]}} & buffer_samples[b][WINDOW*w - REACH + s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    window_index <= read_window;
    for (int s = 0; s < SPAN; s++) begin
      window_samples[s*SAMPLE_BITS +: SAMPLE_BITS] <= read_samples[s];
    end
  end

endmodule
