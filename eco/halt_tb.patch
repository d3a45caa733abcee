diff --git a/tb/vxu_harness.sv b/tb/vxu_harness.sv
index 5bd42c7..7ea36ef 100644
--- a/tb/vxu_harness.sv
+++ b/tb/vxu_harness.sv
@@ -56,6 +56,8 @@ module vxu_harness (
   localparam int META_RESET_BEAT = 18;
   localparam int META_RESET_DELAY = 19;
   localparam int META_READBACK = 20;
+  localparam int META_RESTART = 21;
+  localparam int META_DURING = 22;
 
   // Illegal words in the ops run, as many as model/make_cases.py writes
   localparam int ILLEGAL_WORDS = 57;
@@ -692,9 +694,9 @@ module vxu_harness (
     if (meta[META_READBACK][8])
       ring_config(compute_stage, REG_READBACK, 16'(meta[META_READBACK][6:0]));
     if (meta[META_CONTROL][8])
-      ring_config(compute_stage, REG_CONTROL, 16'(meta[META_CONTROL][1:0]));
+      ring_config(compute_stage, REG_CONTROL, 16'(meta[META_CONTROL][2:0]));
     if (stages > compute_stage + 1 && meta[META_CONTROL1][8])
-      ring_config(compute_stage + 1, REG_CONTROL, 16'(meta[META_CONTROL1][1:0]));
+      ring_config(compute_stage + 1, REG_CONTROL, 16'(meta[META_CONTROL1][2:0]));
     ring_settle();
   endtask
 
@@ -946,6 +948,7 @@ module vxu_harness (
     longint shared_pair;
     longint shared_ab;
     longint passthrough;
+    longint halt_step;
     int step_cycles;
     int write_delay;
 
@@ -998,6 +1001,12 @@ module vxu_harness (
     $display("FIGURE workload_start_ns %0d", longint'($realtime));
     run_phase("wl_main");
     $display("FIGURE workload_end_ns %0d", longint'($realtime));
+
+    // halt_mode_step_cycles is step_cycles measured with CONTROL bit 2 at 1
+    measure_steps("wl_halt1", "wl_halt9", halt_step);
+    $display("FIGURE halt_mode_step_cycles %0d", halt_step);
+    if (halt_step != 72)
+      fail($sformatf("halt_mode_step_cycles %0d, the specification gives 72", halt_step));
   endtask
 
   task automatic test_conflicts();
@@ -1425,6 +1434,135 @@ module vxu_harness (
     phase_check();
   endtask
 
+  // Halt on overflow, CONTROL bit 2
+  task automatic test_halt();
+    string positions [6];
+    positions = '{"hl_add_first", "hl_add_middle", "hl_add_last", "hl_sub_first",
+                  "hl_sub_middle", "hl_sub_last"};
+    foreach (positions[i]) begin
+      run_phase(positions[i]);
+      run_phase({positions[i], "_clean"});
+    end
+    run_phase("hl_wait");
+    run_phase("hl_wait_clean");
+    source_gap_percent = 10;
+    sink_ready_percent = 80;
+    run_phase("hl_combined");
+    run_phase("hl_null");
+    run_phase("hl_after0_a");
+    run_phase("hl_after0_b");
+    source_gap_percent = 0;
+    sink_ready_percent = 100;
+    run_phase("hl_restart_halt");
+    run_phase("hl_restart_stop");
+    run_phase("hl_restart_run");
+    run_phase("hl_restart_clean");
+    run_phase("hl_illegal");
+    run_phase("hl_illegal_clean");
+  endtask
+
+  // Bit 2 written while a program runs, and runs that start while a step of
+  // the run before still issues
+  task automatic test_halt_control();
+    run_phase("hc_late_a");
+    run_phase("hc_late_b");
+    run_phase("hc_stay_run");
+    run_phase("hc_stay_clear");
+    run_phase("hc_stay_all");
+    run_phase("hc_late_clean");
+    run_phase("hc_early_a");
+    run_phase("hc_early_b");
+    run_phase("hc_early_clean");
+    run_phase("hc_off_a");
+    run_phase("hc_off_b");
+    run_phase("hc_end_a");
+    run_phase("hc_end_b");
+    run_phase("hc_clear_a");
+    run_phase("hc_clear_b");
+    run_phase("hc_clear_c");
+    run_phase("hc_clear_clean");
+    restart_during_step("hc_old");
+    run_phase("hc_old_b");
+    run_phase("hc_old_clean");
+    restart_during_step("hc_older");
+    run_phase("hc_older_b");
+    run_phase("hc_older_clean");
+    restart_during_step("hc_edge");
+    run_phase("hc_edge_b");
+    run_phase("hc_edge_clean");
+    status_during_step("hc_running");
+  endtask
+
+  // The phase's last input beat completes the sources of a long step. Run is
+  // written 0 once that step has started and 1 again while it still issues,
+  // at the write spacing of the directed writes. Probes in the RTL saw the
+  // step start 13 to 21 cycles after the last beat, run 0 taken 35 to 43
+  // cycles after the start and run 1 taken 88 to 95 cycles before the step's
+  // last issue.
+  localparam int RESTART_DELAY = 20;
+
+  task automatic restart_during_step(input string name);
+    phase_setup(name);
+    phase_stream();
+    wait (source_queue.size() == 0);
+    wait_cycles(RESTART_DELAY);
+    ring_config(compute_stage, REG_CONTROL, 16'h0000);
+    ring_config(compute_stage, REG_CONTROL, 16'(meta[META_RESTART][2:0]));
+    phase_wait();
+    phase_check();
+  endtask
+
+  // STATUS read while a 192-cycle step that overflowed in its first beat still
+  // issues. A READ returns a state at most 9 ring cycles plus 8 core cycles
+  // old. Probes in the RTL saw the first overflow 17 cycles after the last
+  // input beat and the last write 206 cycles after it. The state read is from
+  // 44 to 122 cycles after that beat, between the two with room to spare.
+  localparam int DURING_DELAY = 100;
+
+  task automatic status_during_step(input string name);
+    logic [15:0] value;
+    phase_setup(name);
+    phase_stream();
+    wait (source_queue.size() == 0);
+    wait_cycles(DURING_DELAY);
+    read_register(compute_stage, REG_STATUS, value);
+    check_masked({name, " STATUS while the step issues"}, value, meta[META_DURING][31:0]);
+    phase_wait();
+    phase_check();
+  endtask
+
+  // Ring resets and a core reset while halted, or waiting with bit 2 at 1
+  task automatic test_halt_reset();
+    run_phase("hr_halt");
+    ring_reset_alone();
+    run_phase("hr_ring_kept");
+    run_phase("hr_clean");
+    run_phase("hr_wait_a");
+    ring_reset_alone();
+    run_phase("hr_wait_b");
+    @(negedge clk);
+    reset_remaining = 40;
+    wait (reset_remaining == 0 && !rst_driven_low);
+    wait_cycles(64);
+    repeat (3) @(posedge ring_clk);
+    check_status_cleared();
+    run_phase("hr_core_after");
+    run_phase("hr_core_halt");
+  endtask
+
+  // Three ring edges of reset with the ring idle, then idle words until the
+  // ring side has seen the core ready again
+  task automatic ring_reset_alone();
+    ring_line_t line;
+    ring_drain();
+    line = '0;
+    line.reset = 1'b1;
+    line.check = 1'b1;
+    repeat (3) ring_queue.push_back(line);
+    ring_idle(24);
+    ring_drain();
+  endtask
+
   task automatic test_chain_workload();
     longint step;
     longint passthrough;
@@ -1509,6 +1647,9 @@ module vxu_harness (
       "ring":         test_ring();
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
+      "halt":         test_halt();
+      "halt_control": test_halt_control();
+      "halt_reset":   test_halt_reset();
       "lanes2":       test_lanes2();
       default:        fail({"no run named ", test_name});
     endcase
