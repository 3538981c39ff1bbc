module eq_acc
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // gradients
  input  logic                    grad_valid,
  input  logic                    grad_parity,
  input  logic [5:0]              grad_phase,
  input  logic [3*TERMS-1:0]      grad_terms,
  input  logic                    grad_single,
  input  logic                    grad_double,

  // blocks
  input  logic                    block_start,
  input  logic                    block_parity,
  input  logic                    block_done,
  input  logic                    block_done_parity,

  // readout
  input  logic                    acc_rd_en,
  input  logic [RD_ADDR_BITS-1:0] acc_rd_addr,
  output logic [FIELD_BITS-1:0]   acc_rd_data,
  output logic                    acc_rd_valid,
  output logic                    acc_swapped,

  // memory test
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  output logic                    clear_done,
  output logic                    test_hold
);

  localparam int RECORD_BITS = 3 * TERMS + 2;
  localparam int COUNT_BASE = FIELD_BITS * TERMS;
  localparam int USED_BITS = COUNT_BASE + 2 * COUNT_BITS;
  localparam logic signed [FIELD_BITS-1:0] FIELD_MAX = {1'b0, {(FIELD_BITS-1){1'b1}}};
  localparam logic signed [FIELD_BITS-1:0] FIELD_MIN = {1'b1, {(FIELD_BITS-1){1'b0}}};

  logic                    read_enable;
  logic [RD_ADDR_BITS-1:0] read_address;
  logic                    bist_select;
  logic                    read_slot;
  logic                    clearing;
  logic [5:0]              clear_address;
  logic                    bist_owned;
  logic                    quiet;
  logic [1:0]              blocks_in_flight [2];
  logic                    active_set;
  logic                    swap_pending;
  logic                    old_set_busy;

  logic                    pending_valid;
  logic                    pending_parity;
  logic [5:0]              pending_phase;
  logic [RECORD_BITS-1:0]  pending_record;
  logic                    pending_clk;
  logic                    issue;
  logic [1:0]              gradient_write;
  logic [5:0]              write_phase;
  logic [TERMS-1:0]        write_negative;
  logic [TERMS-1:0]        write_two;
  logic [1:0]              write_counts;
  logic                    write_clk;
  logic [USED_BITS-1:0]    old_word;
  logic [WORD_BITS-1:0]    sum_word;
  logic [FIELD_BITS-1:0]   field_sum [TERMS];
  logic [COUNT_BITS-1:0]   count_sum [2];

  logic                    read_clear;
  logic                    read_pending;
  logic                    read_set;
  logic [3:0]              read_field;
  logic [USED_BITS-1:0]    read_word;
  logic [FIELD_BITS-1:0]   field_value;
  logic                    data_clk;

  logic                    test_chip_enable;
  logic                    test_write_enable;
  logic [5:0]              test_address;
  logic                    test_write_ones;

  logic                    ram_chip_enable [2];
  logic                    ram_write_enable [2];
  logic [5:0]              ram_address [2];
  logic [WORD_BITS-1:0]    ram_write_data [2];
  logic [WORD_BITS-1:0]    ram_read_data [2];

  // boundary registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      read_enable <= acc_rd_en;
      bist_select <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= acc_rd_addr;
  end

  // read and write slots
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // clear of both srams after reset and after a memory test
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_address == 6'd63;
      if (clearing) begin
        clearing <= clear_address != 6'd63;
        clear_address <= clear_address + 6'd1;
      end else begin
        clearing <= bist_owned && !bist_select;
      end
    end
  end

  // memory test takes the srams at a read slot, with nothing in flight
  assign quiet = !grad_valid && !pending_valid && gradient_write == 2'b00 && blocks_in_flight[0] == 2'd0
                 && blocks_in_flight[1] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_owned <= 1'b0;
    end else if (bist_owned) begin
      bist_owned <= bist_select;
    end else begin
      bist_owned <= bist_select && !clearing && quiet && !read_slot;
    end
  end

  // blocks wait from the test request until the clear after it has ended
  assign test_hold = bist_select || bist_owned || clearing;

  eq_mbist u_mbist (
    .clk              (clk),
    .rst              (rst),
    .run              (bist_owned),
    .read_data_0      (ram_read_data[0]),
    .read_data_1      (ram_read_data[1]),
    .ram_chip_enable  (test_chip_enable),
    .ram_write_enable (test_write_enable),
    .ram_address      (test_address),
    .write_ones       (test_write_ones),
    .done             (bist_done),
    .fail             (bist_fail)
  );

  // blocks in flight per parity
  for (genvar p = 0; p < 2; p++) begin : g_blocks
    logic started;
    logic finished;

    assign started = block_start && block_parity == 1'(p);
    assign finished = block_done && block_done_parity == 1'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        blocks_in_flight[p] <= '0;
      end else begin
        blocks_in_flight[p] <= blocks_in_flight[p] + 2'(started) - 2'(finished);
      end
    end
  end

  // active set and swap
  assign old_set_busy = blocks_in_flight[!active_set] != 2'd0 || (pending_valid && pending_parity != active_set)
                        || gradient_write[!active_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 1'b0;
      swap_pending <= 1'b0;
      acc_swapped <= 1'b0;
    end else begin
      acc_swapped <= swap_pending && !old_set_busy;
      if (block_start && block_parity != active_set) begin
        active_set <= block_parity;
        swap_pending <= 1'b1;
      end else if (!old_set_busy) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // gradient waiting for a read slot
  assign issue = pending_valid && read_slot && !clearing && !bist_owned;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= grad_valid || (pending_valid && !issue);
    end
  end

  eq_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (grad_valid),
    .test_mode (test_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_parity <= grad_parity;
    pending_phase <= grad_phase;
    pending_record <= {grad_double, grad_single, grad_terms};
  end

  // read issued, increment held for the write slot
  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_write <= 2'b00;
    end else begin
      gradient_write[0] <= issue && !pending_parity;
      gradient_write[1] <= issue && pending_parity;
    end
  end

  eq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // each term is decoded here into its sign and size, so the write slot only flips bits
  always_ff @(posedge write_clk) begin
    write_phase <= pending_phase;
    for (int t = 0; t < TERMS; t++) begin
      write_negative[t] <= pending_record[3*t+2];
      write_two[t] <= !pending_record[3*t];
    end
    write_counts <= pending_record[3*TERMS +: 2];
  end

  // saturating adds from rd_out straight to wd_in
  assign old_word = gradient_write[1] ? ram_read_data[1][USED_BITS-1:0] : ram_read_data[0][USED_BITS-1:0];

  // a step of +-1 or +-2 flips the bits up to the first one that stops the carry or borrow
  for (genvar f = 0; f < TERMS; f++) begin : g_field
    logic [FIELD_BITS-1:0] old_value;
    logic [FIELD_BITS-1:0] propagate;
    logic [FIELD_BITS-1:0] flip;
    logic                  overflow;

    assign old_value = old_word[FIELD_BITS*f +: FIELD_BITS];
    assign propagate = old_value ^ {FIELD_BITS{write_negative[f]}};
    assign flip[0] = !write_two[f];
    assign flip[1] = write_two[f] || propagate[0];
    for (genvar i = 2; i < FIELD_BITS; i++) begin : g_flip
      assign flip[i] = flip[1] && (&propagate[i-1:1]);
    end
    assign overflow = flip[FIELD_BITS-1] && !propagate[FIELD_BITS-1];
    assign field_sum[f] = overflow ? (write_negative[f] ? FIELD_MIN : FIELD_MAX) : old_value ^ flip;
  end

  for (genvar c = 0; c < 2; c++) begin : g_count
    logic [COUNT_BITS-1:0] old_count;
    logic [COUNT_BITS-1:0] flip;

    assign old_count = old_word[COUNT_BASE+COUNT_BITS*c +: COUNT_BITS];
    assign flip[0] = write_counts[c];
    for (genvar i = 1; i < COUNT_BITS; i++) begin : g_flip
      assign flip[i] = write_counts[c] && (&old_count[i-1:0]);
    end
    assign count_sum[c] = flip[COUNT_BITS-1] && old_count[COUNT_BITS-1] ? old_count : old_count ^ flip;
  end

  always_comb begin
    sum_word = '0;
    for (int f = 0; f < TERMS; f++) begin
      sum_word[FIELD_BITS*f +: FIELD_BITS] = field_sum[f];
    end
    sum_word[COUNT_BASE +: COUNT_BITS] = count_sum[0];
    sum_word[COUNT_BASE+COUNT_BITS +: COUNT_BITS] = count_sum[1];
  end

  // readout of the idle set
  assign read_clear = read_address[RD_ADDR_BITS-1:6] == 4'(CLEAR_FIELD);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      acc_rd_valid <= 1'b0;
    end else begin
      read_pending <= read_enable && !read_clear;
      acc_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= !active_set;
    read_field <= read_address[RD_ADDR_BITS-1:6];
  end

  assign read_word = read_set ? ram_read_data[1][USED_BITS-1:0] : ram_read_data[0][USED_BITS-1:0];

  always_comb begin
    field_value = '0;
    for (int f = 0; f < TERMS; f++) begin
      if (read_field == 4'(f)) begin
        field_value = read_word[FIELD_BITS*f +: FIELD_BITS];
      end
    end
    if (read_field == 4'(TERMS)) begin
      field_value = FIELD_BITS'(read_word[COUNT_BASE +: COUNT_BITS]);
    end
    if (read_field == 4'(TERMS + 1)) begin
      field_value = FIELD_BITS'(read_word[COUNT_BASE+COUNT_BITS +: COUNT_BITS]);
    end
  end

  // the data register returns to zero after each field, then stops
  eq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (rst || read_pending || acc_rd_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst || !read_pending) begin
      acc_rd_data <= '0;
    end else begin
      acc_rd_data <= field_value;
    end
  end

  // sram ports: clear, memory test, gradient write, gradient read, readout
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_chip_enable[s] = 1'b0;
      ram_write_enable[s] = 1'b0;
      ram_address[s] = read_address[5:0];
      if (clearing) begin
        ram_chip_enable[s] = 1'b1;
        ram_write_enable[s] = 1'b1;
        ram_address[s] = clear_address;
      end else if (bist_owned) begin
        ram_chip_enable[s] = test_chip_enable;
        ram_write_enable[s] = test_write_enable;
        ram_address[s] = test_address;
      end else if (gradient_write[s]) begin
        ram_chip_enable[s] = 1'b1;
        ram_write_enable[s] = 1'b1;
        ram_address[s] = write_phase;
      end else if (issue && pending_parity == 1'(s)) begin
        ram_chip_enable[s] = 1'b1;
        ram_address[s] = pending_phase;
      end else if (read_enable && active_set != 1'(s)) begin
        ram_chip_enable[s] = 1'b1;
        ram_write_enable[s] = read_clear;
      end
      ram_write_data[s] = gradient_write[s] ? sum_word : {WORD_BITS{test_write_ones}};
    end
  end

  eq_acc_ram u_ram0 (
    .clk          (clk),
    .chip_enable  (ram_chip_enable[0] && !test_mode),
    .write_enable (ram_write_enable[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  eq_acc_ram u_ram1 (
    .clk          (clk),
    .chip_enable  (ram_chip_enable[1] && !test_mode),
    .write_enable (ram_write_enable[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  // The checks below start once a reset has been seen: a gate-level run starts every register at
  // random, and before the first reset neither the state nor $past means anything.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  // a gradient is written to the sram and word that it read
  for (genvar s = 0; s < 2; s++) begin : g_write_check
    write_matches_read: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      (!gradient_write[s] || (ram_chip_enable[s] && ram_write_enable[s] && ram_address[s] == $past(ram_address[s])
                              && $past(ram_chip_enable[s] && !ram_write_enable[s]))));
  end

  // one-deep wait never overruns
  pending_not_lost: assert property (@(posedge clk) disable iff (rst || !reset_seen) (!grad_valid || !pending_valid || issue));
`endif

endmodule
