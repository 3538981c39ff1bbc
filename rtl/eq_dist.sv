module eq_dist
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    return_rst,

  // samples from the gearbox
  input  logic                    adc_valid,
  input  logic [BUS_BITS-1:0]     adc_data,

  // control
  input  logic [4:0]              epoch_log2,
  input  logic                    dispatch_hold,
  input  logic                    credit_clear,
  input  logic                    drop_clear,

  // broadcast to the engines
  output logic [ENGINES-1:0]      bcast_valid,
  output logic [BUS_BITS-1:0]     bcast_data [ENGINES],
  output logic [ENGINES-1:0]      bcast_new,
  output logic [ENGINES-1:0]      bcast_lead,
  output logic [ENGINES-1:0]      bcast_trail,
  output logic [ENGINES-1:0]      bcast_half,
  output logic [3:0]              bcast_block [ENGINES],
  output logic [ENGINES-1:0]      bcast_epoch,
  input  logic [ENGINES-1:0]      bcast_credit,

  // order queue head
  output logic                    order_valid,
  output logic [2:0]              order_engine,
  input  logic                    order_pop,

  // status
  output logic                    drained,
  output logic [ENGINES-1:0]      credit_returned,
  output logic                    drop_flag,
  output logic [15:0]             drop_count,
  output logic [31:0]             block_count
);

  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = 5;

  logic                  in_valid;
  logic [BUS_BITS-1:0]   in_data;

  logic                  odd;
  logic [3:0]            number;
  logic                  last_sent;
  logic                  before_sent;
  logic                  parity;
  logic [15:0]           epoch_left;
  logic [1:0]            credit [ENGINES];

  logic                  start;
  logic [2:0]            lead_engine;
  logic [2:0]            new_engine;
  logic [2:0]            trail_engine;
  logic                  has_credit;
  logic                  dispatch;
  logic [ENGINES-1:0]    lead_strobe;
  logic [ENGINES-1:0]    new_strobe;
  logic [ENGINES-1:0]    trail_strobe;
  logic [ENGINES-1:0]    incomplete;
  logic [7:0]            idle_cycles;
  logic                  input_stopped;
  logic [15:0]           epoch_span;

  logic [2:0]            queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0]   queue_count;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= adc_data;
  end

  // block cutting
  // An even beat 2k leads block k and carries the second new half of block k-1. An odd beat
  // carries the first new half of the latest block and the trailing overlap of the one before.
  assign start = in_valid & ~odd;
  assign lead_engine = number[2:0];
  assign new_engine = number[2:0] - 3'd1;
  assign trail_engine = number[2:0] - 3'd2;
  assign has_credit = credit[lead_engine] != 2'd0;
  assign dispatch = start & has_credit & ~dispatch_hold;

  for (genvar e = 0; e < ENGINES; e++) begin : decode
    assign lead_strobe[e] = dispatch & (lead_engine == 3'(e));
    assign new_strobe[e] = in_valid & last_sent & (new_engine == 3'(e));
    assign trail_strobe[e] = in_valid & odd & before_sent & (trail_engine == 3'(e));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
      number <= 4'd0;
      last_sent <= 1'b0;
      before_sent <= 1'b0;
    end else if (in_valid) begin
      odd <= ~odd;
      if (start) begin
        number <= number + 4'd1;
        last_sent <= dispatch;
        before_sent <= last_sent;
      end
    end
  end

  // epoch parity
  // The count holds while a memory test drops every block, so that no epoch boundary falls inside the test and
  // every engine starts a block of every epoch.
  assign epoch_span = ~(16'hffff << epoch_log2);

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      epoch_left <= 16'((1 << EPOCH_LOG2_RESET) - 1);
    end else if (start & ~dispatch_hold) begin
      if (epoch_left == 16'd0) begin
        parity <= ~parity;
        epoch_left <= epoch_span;
      end else begin
        epoch_left <= epoch_left - 16'd1;
      end
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= 32'd0;
      drop_count <= 16'd0;
      drop_flag <= 1'b0;
    end else begin
      if (start) begin
        block_count <= block_count + 32'd1;
      end
      if (start & ~dispatch & (drop_count != 16'hffff)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (start & ~dispatch) begin
        drop_flag <= 1'b1;
      end else if (drop_clear) begin
        drop_flag <= 1'b0;
      end
    end
  end

  // credits
  for (genvar e = 0; e < ENGINES; e++) begin : credits
    always_ff @(posedge clk) begin
      if (return_rst | credit_clear) begin
        credit[e] <= 2'd0;
      end else if (credit_returned[e] & ~lead_strobe[e]) begin
        credit[e] <= credit[e] + 2'd1;
      end else if (lead_strobe[e] & ~credit_returned[e]) begin
        credit[e] <= credit[e] - 2'd1;
      end
    end
  end


  // order queue
  always_ff @(posedge clk) begin
    if (dispatch) begin
      queue[write_pointer] <= lead_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (dispatch) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (order_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (dispatch & ~order_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (order_pop & ~dispatch) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign order_valid = queue_count != '0;
  assign order_engine = queue[read_pointer];

  // drain for a memory test
  // The latest dispatched block lacks beats until its trail, and the block before it lacks its
  // trail after an even beat. The drain waits for them while beats come. Once the input has
  // brought no beat for 255 cycles they stay in their engines over the test with their credits
  // and queue entries, and the drain waits only for the others. A block whose trail is sent in
  // this cycle counts as complete, so that the test reaches its engine a cycle before the block
  // is whole.
  always_ff @(posedge clk) begin
    if (rst | in_valid) begin
      idle_cycles <= 8'd0;
    end else if (~input_stopped) begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  assign input_stopped = idle_cycles == 8'hff;

  for (genvar e = 0; e < ENGINES; e++) begin : waiting
    assign incomplete[e] = input_stopped
                           & ((last_sent & (new_engine == 3'(e))) | (odd & before_sent & (trail_engine == 3'(e))));
  end

  always_comb begin
    drained = (trail_strobe == '0)
              & (queue_count == (input_stopped ? (QUEUE_BITS+1)'(last_sent) + (QUEUE_BITS+1)'(odd & before_sent) : '0));
    for (int e = 0; e < ENGINES; e++) begin
      if (credit[e] != (incomplete[e] ? 2'd1 : 2'd2)) begin
        drained = 1'b0;
      end
    end
  end

  // trunks, one stage at each pair
  for (genvar h = 0; h < 2; h++) begin : half
    localparam int NEAR0 = 2 + 2 * h;
    localparam int NEAR1 = 3 + 2 * h;
    localparam int FAR0 = 6 * h;
    localparam int FAR1 = 6 * h + 1;

    logic                near_valid;
    logic [BUS_BITS-1:0] near_data;
    logic                near_half;
    logic [3:0]          near_block;
    logic                near_epoch;
    logic [3:0]          near_lead;
    logic [3:0]          near_new;
    logic [3:0]          near_trail;
    logic [1:0]          near_credit;
    logic [1:0]          far_credit_pass;

    logic                far_valid;
    logic [BUS_BITS-1:0] far_data;
    logic                far_half;
    logic [3:0]          far_block;
    logic                far_epoch;
    logic [1:0]          far_lead;
    logic [1:0]          far_new;
    logic [1:0]          far_trail;
    logic [1:0]          far_credit;

    // strobes in each stage: [1:0] near pair, [3:2] far pair
    always_ff @(posedge clk) begin
      near_valid <= in_valid;
      near_data <= in_data;
      near_half <= ~odd;
      near_block <= number;
      near_epoch <= parity;
      near_lead <= {lead_strobe[FAR1], lead_strobe[FAR0], lead_strobe[NEAR1], lead_strobe[NEAR0]};
      near_new <= {new_strobe[FAR1], new_strobe[FAR0], new_strobe[NEAR1], new_strobe[NEAR0]};
      near_trail <= {trail_strobe[FAR1], trail_strobe[FAR0], trail_strobe[NEAR1], trail_strobe[NEAR0]};
    end

    always_ff @(posedge clk) begin
      far_valid <= near_valid;
      far_data <= near_data;
      far_half <= near_half;
      far_block <= near_block;
      far_epoch <= near_epoch;
      far_lead <= near_lead[3:2];
      far_new <= near_new[3:2];
      far_trail <= near_trail[3:2];
    end

    // credit returns
    always_ff @(posedge clk) begin
      far_credit <= {bcast_credit[FAR1], bcast_credit[FAR0]};
      far_credit_pass <= far_credit;
      near_credit <= {bcast_credit[NEAR1], bcast_credit[NEAR0]};
    end

    assign credit_returned[NEAR0] = near_credit[0];
    assign credit_returned[NEAR1] = near_credit[1];
    assign credit_returned[FAR0] = far_credit_pass[0];
    assign credit_returned[FAR1] = far_credit_pass[1];

    assign bcast_valid[NEAR0] = near_valid;
    assign bcast_valid[NEAR1] = near_valid;
    assign bcast_data[NEAR0] = near_data;
    assign bcast_data[NEAR1] = near_data;
    assign bcast_half[NEAR0] = near_half;
    assign bcast_half[NEAR1] = near_half;
    assign bcast_block[NEAR0] = near_block;
    assign bcast_block[NEAR1] = near_block;
    assign bcast_epoch[NEAR0] = near_epoch;
    assign bcast_epoch[NEAR1] = near_epoch;
    assign bcast_lead[NEAR0] = near_lead[0];
    assign bcast_lead[NEAR1] = near_lead[1];
    assign bcast_new[NEAR0] = near_new[0];
    assign bcast_new[NEAR1] = near_new[1];
    assign bcast_trail[NEAR0] = near_trail[0];
    assign bcast_trail[NEAR1] = near_trail[1];

    assign bcast_valid[FAR0] = far_valid;
    assign bcast_valid[FAR1] = far_valid;
    assign bcast_data[FAR0] = far_data;
    assign bcast_data[FAR1] = far_data;
    assign bcast_half[FAR0] = far_half;
    assign bcast_half[FAR1] = far_half;
    assign bcast_block[FAR0] = far_block;
    assign bcast_block[FAR1] = far_block;
    assign bcast_epoch[FAR0] = far_epoch;
    assign bcast_epoch[FAR1] = far_epoch;
    assign bcast_lead[FAR0] = far_lead[0];
    assign bcast_lead[FAR1] = far_lead[1];
    assign bcast_new[FAR0] = far_new[0];
    assign bcast_new[FAR1] = far_new[1];
    assign bcast_trail[FAR0] = far_trail[0];
    assign bcast_trail[FAR1] = far_trail[1];
  end

endmodule
