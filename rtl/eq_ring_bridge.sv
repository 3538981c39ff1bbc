module eq_ring_bridge (
  // ring side; address, direction and data are held by the node until done
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        start,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [7:0]  write_data,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        core_write,
  output logic [6:0]  core_address,
  output logic [7:0]  core_write_data,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam int HOLD_CYCLES = 40;

  logic        request;
  logic        pending;
  logic [1:0]  confirm;
  logic        ack_seen;
  logic        core_down;

  logic        acknowledge;
  logic        core_hold;
  logic [5:0]  hold_count;
  logic        request_seen;
  logic        ring_down;
  logic        request_live;
  logic [31:0] read_hold;
  logic        error_hold;

  // ring side
  eq_sync #(.WIDTH(2)) u_ring_sync (
    .clk      (ring_clk),
    .async_in ({acknowledge, core_hold}),
    .sync_out ({ack_seen, core_down})
  );

  // A request raised while the core is in reset, or still held there, ends with an error
  // answer. A new request waits for the acknowledge of the last one to fall.
  // The request is held for three cycles after the acknowledge is seen. A core reset that came
  // before the acknowledge was seen reaches the reset synchronizer within those cycles, so the
  // transfer ends with an error answer even when the short acknowledge got through.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
      confirm <= 2'd0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pending <= 1'b1;
      end else if (pending & core_down) begin
        pending <= 1'b0;
        request <= 1'b0;
        confirm <= 2'd0;
        done <= 1'b1;
        error <= 1'b1;
      end else if (confirm == 2'd1) begin
        pending <= 1'b0;
        request <= 1'b0;
        confirm <= 2'd0;
        done <= 1'b1;
        error <= error_hold;
      end else if (confirm != 2'd0) begin
        confirm <= confirm - 2'd1;
      end else if (request & ack_seen) begin
        confirm <= 2'd3;
      end else if (pending & ~ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  assign read_data = read_hold;

  // core side
  eq_sync #(.WIDTH(2)) u_core_sync (
    .clk      (clk),
    .async_in ({request, ring_rst}),
    .sync_out ({request_seen, ring_down})
  );

  assign request_live = request_seen & ~ring_down;
  assign access = request_live & ~acknowledge & ~core_hold;
  assign core_write = write;
  assign core_address = address;
  assign core_write_data = write_data;

  // The core reports its reset to the ring side through the reset and for HOLD_CYCLES after it
  // (four ring_clk cycles), so that the ring side sees even the shortest reset before it can
  // raise a request that the core would perform. After its reset the core also waits to see the
  // request low, so that a request raised before the reset is never performed.
  always_ff @(posedge clk) begin
    if (rst | ~core_hold) begin
      hold_count <= 6'd0;
    end else if (hold_count != 6'(HOLD_CYCLES - 1)) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (~request_seen & (hold_count == 6'(HOLD_CYCLES - 1))) begin
        core_hold <= 1'b0;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (~request_live) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= core_read_data;
      error_hold <= core_error;
    end
  end

endmodule
