--- a/tb/cdo_tb.sv
+++ b/tb/cdo_tb.sv
@@ -18,7 +18,7 @@
   localparam int REG_SIZE = 1;
   localparam int REG_SCALE = 2;
   localparam int REG_STATUS = 3;
-  localparam logic [7:0] CTRL_REVISION = 8'h13;
+  localparam logic [7:0] CTRL_REVISION = 8'h14;
   localparam int STATUS_IDLE = 16;
   localparam int STATUS_SIZE_ERROR = 17;
   localparam int STATUS_SCALE_ERROR = 18;
@@ -38,9 +38,17 @@
   localparam int STALL_LIMIT = 20000;
   localparam real WATCHDOG_NS = 600000.0;
 
+  // Clock pairs of the core reset sweeps
+  // reg_clk also runs 10% slow, so that the core can enter reset before
+  // reg_ack rises at clk 1.0 ns as well.
+  localparam real GRADE_PERIOD = 1.0;
+  localparam real FAST_GRADE_PERIOD = 0.909;
+  localparam real SLOW_REG_PERIOD = 4.4;
+
   // Clocks
 
   real clk_period = 1.0;
+  real reg_period = REG_PERIOD;
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
 
@@ -57,9 +65,9 @@
     #(REG_PHASE);
     forever begin
       reg_clk = 1'b1;
-      #(REG_PERIOD / 2.0);
+      #(reg_period / 2.0);
       reg_clk = 1'b0;
-      #(REG_PERIOD / 2.0);
+      #(reg_period / 2.0);
     end
   end
 
@@ -943,7 +951,7 @@
     real core_minimum;
 
     core_minimum = 3.0 * clk_period;
-    if (core_minimum < 2.0 * REG_PERIOD) core_minimum = 2.0 * REG_PERIOD;
+    if (core_minimum < 2.0 * reg_period) core_minimum = 2.0 * reg_period;
     return core_minimum + 0.3;
   endfunction
 
@@ -1927,6 +1935,293 @@
     finish_run();
   endtask
 
