Release 1.4, finding H2: a unit testbench of the detector and its register
block that pins, to the cycle, the sample on which a write of DETECT.hang acts.

--- /dev/null
+++ b/tb/unit/hang/Makefile
@@ -0,0 +1,20 @@
+ROOT     := $(abspath ../../..)
+BUILD    := $(ROOT)/build/hang
+PDK_ROOT ?= /opt/pdk
+SEED     ?= 1
+export PDK_ROOT
+
+KIT := ../frontend
+RTL := $(addprefix $(ROOT)/rtl/,pbl_reg_fifo.sv pbl_detect.sv pbl_blank.sv pbl_ctl.sv pbl_sram_2p_256x32.sv)
+
+.PHONY: run clean
+
+run: $(BUILD)/tb_hang
+	$< +verilator+seed+$(SEED) +seed=$(SEED)
+
+$(BUILD)/tb_hang: tb_hang.sv $(KIT)/kit_models.f $(KIT)/kit_models.vlt $(RTL)
+	verilator --binary --timing --assert -j 4 $(KIT)/kit_models.vlt -f $(KIT)/kit_models.f \
+	  --top-module tb_hang -Mdir $(@D) -o $(@F) $(RTL) tb_hang.sv
+
+clean:
+	rm -rf $(BUILD)
--- /dev/null
+++ b/tb/unit/hang/tb_hang.sv
@@ -0,0 +1,402 @@
+// Unit testbench of the sample on which a write of the detector's hang time acts.
+`timescale 1ns/10ps
+module tb_hang;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  always #3.125 clk = ~clk;
+
+  int errors = 0;
+  int seed = 1;
+
+  // DETECTOR
+  logic        smp_valid = 1'b0;
+  logic [23:0] smp_data = '0;
+  logic [1:0]  smp_user = '0;
+  logic [7:0]  thr_on, thr_off, hang;
+  logic        trail_en;
+  logic [7:0]  trail_addr;
+  logic [31:0] sample_rdata;
+  logic        step_valid, step_sample, step_start, step_last, step_h;
+  logic [23:0] step_data;
+  logic        pulse_seen, receiving, detect_busy;
+  logic [7:0]  rx_base;
+
+  pbl_detect u_detect (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .smp_valid    (smp_valid),
+    .smp_data     (smp_data),
+    .smp_user     (smp_user),
+    .thr_on       (thr_on),
+    .thr_off      (thr_off),
+    .hang         (hang),
+    .trail_en     (trail_en),
+    .trail_addr   (trail_addr),
+    .trail_sample (sample_rdata[23:0]),
+    .rx_base      (rx_base),
+    .step_valid   (step_valid),
+    .step_sample  (step_sample),
+    .step_start   (step_start),
+    .step_last    (step_last),
+    .step_h       (step_h),
+    .step_data    (step_data),
+    .pulse        (pulse_seen),
+    .window_open  (receiving),
+    .busy         (detect_busy)
+  );
+
+  // BLANKER AND SAMPLE MEMORY
+  // The blanker writes the samples that the detector's trailing reads take back.
+  logic        write_en;
+  logic [7:0]  write_addr;
+  logic [31:0] write_data;
+  logic        blank_valid, blank_last;
+  logic [31:0] blank_data;
+  logic        rx_open, rx_start, rx_end;
+  logic [15:0] n_written;
+  logic        blank_dropped, blank_lost, blank_busy, bypass;
+
+  pbl_blank u_blank (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .bypass      (bypass),
+    .step_valid  (step_valid),
+    .step_sample (step_sample),
+    .step_start  (step_start),
+    .step_last   (step_last),
+    .step_h      (step_h),
+    .step_data   (step_data),
+    .write_en    (write_en),
+    .write_addr  (write_addr),
+    .write_data  (write_data),
+    .blk_valid   (blank_valid),
+    .blk_ready   (1'b1),
+    .blk_data    (blank_data),
+    .blk_last    (blank_last),
+    .rx_open     (rx_open),
+    .rx_start    (rx_start),
+    .rx_end      (rx_end),
+    .n_written   (n_written),
+    .rx_base     (rx_base),
+    .dropped     (blank_dropped),
+    .lost        (blank_lost),
+    .busy        (blank_busy)
+  );
+
+  pbl_sram_2p_256x32 u_sample_mem (
+    .clk     (clk),
+    .a_en    (trail_en || write_en),
+    .a_we    (write_en),
+    .a_addr  (write_en ? write_addr : trail_addr),
+    .a_wdata (write_data),
+    .a_rdata (sample_rdata),
+    .b_en    (1'b0),
+    .b_we    (1'b0),
+    .b_addr  ('0),
+    .b_wdata ('0),
+    .b_rdata ()
+  );
+
+  // REGISTER BLOCK
+  logic        cfg_req = 1'b0, cfg_write = 1'b0;
+  logic [5:0]  cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic        cfg_valid, cfg_write_q;
+  logic [5:0]  cfg_addr_q;
+  logic [31:0] cfg_wdata_q;
+  logic        cfg_ack;
+  logic [31:0] cfg_rdata;
+  logic        head_valid, head_ready, head_drop, head_overwritten;
+  logic [15:0] head_p;
+  logic [7:0]  head_tag, head_address;
+  logic [1:0]  modulation;
+  logic        chm_en;
+  logic [5:0]  chm_addr;
+  logic [63:0] chm_wdata;
+  logic        ctl_busy;
+
+  pbl_ctl u_ctl (
+    .clk               (clk),
+    .reg_clk           (clk),
+    .rst_n             (rst_n),
+    .clk_active        (1'b1),
+    .ctl_valid         (1'b0),
+    .ctl_data          ('0),
+    .ctl_last          (1'b0),
+    .ctl_user          ('0),
+    .cfg_req           (cfg_valid),
+    .cfg_write         (cfg_write_q),
+    .cfg_addr          (cfg_addr_q),
+    .cfg_wdata         (cfg_wdata_q),
+    .cfg_ack           (cfg_ack),
+    .cfg_rdata         (cfg_rdata),
+    .receiving         (receiving),
+    .rx_open           (rx_open),
+    .rx_start          (rx_start),
+    .rx_end            (rx_end),
+    .n_written         (n_written),
+    .rx_base           (rx_base),
+    .sma_write         (write_en),
+    .sma_addr          (write_addr),
+    .head_valid        (head_valid),
+    .head_ready        (head_ready),
+    .head_drop         (head_drop),
+    .head_p            (head_p),
+    .head_tag          (head_tag),
+    .head_address      (head_address),
+    .head_overwritten  (head_overwritten),
+    .head_pop          (1'b0),
+    .windows_in_flight (3'd0),
+    .modulation        (modulation),
+    .symbol_done       (1'b0),
+    .chm_en            (chm_en),
+    .chm_addr          (chm_addr),
+    .chm_wdata         (chm_wdata),
+    .bypass            (bypass),
+    .thr_on            (thr_on),
+    .thr_off           (thr_off),
+    .hang              (hang),
+    .pulse_seen        (pulse_seen),
+    .blank_dropped     (blank_dropped),
+    .blank_lost        (blank_lost),
+    .busy              (ctl_busy)
+  );
+
+  // The partition registers the register bus at its pins.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) cfg_valid <= 1'b0;
+    else        cfg_valid <= cfg_req;
+
+  always_ff @(posedge clk) begin
+    cfg_write_q <= cfg_write;
+    cfg_addr_q  <= cfg_addr;
+    cfg_wdata_q <= cfg_wdata;
+  end
+
+  // Stimulus changes 1 ns after the rising edge, clear of every sampling edge.
+  task automatic step();
+    @(posedge clk);
+    #1;
+  endtask
+
+  task automatic fail(input string message);
+    $display("FAIL %0t: %s", $time, message);
+    errors++;
+  endtask
+
+  // MONITOR
+  // Both the detector's step and cfg_ack are registered outputs, so a step
+  // seen at a later sampling edge than cfg_ack left the detector on a later
+  // edge than the one that loaded DETECT.
+  longint cycle = 0;
+  longint ack_cycle = -1;
+  longint step_cycle [$];
+  bit     step_hs [$];
+
+  always @(posedge clk) begin
+    cycle++;
+    if (rst_n && cfg_ack) ack_cycle = cycle;
+    if (rst_n && step_valid && step_sample) begin
+      if (step_start && step_cycle.size() != 0) fail("a step started a window that the testbench did not open");
+      step_cycle.push_back(cycle);
+      step_hs.push_back(step_h);
+    end
+  end
+
+  // REFERENCE
+  // The pulse state as the specification writes it, with the hang time of
+  // each sample given.
+  localparam longint THR_ON  = 'h30;
+  localparam longint THR_OFF = 'h18;
+
+  logic [23:0] window_x [$];
+
+  function automatic longint power_of(input logic [23:0] x);
+    int i_value = 32'($signed(x[11:0]));
+    int q_value = 32'($signed(x[23:12]));
+    return (i_value * i_value + q_value * q_value) >>> 8;
+  endfunction
+
+  typedef bit bits_t [];
+
+  function automatic bits_t pulse_state(input int hang_of [], output int last_pass);
+    int count = window_x.size();
+    longint power [] = new[count];
+    bits_t h = new[count];
+    int since = 255;
+    last_pass = -1;
+    for (int n = 0; n < count; n++) power[n] = power_of(window_x[n]);
+    for (int n = 0; n < count; n++) begin
+      longint short_sum = 0, long_sum = 0;
+      bit previous = (n == 0) ? 1'b0 : h[n-1];
+      longint threshold = previous ? THR_OFF : THR_ON;
+      bit pass;
+      for (int m = n - 7; m <= n; m++) if (m >= 0) short_sum += power[m];
+      for (int m = n - 63; m <= n; m++) if (m >= 0) long_sum += power[m];
+      pass = 128 * short_sum > threshold * long_sum;
+      if (n < 63) h[n] = 0;
+      else        h[n] = pass || (previous && since < hang_of[n]);
+      if (pass) last_pass = n;
+      since = pass ? 0 : (since == 255 ? 255 : since + 1);
+    end
+    return h;
+  endfunction
+
+  // The new value from sample k on.
+  function automatic bits_t switched_at(input int k, input int old_hang, input int new_hang, output int last_pass);
+    int hang_of [] = new[window_x.size()];
+    foreach (hang_of[n]) hang_of[n] = (n < k) ? old_hang : new_hang;
+    return pulse_state(hang_of, last_pass);
+  endfunction
+
+  // STIMULUS
+  localparam int WINDOW  = 160;
+  localparam int SPACING = 7;
+
+  // Every sample of a kind has the same power, so the last passing sample
+  // does not depend on the seed.
+  function automatic logic [23:0] level_sample(input int amplitude);
+    int i_value = $urandom_range(1) != 0 ? amplitude : -amplitude;
+    int q_value = $urandom_range(1) != 0 ? amplitude : -amplitude;
+    return {12'(q_value), 12'(i_value)};
+  endfunction
+
+  function automatic void make_window();
+    window_x.delete();
+    for (int n = 0; n < WINDOW; n++) window_x.push_back(level_sample(40));
+    for (int n = 80; n < 86; n++) window_x[n] = level_sample(1500);
+  endfunction
+
+  task automatic send_beat(input logic [23:0] data, input logic [1:0] user);
+    smp_valid = 1'b1;
+    smp_data  = data;
+    smp_user  = user;
+    step();
+    smp_valid = 1'b0;
+  endtask
+
+  task automatic write_detect(input logic [7:0] value);
+    cfg_req   = 1'b1;
+    cfg_write = 1'b1;
+    cfg_addr  = 6'h01;
+    cfg_wdata = {8'd0, value, 8'(THR_OFF), 8'(THR_ON)};
+    step();
+    cfg_req   = 1'b0;
+    cfg_write = 1'b0;
+  endtask
+
+  task automatic wait_idle();
+    int quiet = 0;
+    while (quiet < 20) begin
+      step();
+      quiet = (detect_busy || blank_busy || cfg_valid || cfg_ack) ? 0 : quiet + 1;
+    end
+  endtask
+
+  // CASES
+  // Each window holds h with the old hang time and writes the new one
+  // `delay` cycles after sample `anchor` arrives. The detector decides h in
+  // the cycle before it registers the step and reads hang straight from
+  // DETECT, so the write must act on the first sample whose step leaves on a
+  // later edge than the one that loads DETECT, and on no other.
+  int cases = 0;
+  int tight_first = 0;   // DETECT loaded on the edge just before the step of that sample
+  int tight_last = 0;    // DETECT loaded on the edge of the step of the sample before it
+
+  task automatic run_case(input string what, input int old_hang, input int new_hang, input int anchor, input int delay);
+    int first, last_pass;
+    bits_t expected, earlier, later;
+    step_cycle.delete();
+    step_hs.delete();
+    ack_cycle = -1;
+    write_detect(8'(old_hang));
+    wait_idle();
+    fork
+      for (int n = 0; n < WINDOW; n++) begin
+        send_beat(window_x[n], {1'b0, n == 0});
+        repeat (SPACING - 1) step();
+      end
+      begin
+        wait (step_cycle.size() == 0 && smp_valid && smp_user[0]);
+        repeat (anchor * SPACING + delay) step();
+        write_detect(8'(new_hang));
+      end
+    join
+    repeat (20) step();
+    send_beat('0, 2'b10);
+    wait_idle();
+    cases++;
+
+    if (step_cycle.size() != WINDOW) begin
+      fail($sformatf("%s: %0d steps, expected %0d", what, step_cycle.size(), WINDOW));
+      return;
+    end
+    first = WINDOW;
+    for (int n = WINDOW - 1; n >= 0; n--) if (step_cycle[n] > ack_cycle) first = n;
+    if (first == 0 || first == WINDOW) begin
+      fail($sformatf("%s: the write did not land inside the window", what));
+      return;
+    end
+    if (step_cycle[first] == ack_cycle + 1) tight_first++;
+    if (step_cycle[first - 1] == ack_cycle) tight_last++;
+
+    expected = switched_at(first, old_hang, new_hang, last_pass);
+    earlier  = switched_at(first - 1, old_hang, new_hang, last_pass);
+    later    = switched_at(first + 1, old_hang, new_hang, last_pass);
+    if (expected == earlier && expected == later)
+      fail($sformatf("%s: the window does not tell sample %0d from its neighbours", what, first));
+    $display("%s: acts on sample %0d, whose step leaves on load edge + %0d", what, first,
+             step_cycle[first] - ack_cycle);
+    for (int n = 0; n < WINDOW; n++)
+      if (step_hs[n] !== expected[n]) begin
+        fail($sformatf("%s: sample %0d has h %0d, expected %0d with hang %0d from sample %0d (its step leaves on load edge + %0d)",
+                       what, n, step_hs[n], expected[n], new_hang, first, step_cycle[first] - ack_cycle));
+        break;
+      end
+  endtask
+
+  // SEQUENCE
+  initial begin
+    automatic int last_pass, anchor;
+    automatic int fixed_hang [] = new[WINDOW];
+    automatic bits_t h;
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+
+    repeat (5) step();
+    rst_n = 1'b1;
+    repeat (3) step();
+
+    // A write of 0 ends a running hang at once, and one of 200 holds h past
+    // where the old hang of 20 would have ended. Every case sweeps the write
+    // over two sample periods around its sample.
+    for (int delay = 0; delay < 2 * SPACING; delay++) begin
+      make_window();
+      foreach (fixed_hang[n]) fixed_hang[n] = 0;
+      h = pulse_state(fixed_hang, last_pass);
+      anchor = last_pass + 20;
+      run_case($sformatf("hang 200 to 0, delay %0d", delay), 200, 0, anchor, delay);
+
+      foreach (fixed_hang[n]) fixed_hang[n] = 20;
+      h = pulse_state(fixed_hang, last_pass);
+      anchor = last_pass + 22;
+      run_case($sformatf("hang 20 to 200, delay %0d", delay), 20, 200, anchor, delay);
+    end
+
+    if (tight_first == 0 || tight_last == 0)
+      fail($sformatf("the writes reached the edge before a step %0d times and the edge of a step %0d times",
+                     tight_first, tight_last));
+    $display("hang: %0d windows, DETECT loaded on the edge before the first changed step in %0d, on the edge of the last unchanged step in %0d",
+             cases, tight_first, tight_last);
+    if (errors == 0) $display("PASS tb_hang");
+    else $error("tb_hang: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $error("tb_hang: timeout");
+    $finish;
+  end
+
+endmodule
