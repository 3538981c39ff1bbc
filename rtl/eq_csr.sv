module eq_csr
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // access from the ring bridge
  input  logic                          access,
  input  logic                          write,
  input  logic [6:0]                    address,
  input  logic [4:0]                    write_data,
  output logic [31:0]                   read_data,
  output logic                          error,

  // distributor
  output logic [4:0]                    epoch_log2,
  output logic                          dispatch_hold,
  output logic                          credit_clear,
  output logic                          drop_clear,
  input  logic                          drop_flag,
  input  logic [15:0]                   drop_count,
  input  logic [31:0]                   block_count,
  input  logic                          drained,
  input  logic [ENGINES-1:0]            credit_returned,

  // adaptation
  output logic                          adapt,
  output logic                          readout_hold,
  output logic [FFE_TAPS-1:0]           coef_write,
  output logic                          h1_write,
  output logic                          level_write,
  output logic                          threshold_write,
  input  logic                          readout_busy,
  input  logic                          readout_due,
  input  logic [COEF_BITS*FFE_TAPS-1:0] coef,
  input  logic [COEF_BITS-1:0]          h1,
  input  logic [LEVEL_BITS-1:0]         level,
  input  logic [7:0]                    threshold,
  input  logic [31:0]                   epoch_sum [FIELDS],
  input  logic [15:0]                   epoch_count,

  // memory test
  output logic [ENGINES-1:0]            bist_start,
  input  logic [ENGINES-1:0]            bist_done,
  input  logic [ENGINES-1:0]            bist_fail
);

  localparam logic [6:0] ID_ADDRESS = 7'h00;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h01;
  localparam logic [6:0] EPOCH_ADDRESS = 7'h02;
  localparam logic [6:0] STATUS_ADDRESS = 7'h03;
  localparam logic [6:0] DROP_COUNT_ADDRESS = 7'h04;
  localparam logic [6:0] BLOCK_COUNT_ADDRESS = 7'h05;
  localparam logic [6:0] EPOCH_COUNT_ADDRESS = 7'h06;
  localparam logic [6:0] BIST_ADDRESS = 7'h07;
  localparam logic [6:0] COEF_ADDRESS = 7'h10;
  localparam logic [6:0] H1_ADDRESS = 7'h18;
  localparam logic [6:0] LEVEL_ADDRESS = 7'h19;
  localparam logic [6:0] THRESHOLD_ADDRESS = 7'h1a;
  localparam logic [6:0] EPOCH_SUM_ADDRESS = 7'h20;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_RUN,
    TEST_RECOVER
  } test_state_t;

  test_state_t        test_state;
  logic               test_ready;
  logic               bist_select;
  logic               test_busy;
  logic               test_done;
  logic [ENGINES-1:0] failed;
  logic [ENGINES-1:0] recovered;
  logic [ENGINES-1:0] done_seen;
  logic [ENGINES-1:0] fail_seen;
  logic               write_access;
  logic [4:0]         epoch_value;

  assign write_access = access & write;

  // control and epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt <= 1'b1;
      epoch_log2 <= 5'(EPOCH_LOG2_RESET);
    end else begin
      if (write_access & (address == CONTROL_ADDRESS)) begin
        adapt <= write_data[0];
      end
      if (write_access & (address == EPOCH_ADDRESS)) begin
        epoch_log2 <= epoch_value;
      end
    end
  end

  always_comb begin
    if (write_data < 5'(EPOCH_LOG2_MIN)) begin
      epoch_value = 5'(EPOCH_LOG2_MIN);
    end else if (write_data > 5'(EPOCH_LOG2_MAX)) begin
      epoch_value = 5'(EPOCH_LOG2_MAX);
    end else begin
      epoch_value = write_data;
    end
  end

  assign drop_clear = write_access & (address == STATUS_ADDRESS) & write_data[0];

  // working tap writes
  for (genvar k = 0; k < FFE_TAPS; k++) begin : coef_select
    assign coef_write[k] = write_access & (address == COEF_ADDRESS + 7'(k));
  end

  assign h1_write = write_access & (address == H1_ADDRESS);
  assign level_write = write_access & (address == LEVEL_ADDRESS);
  assign threshold_write = write_access & (address == THRESHOLD_ADDRESS);

  // memory test
  // Dispatch stops at the write, and the epoch count holds until the test ends. The engines are
  // started once the distributor has drained and no readout is running or due, so a readout that
  // falls due in the drain runs first. Readouts then stay off until every engine has cleared its
  // SRAMs after the test and returned a credit.
  assign test_ready = drained & ~readout_busy & ~readout_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_state <= TEST_IDLE;
      bist_select <= 1'b0;
      test_done <= 1'b0;
      failed <= '0;
      recovered <= '0;
    end else begin
      case (test_state)
        TEST_IDLE: begin
          if (write_access & (address == BIST_ADDRESS) & write_data[0]) begin
            test_state <= TEST_DRAIN;
            test_done <= 1'b0;
            failed <= '0;
          end
        end
        TEST_DRAIN: begin
          if (test_ready) begin
            test_state <= TEST_RUN;
            bist_select <= 1'b1;
          end
        end
        TEST_RUN: begin
          if (&done_seen) begin
            test_state <= TEST_RECOVER;
            bist_select <= 1'b0;
            test_done <= 1'b1;
            failed <= fail_seen;
            recovered <= '0;
          end
        end
        default: begin
          recovered <= recovered | credit_returned;
          if (&(recovered | credit_returned)) begin
            test_state <= TEST_IDLE;
          end
        end
      endcase
    end
  end

  assign credit_clear = (test_state == TEST_DRAIN) & test_ready;
  assign test_busy = test_state != TEST_IDLE;
  assign dispatch_hold = test_busy;
  assign readout_hold = (test_state == TEST_RUN) | (test_state == TEST_RECOVER);

  // select out and results back, one register at each pair stage
  for (genvar h = 0; h < 2; h++) begin : half
    localparam int NEAR0 = 2 + 2 * h;
    localparam int NEAR1 = 3 + 2 * h;
    localparam int FAR0 = 6 * h;
    localparam int FAR1 = 6 * h + 1;

    logic       near_start;
    logic       far_start;
    logic [1:0] near_done;
    logic [1:0] near_fail;
    logic [1:0] far_done;
    logic [1:0] far_fail;
    logic [1:0] far_done_pass;
    logic [1:0] far_fail_pass;

    always_ff @(posedge clk) begin
      near_start <= bist_select;
      far_start <= near_start;
      near_done <= {bist_done[NEAR1], bist_done[NEAR0]};
      near_fail <= {bist_fail[NEAR1], bist_fail[NEAR0]};
      far_done <= {bist_done[FAR1], bist_done[FAR0]};
      far_fail <= {bist_fail[FAR1], bist_fail[FAR0]};
      far_done_pass <= far_done;
      far_fail_pass <= far_fail;
    end

    assign bist_start[NEAR0] = near_start;
    assign bist_start[NEAR1] = near_start;
    assign bist_start[FAR0] = far_start;
    assign bist_start[FAR1] = far_start;

    assign done_seen[NEAR0] = near_done[0];
    assign done_seen[NEAR1] = near_done[1];
    assign done_seen[FAR0] = far_done_pass[0];
    assign done_seen[FAR1] = far_done_pass[1];
    assign fail_seen[NEAR0] = near_fail[0];
    assign fail_seen[NEAR1] = near_fail[1];
    assign fail_seen[FAR0] = far_fail_pass[0];
    assign fail_seen[FAR1] = far_fail_pass[1];
  end

  // layout revision, raised by metal-only changes
  logic [7:0] revision;

  eq_revision u_revision (
    .revision (revision)
  );

  // read data
  always_comb begin
    read_data = 32'd0;
    error = 1'b0;
    if (address >= EPOCH_SUM_ADDRESS && address < EPOCH_SUM_ADDRESS + 7'(FIELDS)) begin
      read_data = epoch_sum[address[3:0]];
    end else if (address >= COEF_ADDRESS && address < COEF_ADDRESS + 7'(FFE_TAPS)) begin
      read_data[7:0] = coef[COEF_BITS*address[2:0] +: COEF_BITS];
    end else begin
      case (address)
        ID_ADDRESS: begin
          read_data = {16'h4c45, revision, 8'(FFE_TAPS)};
        end
        CONTROL_ADDRESS: begin
          read_data[0] = adapt;
        end
        EPOCH_ADDRESS: begin
          read_data[4:0] = epoch_log2;
        end
        STATUS_ADDRESS: begin
          read_data[4:0] = {readout_busy, test_busy, |failed, test_done, drop_flag};
        end
        DROP_COUNT_ADDRESS: begin
          read_data[15:0] = drop_count;
        end
        BLOCK_COUNT_ADDRESS: begin
          read_data = block_count;
        end
        EPOCH_COUNT_ADDRESS: begin
          read_data[15:0] = epoch_count;
        end
        BIST_ADDRESS: begin
          read_data[15:8] = failed;
          read_data[0] = test_busy;
        end
        H1_ADDRESS: begin
          read_data[7:0] = h1;
        end
        LEVEL_ADDRESS: begin
          read_data[7:0] = level;
        end
        THRESHOLD_ADDRESS: begin
          read_data[7:0] = threshold;
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end
  end

endmodule
