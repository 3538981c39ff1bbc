module eq_adapt
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          return_rst,
  input  logic                          test_mode,

  // register access
  input  logic                          adapt,
  input  logic                          readout_hold,
  input  logic [FFE_TAPS-1:0]           coef_write,
  input  logic                          h1_write,
  input  logic                          level_write,
  input  logic                          threshold_write,
  input  logic [7:0]                    write_data,
  output logic                          readout_busy,
  output logic                          readout_due,
  output logic [COEF_BITS*FFE_TAPS-1:0] coef,
  output logic [COEF_BITS-1:0]          h1,
  output logic [LEVEL_BITS-1:0]         level,
  output logic [7:0]                    threshold,
  output logic [31:0]                   epoch_sum [FIELDS],
  output logic [15:0]                   epoch_count,

  // engines
  input  logic [ENGINES-1:0]            acc_swapped,
  input  logic [FIELD_BITS-1:0]         acc_rd_data [ENGINES],
  output logic [ENGINES-1:0]            acc_rd_en,
  output logic [RD_ADDR_BITS-1:0]       acc_rd_addr [ENGINES],
  output logic [ENGINES-1:0]            tap_write,
  output logic [ENGINES-1:0]            tap_bank,
  output logic [COEF_BITS*FFE_TAPS-1:0] tap_coef [ENGINES],
  output logic [COEF_BITS-1:0]          tap_h1 [ENGINES],
  output logic [LEVEL_BITS-1:0]         tap_level [ENGINES],
  output logic [7:0]                    tap_threshold [ENGINES]
);

  // Cycles from the read issue register to the summed value at the accumulator input: a far
  // pair crosses 2 stages, answers 3 cycles after its pin and returns through 4 registers; a
  // near pair crosses 1 stage and waits 1 more, so that its own sum meets the far pair's sum.
  localparam int READ_LATENCY = 9;
  localparam int SUM_BITS = 33;
  localparam int PAIR_BITS = FIELD_BITS + 1;
  localparam int HALF_BITS = FIELD_BITS + 2;
  localparam int TOTAL_BITS = FIELD_BITS + 3;
  localparam int CODE_BITS = RD_ADDR_BITS - 6;
  localparam logic [CODE_BITS-1:0] LAST_FIELD = CODE_BITS'(FIELDS - 1);
  localparam logic [CODE_BITS-1:0] CLEAR_CODE = CODE_BITS'(CLEAR_FIELD);

  logic [ENGINES-1:0]         swapped_seen;
  logic [ENGINES-1:0]         swapped;
  logic                       start;
  logic                       busy;
  logic                       issuing;
  logic [5:0]                 phase;
  logic [CODE_BITS-1:0]       field;
  logic                       finish;
  logic [READ_LATENCY-1:0]    tag_valid;
  logic [CODE_BITS-1:0]       tag_field [READ_LATENCY];
  logic                       tag_hit;
  logic [CODE_BITS-1:0]       hit_field;

  logic [HALF_BITS-1:0]       half_sum [2];
  logic [TOTAL_BITS-1:0]      total;
  logic [SUM_BITS-1:0]        sum [FIELDS];
  logic [SUM_BITS-1:0]        sum_selected;
  logic [SUM_BITS-1:0]        sum_next;
  logic [FIELDS-1:0]          sum_clk;
  logic                       epoch_sum_clk;

  logic                       update;
  logic                       bank_write;
  logic                       read_set;

  // swap flags
  always_ff @(posedge clk) begin
    if (return_rst) begin
      swapped <= '0;
    end else if (start) begin
      swapped <= swapped_seen;
    end else begin
      swapped <= swapped | swapped_seen;
    end
  end

  assign readout_due = &swapped;
  assign start = readout_due & ~busy & ~readout_hold;

  // readout sequence: fields 0 to FIELDS-1 of a phase, then its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      phase <= 6'd0;
      field <= '0;
    end else if (start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      phase <= 6'd0;
      field <= '0;
    end else begin
      if (issuing) begin
        if (field == CLEAR_CODE) begin
          field <= '0;
          phase <= phase + 6'd1;
          if (phase == 6'd63) begin
            issuing <= 1'b0;
          end
        end else if (field == LAST_FIELD) begin
          field <= CLEAR_CODE;
        end else begin
          field <= field + 1'b1;
        end
      end
      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  assign readout_busy = busy;

  // tags of the reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], issuing & (field != CLEAR_CODE)};
    end
  end

  always_ff @(posedge clk) begin
    tag_field[0] <= field;
    for (int i = 1; i < READ_LATENCY; i++) begin
      tag_field[i] <= tag_field[i-1];
    end
  end

  assign tag_hit = tag_valid[READ_LATENCY-1];
  assign hit_field = tag_field[READ_LATENCY-1];
  assign finish = busy & ~issuing & (tag_valid == '0);

  // read addresses and tap bus out, sums and swap pulses back
  for (genvar h = 0; h < 2; h++) begin : half
    localparam int NEAR0 = 2 + 2 * h;
    localparam int NEAR1 = 3 + 2 * h;
    localparam int FAR0 = 6 * h;
    localparam int FAR1 = 6 * h + 1;

    logic                          near_rd_en;
    logic [RD_ADDR_BITS-1:0]       near_rd_addr;
    logic                          near_rd_en_wait;
    logic [RD_ADDR_BITS-1:0]       near_rd_addr_wait;
    logic                          far_rd_en;
    logic [RD_ADDR_BITS-1:0]       far_rd_addr;
    logic [FIELD_BITS-1:0]         far_data [2];
    logic [FIELD_BITS-1:0]         near_data [2];
    logic [PAIR_BITS-1:0]          far_sum;
    logic [PAIR_BITS-1:0]          pair_sum;
    logic [HALF_BITS-1:0]          near_sum;

    logic                          near_write;
    logic                          near_bank;
    logic [COEF_BITS*FFE_TAPS-1:0] near_coef;
    logic [COEF_BITS-1:0]          near_h1;
    logic [LEVEL_BITS-1:0]         near_level;
    logic [7:0]                    near_threshold;
    logic                          far_write;
    logic                          far_bank;
    logic [COEF_BITS*FFE_TAPS-1:0] far_coef;
    logic [COEF_BITS-1:0]          far_h1;
    logic [LEVEL_BITS-1:0]         far_level;
    logic [7:0]                    far_threshold;

    logic [1:0]                    near_swapped;
    logic [1:0]                    far_swapped;
    logic [1:0]                    far_swapped_pass;

    // read requests
    always_ff @(posedge clk) begin
      near_rd_en <= issuing;
      near_rd_addr <= {field, phase};
      near_rd_en_wait <= near_rd_en;
      near_rd_addr_wait <= near_rd_addr;
      far_rd_en <= near_rd_en;
      far_rd_addr <= near_rd_addr;
    end

    assign acc_rd_en[NEAR0] = near_rd_en_wait;
    assign acc_rd_en[NEAR1] = near_rd_en_wait;
    assign acc_rd_addr[NEAR0] = near_rd_addr_wait;
    assign acc_rd_addr[NEAR1] = near_rd_addr_wait;
    assign acc_rd_en[FAR0] = far_rd_en;
    assign acc_rd_en[FAR1] = far_rd_en;
    assign acc_rd_addr[FAR0] = far_rd_addr;
    assign acc_rd_addr[FAR1] = far_rd_addr;

    // adder chain, fields sign-extended
    // The engine data is registered at the stage before it is added, because an engine output
    // comes late in its cycle.
    always_ff @(posedge clk) begin
      far_data[0] <= acc_rd_data[FAR0];
      far_data[1] <= acc_rd_data[FAR1];
      near_data[0] <= acc_rd_data[NEAR0];
      near_data[1] <= acc_rd_data[NEAR1];
      far_sum <= {far_data[0][FIELD_BITS-1], far_data[0]}
               + {far_data[1][FIELD_BITS-1], far_data[1]};
      pair_sum <= {near_data[0][FIELD_BITS-1], near_data[0]}
                + {near_data[1][FIELD_BITS-1], near_data[1]};
      near_sum <= {far_sum[PAIR_BITS-1], far_sum} + {pair_sum[PAIR_BITS-1], pair_sum};
    end

    assign half_sum[h] = near_sum;

    // tap bus
    always_ff @(posedge clk) begin
      near_write <= bank_write;
      near_bank <= read_set;
      near_coef <= coef;
      near_h1 <= h1;
      near_level <= level;
      near_threshold <= threshold;
      far_write <= near_write;
      far_bank <= near_bank;
      far_coef <= near_coef;
      far_h1 <= near_h1;
      far_level <= near_level;
      far_threshold <= near_threshold;
    end

    assign tap_write[NEAR0] = near_write;
    assign tap_write[NEAR1] = near_write;
    assign tap_bank[NEAR0] = near_bank;
    assign tap_bank[NEAR1] = near_bank;
    assign tap_coef[NEAR0] = near_coef;
    assign tap_coef[NEAR1] = near_coef;
    assign tap_h1[NEAR0] = near_h1;
    assign tap_h1[NEAR1] = near_h1;
    assign tap_level[NEAR0] = near_level;
    assign tap_level[NEAR1] = near_level;
    assign tap_threshold[NEAR0] = near_threshold;
    assign tap_threshold[NEAR1] = near_threshold;
    assign tap_write[FAR0] = far_write;
    assign tap_write[FAR1] = far_write;
    assign tap_bank[FAR0] = far_bank;
    assign tap_bank[FAR1] = far_bank;
    assign tap_coef[FAR0] = far_coef;
    assign tap_coef[FAR1] = far_coef;
    assign tap_h1[FAR0] = far_h1;
    assign tap_h1[FAR1] = far_h1;
    assign tap_level[FAR0] = far_level;
    assign tap_level[FAR1] = far_level;
    assign tap_threshold[FAR0] = far_threshold;
    assign tap_threshold[FAR1] = far_threshold;

    // swap pulses
    always_ff @(posedge clk) begin
      near_swapped <= {acc_swapped[NEAR1], acc_swapped[NEAR0]};
      far_swapped <= {acc_swapped[FAR1], acc_swapped[FAR0]};
      far_swapped_pass <= far_swapped;
    end

    assign swapped_seen[NEAR0] = near_swapped[0];
    assign swapped_seen[NEAR1] = near_swapped[1];
    assign swapped_seen[FAR0] = far_swapped_pass[0];
    assign swapped_seen[FAR1] = far_swapped_pass[1];
  end

  always_ff @(posedge clk) begin
    total <= {half_sum[0][HALF_BITS-1], half_sum[0]} + {half_sum[1][HALF_BITS-1], half_sum[1]};
  end

  // accumulators, one field a cycle, cleared at the start of a readout
  // The accumulator of the next field is picked a cycle ahead. A field comes back only every
  // FIELDS+1 cycles, so the copy is never stale.
  always_ff @(posedge clk) begin
    sum_selected <= sum[tag_field[READ_LATENCY-2]];
  end

  assign sum_next = start ? '0 : sum_selected + {{(SUM_BITS-TOTAL_BITS){total[TOTAL_BITS-1]}}, total};

  for (genvar f = 0; f < FIELDS; f++) begin : field_sum
    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    (start | (tag_hit & (hit_field == CODE_BITS'(f)))),
      .test_mode (test_mode),
      .gated_clk (sum_clk[f])
    );

    logic [SUM_BITS-1:0] value;

    always_ff @(posedge sum_clk[f]) begin
      value <= sum_next;
    end

    assign sum[f] = value;
  end

  // sums of the last epoch, saturated to 32 bits
  eq_clock_gate u_epoch_sum_gate (
    .clk       (clk),
    .enable    (rst | finish),
    .test_mode (test_mode),
    .gated_clk (epoch_sum_clk)
  );

  always_ff @(posedge epoch_sum_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (rst) begin
        epoch_sum[f] <= 32'd0;
      end else if (sum[f][SUM_BITS-1] != sum[f][SUM_BITS-2]) begin
        epoch_sum[f] <= {sum[f][SUM_BITS-1], {31{~sum[f][SUM_BITS-1]}}};
      end else begin
        epoch_sum[f] <= sum[f][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count <= 16'd0;
      bank_write <= 1'b0;
      read_set <= 1'b0;
    end else begin
      if (finish) begin
        epoch_count <= epoch_count + 16'd1;
      end
      bank_write <= finish;
      if (bank_write) begin
        read_set <= ~read_set;
      end
    end
  end

  // working tap set; a register write wins over the update in the same cycle
  assign update = finish & adapt;

  for (genvar k = 0; k < FFE_TAPS; k++) begin : tap
    logic signed [COEF_BITS-1:0] value;
    logic                        step_up;
    logic                        step_down;

    assign value = coef[COEF_BITS*k +: COEF_BITS];

    if (k == MAIN_CURSOR) begin : main
      assign step_up = 1'b0;
      assign step_down = 1'b0;
    end else begin : side
      assign step_up = update & sum[k][SUM_BITS-1] & (value != 8'sd127);
      assign step_down = update & ~sum[k][SUM_BITS-1] & (sum[k] != '0) & (value != -8'sd128);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        coef[COEF_BITS*k +: COEF_BITS] <= (k == MAIN_CURSOR) ? MAIN_RESET : '0;
      end else if (coef_write[k]) begin
        coef[COEF_BITS*k +: COEF_BITS] <= write_data;
      end else if (step_up) begin
        coef[COEF_BITS*k +: COEF_BITS] <= value + 8'sd1;
      end else if (step_down) begin
        coef[COEF_BITS*k +: COEF_BITS] <= value - 8'sd1;
      end
    end
  end

  logic h1_up;
  logic h1_down;
  logic level_up;
  logic level_down;

  assign h1_up = update & ~sum[FFE_TAPS][SUM_BITS-1] & (sum[FFE_TAPS] != '0) & (h1 != 8'h7f);
  assign h1_down = update & sum[FFE_TAPS][SUM_BITS-1] & (h1 != 8'h80);
  assign level_up = update & ~sum[FFE_TAPS+1][SUM_BITS-1] & (sum[FFE_TAPS+1] != '0) & (level != 8'hff);
  assign level_down = update & sum[FFE_TAPS+1][SUM_BITS-1] & (level > LEVEL_MIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      h1 <= H1_RESET;
      level <= LEVEL_RESET;
      threshold <= EE_THRESHOLD_RESET;
    end else begin
      if (h1_write) begin
        h1 <= write_data;
      end else if (h1_up) begin
        h1 <= h1 + 8'd1;
      end else if (h1_down) begin
        h1 <= h1 - 8'd1;
      end
      if (level_write) begin
        level <= (write_data < LEVEL_MIN) ? LEVEL_MIN : write_data;
      end else if (level_up) begin
        level <= level + 8'd1;
      end else if (level_down) begin
        level <= level - 8'd1;
      end
      if (threshold_write) begin
        threshold <= write_data;
      end
    end
  end

endmodule
