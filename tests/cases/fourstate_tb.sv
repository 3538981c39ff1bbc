`timescale 1ns/1ps

module fourstate_tb;

  import eq_pkg::*;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int CORE_SETTLE_CYCLES = 12;
  localparam int RING_RESET_CYCLES = 5;
  localparam int RING_SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int BEATS = 24;
  localparam int DRAIN_CYCLES = 300;

  logic                  clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  adc_valid = 1'b0;
  logic [BUS_BITS-1:0]   adc_data = '0;
  logic                  fec_valid;
  logic [2*LANES-1:0]    fec_data;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [TOP_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  leshan_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .fec_valid      (fec_valid),
    .fec_data       (fec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // engine outputs that the top reads as controls
  wire [4:0] engine_controls [ENGINES];

  assign engine_controls[0] = {dut.u_engine0.bcast_credit, dut.u_engine0.res_valid, dut.u_engine0.acc_swapped,
                               dut.u_engine0.bist_done, dut.u_engine0.bist_fail};
  assign engine_controls[1] = {dut.u_engine1.bcast_credit, dut.u_engine1.res_valid, dut.u_engine1.acc_swapped,
                               dut.u_engine1.bist_done, dut.u_engine1.bist_fail};
  assign engine_controls[2] = {dut.u_engine2.bcast_credit, dut.u_engine2.res_valid, dut.u_engine2.acc_swapped,
                               dut.u_engine2.bist_done, dut.u_engine2.bist_fail};
  assign engine_controls[3] = {dut.u_engine3.bcast_credit, dut.u_engine3.res_valid, dut.u_engine3.acc_swapped,
                               dut.u_engine3.bist_done, dut.u_engine3.bist_fail};
  assign engine_controls[4] = {dut.u_engine4.bcast_credit, dut.u_engine4.res_valid, dut.u_engine4.acc_swapped,
                               dut.u_engine4.bist_done, dut.u_engine4.bist_fail};
  assign engine_controls[5] = {dut.u_engine5.bcast_credit, dut.u_engine5.res_valid, dut.u_engine5.acc_swapped,
                               dut.u_engine5.bist_done, dut.u_engine5.bist_fail};
  assign engine_controls[6] = {dut.u_engine6.bcast_credit, dut.u_engine6.res_valid, dut.u_engine6.acc_swapped,
                               dut.u_engine6.bist_done, dut.u_engine6.bist_fail};
  assign engine_controls[7] = {dut.u_engine7.bcast_credit, dut.u_engine7.res_valid, dut.u_engine7.acc_swapped,
                               dut.u_engine7.bist_done, dut.u_engine7.bist_fail};

  // watch each domain once its reset has had time to act
  bit core_watch = 0;
  bit ring_watch = 0;
  int unknowns = 0;
  int fec_beats = 0;
  int ring_bytes = 0;
  logic [7:0] answer [6];

  // the read of ID must be answered in full: type 10, hop 0, address 0x00, ID's reset value, least significant byte first
  localparam logic [47:0] EXPECTED = 48'h4C45_0104_0080;

  task automatic unknown(input string name);
    if (unknowns < 10) begin
      $display("FOURSTATE unknown %s at %0.1f ns", name, $realtime);
    end
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(fec_valid)) begin
        unknown("fec_valid");
      end
      for (int e = 0; e < ENGINES; e++) begin
        if ($isunknown(engine_controls[e])) begin
          unknown($sformatf("u_engine%0d {bcast_credit res_valid acc_swapped bist_done bist_fail} = %b", e, engine_controls[e]));
        end
      end
      if (fec_valid === 1'b1) begin
        fec_beats++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid");
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_bytes < 6) begin
          answer[ring_bytes] = ring_out_data;
        end
        ring_bytes++;
      end
    end
  end

  task automatic ring_byte(input logic [7:0] value);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($urandom(seed));

    // both resets at once, asserted from time zero
    fork
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge clk);
        core_watch = 1;
        repeat (CORE_RESET_CYCLES - CORE_SETTLE_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
        ring_watch = 1;
        repeat (RING_RESET_CYCLES - RING_SETTLE_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join

    // idle, long enough for the engines' SRAM clear
    repeat (IDLE_CYCLES) @(posedge clk);

    // a few beats, and a read of ID over the ring
    fork
      begin
        for (int beat = 0; beat < BEATS; beat++) begin
          @(posedge clk);
          adc_valid <= 1'b1;
          for (int word = 0; word < BUS_BITS / 32; word++) begin
            adc_data[32*word +: 32] <= $urandom;
          end
        end
        @(posedge clk);
        adc_valid <= 1'b0;
        adc_data <= '0;
      end
      begin
        ring_byte(8'h00);
        ring_byte(8'h00);
        repeat (4) ring_byte(8'h00);
      end
    join

    repeat (DRAIN_CYCLES) @(posedge clk);

    begin
      string seen;
      bit answer_ok;
      seen = "";
      answer_ok = (ring_bytes == 6);
      for (int b = 0; b < 6 && b < ring_bytes; b++) begin
        seen = {seen, $sformatf(" %02x", answer[b])};
        if (answer[b] !== EXPECTED[8*b +: 8]) answer_ok = 1'b0;
      end
      if (unknowns != 0) begin
        $display("FOURSTATE FAIL: %0d unknown samples of control outputs after reset", unknowns);
      end else if (fec_beats == 0) begin
        $display("FOURSTATE FAIL: the run gave no decision beat, so the traffic never got through");
      end else if (!answer_ok) begin
        $display("FOURSTATE FAIL: the read of ID was answered with %0d bytes,%s; expected 80 00 04 01 45 4c (type 10, hop 0, address 0x00, 0x4C45_0104)",
                 ring_bytes, seen);
      end else begin
        $display("FOURSTATE PASS: no unknown control output after reset; %0d decision beats; ID read over the ring as%s", fec_beats, seen);
      end
    end
    $finish;
  end

endmodule
