`timescale 1ns/1ps
module eepp_unit_tb;
  import eq_pkg::*;
  logic clk = 0, rst = 1;
  always #0.5 clk = ~clk;
  logic slice_valid = 0;
  logic [4:0] slice_index = 0;
  logic [2*WINDOW-1:0] decision;
  logic [1:0] decision_entry = 0;
  logic [WINDOW*ERROR_BITS-1:0] error;
  logic [7:0] block_h1, block_level, block_threshold;
  logic event_valid, event_single, event_double;
  logic [4:0] event_index;
  logic [2*WINDOW-1:0] event_decision, corrected;
  logic [1:0] event_entry;
  logic [WINDOW-1:0] event_positive;
  eq_eepp dut (.clk, .rst, .test_mode(1'b0), .slice_valid, .slice_index, .decision, .decision_entry, .error,
               .block_h1, .block_level, .block_threshold, .event_valid, .event_index, .event_decision, .event_entry,
               .event_positive, .event_single, .event_double, .corrected);
  int expected_kind [$];
  logic [2*WINDOW-1:0] expected_out [$];
  int checked = 0, errors = 0, events = 0, doubles = 0;
  function automatic int lim(int r); return r > 2047 ? 2047 : (r < -2048 ? -2048 : r); endfunction
  function automatic int weight(int h1, int level);
    int size = h1 < 0 ? -h1 : h1;
    for (int k = 0; k <= 4; k++) if ((4 << k) * size >= 3 * level) return h1 < 0 ? -(16 >> k) : (16 >> k);
    return 0;
  endfunction
  task automatic reference(input int d[8], input int r[8], input int h1, input int level, input int tee);
    int w, bk, bi, be, bm; logic [2*WINDOW-1:0] out;
    w = weight(h1, level); bk = 0; bm = 0; bi = 0; be = 0;
    for (int i = 0; i < 7; i++) begin
      int e; int r2;
      e = r[i] >= 0 ? 1 : -1;
      r2 = (i + 2 < 8) ? lim(r[i+2]) : 0;
      if (d[i] + e >= 0 && d[i] + e <= 3) begin
        int m = 16 * (level - e * lim(r[i])) + w * (h1 - e * lim(r[i+1]));
        if (bk == 0 || m < bm) begin bk = 1; bm = m; bi = i; be = e; end
      end
      if (d[i] + e >= 0 && d[i] + e <= 3 && d[i+1] - e >= 0 && d[i+1] - e <= 3) begin
        int m = 16 * (level - e * lim(r[i])) + (16 - w) * (level - h1 + e * lim(r[i+1])) + w * (h1 + e * r2);
        if (bk == 0 || m < bm) begin bk = 2; bm = m; bi = i; be = e; end
      end
    end
    for (int i = 0; i < 8; i++) out[2*i +: 2] = 2'(d[i]);
    if (bk != 0 && bm + tee < 0) begin
      out[2*bi +: 2] = 2'(d[bi] + be);
      if (bk == 2) out[2*bi+2 +: 2] = 2'(d[bi+1] - be);
    end else bk = 0;
    expected_kind.push_back(bk);
    expected_out.push_back(out);
  endtask
  always @(posedge clk) if (event_valid) begin
    int k; logic [2*WINDOW-1:0] o;
    k = expected_kind.pop_front(); o = expected_out.pop_front();
    checked++;
    if (k != 0) events++;
    if (k == 2) doubles++;
    if (corrected !== o || event_single !== (k == 1) || event_double !== (k == 2)) begin
      errors++;
      if (errors < 5) $display("mismatch %0d: kind %0d got %b/%b out %h exp %h", checked, k, event_single, event_double, corrected, o);
    end
  end
  initial begin
    int seed = 11;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 0;
    for (int block = 0; block < 3000; block++) begin
      int h1, level, tee, scale;
      h1 = $signed(8'($urandom));
      level = 4 + $urandom % 252;
      tee = ($urandom % 3 == 0) ? 0 : $urandom % 256;
      if ($urandom % 2) h1 = (h1 * level) / 256;
      scale = ($urandom % 4 == 0) ? 16000 : 3 * level;
      // taps for the block are presented while the pipeline idles
      slice_valid = 0; block_h1 = 8'(h1); block_level = 8'(level); block_threshold = 8'(tee);
      @(negedge clk);
      for (int wdw = 0; wdw < WINDOWS; wdw++) begin
        int d[8]; int r[8];
        for (int i = 0; i < 8; i++) begin
          d[i] = $urandom % 4;
          r[i] = int'($urandom % (2 * level)) - level;
          if (d[i] == 3 && $urandom % 2) r[i] = int'($urandom % (scale + 1));
          if (d[i] == 0 && $urandom % 2) r[i] = -int'($urandom % (scale + 1));
          if (r[i] > 16383) r[i] = 16383;
          decision[2*i +: 2] = 2'(d[i]);
          error[i*ERROR_BITS +: ERROR_BITS] = ERROR_BITS'(r[i]);
        end
        slice_valid = 1; slice_index = 5'(wdw);
        reference(d, r, h1, level, tee);
        @(negedge clk);
      end
    end
    slice_valid = 0;
    repeat (10) @(negedge clk);
    $display("UNIT %s: %0d windows checked, %0d corrected (%0d double), %0d mismatches", errors == 0 && checked > 0 ? "PASS" : "FAIL", checked, events, doubles, errors);
    $finish;
  end
endmodule