+  // Core resets across single accesses
+
+  int core_low = 0;
+  real clk_rise_time = 0.0;
+  bit core_released = 1'b0;
+  bit ack_after_reset = 1'b0;
+  int ack_depth = 0;
+  int reads_in_reset = 0;
+
+  // Count the clk edges that sample rst_n low
+  always @(posedge clk) begin : core_low_count
+    core_low = (rst_n === 1'b0) ? core_low + 1 : 0;
+    clk_rise_time = $realtime;
+  end
+
+  // Change both periods while clk is low, so that no clk cycle is cut short.
+  // The monitor times its samples from its own copy of the clk period.
+  task automatic set_clock_periods(input real core_period, input real port_period);
+    @(negedge clk);
+    #(0.01);
+    clk_period = core_period;
+    monitor.clk_period = core_period;
+    reg_period = port_period;
+    repeat (2) wait_reg_edge();
+    $display("%0.1f ns: clk period %0.3f ns, reg_clk period %0.1f ns", $realtime, core_period, port_period);
+  endtask
+
+  // Pair this run's clk period, then the other grade's, with each reg_clk period
+  task automatic set_period_pair(input real run_period, input int pair);
+    real other_period;
+
+    other_period = (run_period < GRADE_PERIOD) ? GRADE_PERIOD : FAST_GRADE_PERIOD;
+    set_clock_periods((pair < 2) ? run_period : other_period, (pair % 2 == 0) ? REG_PERIOD : SLOW_REG_PERIOD);
+  endtask
+
+  // Model word of a register without traffic
+  function automatic logic [31:0] model_word(input int addr);
+    logic [31:0] word;
+
+    word = '0;
+    case (addr)
+      REG_CTRL: word = {CTRL_REVISION, 23'd0, model_enable};
+      REG_SIZE: word = model_size;
+      REG_SCALE: word = model_scale;
+      default: begin
+        word[STATUS_IDLE] = 1'b1;
+        word[STATUS_SIZE_ERROR] = model_size_error;
+        word[STATUS_SCALE_ERROR] = model_scale_error;
+      end
+    endcase
+    return word;
+  endfunction
+
+  // Move every field of a register off its reset value. The other
+  // registers stay at reset, since a read word holds its own fields alone.
+  task automatic set_off_reset(input int addr);
+    case (addr)
+      REG_CTRL: reg_write_checked(REG_CTRL, 32'd1);
+      REG_SIZE: reg_write_checked(REG_SIZE, 32'd40);
+      REG_SCALE: reg_write_checked(REG_SCALE, 32'h000a_0b0c);
+      default: begin
+        reg_write_checked(REG_SIZE, 32'd65);
+        reg_write_checked(REG_SCALE, 32'h0000_0040);
+      end
+    endcase
+  endtask
+
+  // Wait for a reg_clk edge whose next clk edge is due within the given
+  // fifth of a clk cycle. Give up after five edges, because some period
+  // pairs keep one phase.
+  task automatic await_clk_phase(input int fifth);
+    for (int count = 0; count < 5; count++) begin
+      real lead;
+
+      @(posedge reg_clk);
+      lead = clk_rise_time + clk_period - $realtime;
+      if (int'($floor(lead * 5.0 / clk_period)) == fifth) return;
+    end
+  endtask
+
+  // Wait for reg_ack, which must rise within 8 reg_clk cycles of the load
+  // edge or of H3 on reg_clk, whichever comes later. Note whether it showed
+  // after rst_n rose, and for how many clk edges rst_n had been sampled low
+  // when it rose.
+  task automatic await_ack_near_reset(input string access, output logic [31:0] rdata);
+    int high_edges;
+    int waited;
+    int depth;
+    bit seen;
+
+    high_edges = reg_core_high;
+    waited = -1;
+    depth = 0;
+    seen = 1'b0;
+    rdata = '0;
+    for (int cycle = 0; cycle < ACK_LIMIT && !seen; cycle++) begin
+      @(posedge reg_clk);
+      high_edges = (rst_n === 1'b0) ? 0 : high_edges + 1;
+      waited = (high_edges <= 3) ? 0 : waited + 1;
+      if (reg_ack === 1'b1) begin
+        seen = 1'b1;
+        rdata = reg_rdata;
+        reg_ack_time = $realtime;
+        ack_after_reset = core_released;
+        ack_depth = depth;
+      end
+      depth = core_low;
+    end
+    if (!seen) fail($sformatf("%s got no reg_ack in %0d reg_clk cycles", access, ACK_LIMIT));
+    if (waited > 9) begin
+      fail($sformatf("%s acknowledged %0d reg_clk cycles after its load edge or H3 of rst_n", access, waited - 1));
+    end
+  endtask
+
+  // Read a register while rst_n falls offset ns after the load edge, for its
+  // least low time. A read whose reg_ack showed before the reset returns the
+  // word of before the reset, and any other the reset word.
+  task automatic read_across_reset(input int addr, input real offset, input int fifth);
+    logic [31:0] old_word;
+    logic [31:0] expected;
+    logic [31:0] rdata;
+
+    old_word = model_word(addr);
+    reg_lock();
+    core_released = 1'b0;
+    await_clk_phase(fifth);
+    fork
+      begin
+        core_reset_pulse(2.0 * reg_period + offset, core_reset_minimum());
+        core_released = 1'b1;
+      end
+      begin
+        reg_raise(1'b0, addr, '0);
+        await_ack_near_reset($sformatf("read of %s", reg_name(addr)), rdata);
+        reg_drop();
+        reg_await_release();
+      end
+    join
+    reg_unlock();
+    wait_core_open();
+    model_reset();
+
+    expected = ack_after_reset ? model_word(addr) : old_word;
+    if (rdata !== expected) begin
+      fail($sformatf("read of %s with rst_n falling %0.3f ns after the load edge (clk %0.3f ns, reg_clk %0.1f ns), reg_ack %s the reset: %h, expected %h",
+                     reg_name(addr), offset, clk_period, reg_period, ack_after_reset ? "after" : "before", rdata, expected));
+    end
+  endtask
+
+  // Sweep the fall of rst_n from one reg_clk cycle before the load edge of a
+  // read to the cycle after its reg_ack rises, a quarter cycle a step from
+  // 1 ps after each edge. Then let it fall 1 ps after the second and the
+  // third edge after the load edge at five clk phases, where the core can
+  // enter reset before reg_ack rises.
+  task automatic read_reset_sweep(input int addr);
+    int shown;
+    int in_reset;
+    int redone;
+
+    shown = 0;
+    in_reset = 0;
+    redone = 0;
+    for (int step = 0; step < 30; step++) begin
+      real offset;
+
+      if (step < 20) offset = 0.001 + (step - 4) * reg_period / 4.0;
+      else offset = 0.001 + (2 + (step - 20) / 5) * reg_period;
+      set_off_reset(addr);
+      read_across_reset(addr, offset, step % 5);
+      if (ack_after_reset) begin
+        redone++;
+      end else begin
+        shown++;
+        if (ack_depth >= 4) in_reset++;
+      end
+    end
+    reads_in_reset += in_reset;
+    if (shown == 0 || redone == 0) fail($sformatf("reset sweep of a read of %s missed one of its two outcomes", reg_name(addr)));
+    $display("%0.1f ns: rst_n swept across a read of %s in 30 steps: %0d shown before the reset (%0d with the core in reset), %0d after",
+             $realtime, reg_name(addr), shown, in_reset, redone);
+  endtask
+
+  // Write SCALE, and raise a write of next_addr at the first reg_clk edge
+  // that shows reg_ack low, while rst_n falls offset ns after the first load
+  // edge. A write acknowledged after the reset must hold, and the reset
+  // clears any other.
+  task automatic write_across_reset(input int next_addr, input logic [31:0] next_value, input real offset,
+                                    input int fifth, output bit first_after, output bit next_in_reset, output bit next_after);
+    logic [31:0] first_value;
+    logic [31:0] rdata;
+
+    first_value = 32'h000a_0b0c;
+    reg_lock();
+    core_released = 1'b0;
+    await_clk_phase(fifth);
+    fork
+      begin
+        core_reset_pulse(2.0 * reg_period + offset, core_reset_minimum());
+        core_released = 1'b1;
+      end
+      begin
+        reg_raise(1'b1, REG_SCALE, first_value);
+        await_ack_near_reset("write of SCALE", rdata);
+        first_after = ack_after_reset;
+        reg_drop();
+        reg_await_release();
+
+        // Raise the next write at once
+        #(REG_DRIVE);
+        next_in_reset = rst_n === 1'b0;
+        reg_raise_now(1'b1, next_addr, next_value);
+        await_ack_near_reset($sformatf("write of %s raised as reg_ack fell", reg_name(next_addr)), rdata);
+        next_after = ack_after_reset;
+        reg_drop();
+        reg_await_release();
+      end
+    join
+    reg_unlock();
+    wait_core_open();
+
+    // Read both registers back
+    model_reset();
+    if (first_after) model_write(REG_SCALE, first_value);
+    if (next_after) model_write(next_addr, next_value);
+    check_after_writes(REG_SCALE, offset, first_after, next_after);
+    check_after_writes(REG_CTRL, offset, first_after, next_after);
+  endtask
+
+  // Compare a register with the model after a write step
+  task automatic check_after_writes(input int addr, input real offset, input bit first_after, input bit next_after);
+    logic [31:0] rdata;
+
+    reg_access(1'b0, addr, '0, rdata);
+    if (rdata !== model_word(addr)) begin
+      fail($sformatf("%s read %h, expected %h, with rst_n falling %0.3f ns after the load edge of a write of SCALE (clk %0.3f ns, reg_clk %0.1f ns, writes acknowledged %s and %s the reset)",
+                     reg_name(addr), rdata, model_word(addr), offset, clk_period, reg_period,
+                     first_after ? "after" : "before", next_after ? "after" : "before"));
+    end
+  endtask
+
+  // Sweep the fall of rst_n from the load edge of a write of SCALE to past
+  // its end, in quarters of a reg_clk cycle from 1 ps after each edge
+  task automatic write_reset_sweep(input int next_addr, input logic [31:0] next_value);
+    int steps;
+    int redone;
+    int raised_low;
+
+    steps = sweep_steps(6.0 * reg_period, reg_period / 4.0);
+    redone = 0;
+    raised_low = 0;
+    for (int step = 0; step < steps; step++) begin
+      bit first_after;
+      bit next_in_reset;
+      bit next_after;
+
+      write_across_reset(next_addr, next_value, 0.001 + step * reg_period / 4.0, step % 5,
+                         first_after, next_in_reset, next_after);
+      if (first_after) redone++;
+      else if (next_in_reset) raised_low++;
+    end
+    if (raised_low == 0) fail($sformatf("no write of %s was raised while rst_n was low", reg_name(next_addr)));
+    $display("%0.1f ns: rst_n swept across writes of SCALE and %s in %0d steps: %0d performed after the reset, %0d raised while rst_n was low",
+             $realtime, reg_name(next_addr), steps, redone, raised_low);
+  endtask
+
+  // Sweep core resets across reads, across writes, or both. The bench's run
+  // list takes both in one run, because sign-off allows twelve runs at most.
+  task automatic run_reset_sweeps(input bit reads, input bit writes);
+    real run_period;
+
+    power_on();
+    run_period = clk_period;
+    for (int pair = 0; pair < 4; pair++) begin
+      set_period_pair(run_period, pair);
+      if (reads) begin
+        for (int addr = REG_CTRL; addr <= REG_STATUS; addr++) read_reset_sweep(addr);
+      end
+      if (writes) begin
+        write_reset_sweep(REG_SCALE, 32'h002a_d515);
+        write_reset_sweep(REG_CTRL, 32'd1);
+      end
+    end
+    if (reads && reads_in_reset == 0) fail("no read of the reset sweeps was acknowledged with the core logic in reset");
+    set_clock_periods(run_period, REG_PERIOD);
+    finish_run();
+  endtask
+
   // Run selection
 
   initial begin : main
@@ -1951,6 +2246,9 @@
       "scale_corners": run_scale_corners();
       "registers": run_registers();
       "rates": run_rates();
+      "reset_read": run_reset_sweeps(1'b1, 1'b0);
+      "reset_write": run_reset_sweeps(1'b0, 1'b1);
+      "reset_access": run_reset_sweeps(1'b1, 1'b1);
       default: fail({"unknown test ", test_name});
     endcase
   end
