Halt on overflow, the RTL change of release 1.2 against rtl/ (make halt_rtl applies it to a copy)
--- a/rtl/vxu_cdc.sv
+++ b/rtl/vxu_cdc.sv
@@ -29,6 +29,7 @@
   output logic [63:0] prog_data,
   output logic [3:0]  stage,
   output logic        run,
+  output logic        halt_on_overflow,
   output logic        clear_errors,
   output logic        readback_request,
   output logic [6:0]  readback_address,
@@ -162,6 +163,7 @@
       readback_request <= 1'b0;
       stage <= 4'd0;
       run <= 1'b0;
+      halt_on_overflow <= 1'b0;
       readback_address <= 7'd0;
     end else begin
       prog_write <= write_strobe && write_program;
@@ -172,6 +174,7 @@
       end
       if (config_write && write_address[2:0] == REGISTER_CONTROL) begin
         run <= write_data[0];
+        halt_on_overflow <= write_data[2];
       end
       if (config_write && write_address[2:0] == REGISTER_READBACK) begin
         readback_address <= write_data[6:0];
--- a/rtl/vxu_ring.sv
+++ b/rtl/vxu_ring.sv
@@ -22,6 +22,7 @@
   output logic [63:0] prog_data,
   output logic [3:0]  stage,
   output logic        run,
+  output logic        halt_on_overflow,
   output logic        clear_errors,
   output logic        readback_request,
   output logic [6:0]  readback_address,
@@ -226,6 +227,7 @@
     .prog_data        (prog_data),
     .stage            (stage),
     .run              (run),
+    .halt_on_overflow (halt_on_overflow),
     .clear_errors     (clear_errors),
     .readback_request (readback_request),
     .readback_address (readback_address),
--- a/rtl/vxu_bank_sched.sv
+++ b/rtl/vxu_bank_sched.sv
@@ -61,6 +61,7 @@
   // write stage
   output logic            compare_collect,
   output logic            compare_last,
+  output logic            write_stage_last,
   output logic            last_write,
   output logic            last_write_bank,
   output logic [5:0]      finishing_object,
@@ -374,8 +375,6 @@
   end
 
   // write stage
-  logic write_stage_last;
-
   assign write_stage_last = table_valid[WRITE_STAGE] && table_last[WRITE_STAGE];
   assign compare_collect = table_valid[WRITE_STAGE] && !table_write[WRITE_STAGE];
   assign compare_last = compare_collect && table_last[WRITE_STAGE];
--- a/rtl/vxu.sv
+++ b/rtl/vxu.sv
@@ -67,6 +67,7 @@
   logic [63:0] prog_data;
   logic [3:0] stage;
   logic run;
+  logic halt_on_overflow;
   logic clear_errors;
   logic readback_request;
   logic [6:0] readback_address;
@@ -94,6 +95,7 @@
     .prog_data(prog_data),
     .stage(stage),
     .run(run),
+    .halt_on_overflow(halt_on_overflow),
     .clear_errors(clear_errors),
     .readback_request(readback_request),
     .readback_address(readback_address),
@@ -121,6 +123,7 @@
   logic step_busy;
   logic first_issue;
   logic last_issue;
+  logic write_stage_last;
   logic last_write;
   logic last_write_bank;
   logic [5:0] finishing_object;
@@ -172,6 +175,7 @@
     .prog_address(prog_address),
     .prog_data(prog_data),
     .run(run),
+    .halt_on_overflow(halt_on_overflow),
     .clear_errors(clear_errors),
     .readback_request(readback_request),
     .readback_address(readback_address),
@@ -196,6 +200,7 @@
     .step_busy(step_busy),
     .first_issue(first_issue),
     .last_issue(last_issue),
+    .write_stage_last(write_stage_last),
     .last_write(last_write),
     .last_write_bank(last_write_bank),
     .finishing_object(finishing_object),
@@ -306,6 +311,7 @@
     .operand_row_valid(operand_row_valid),
     .compare_collect(compare_collect),
     .compare_last(compare_last),
+    .write_stage_last(write_stage_last),
     .last_write(last_write),
     .last_write_bank(last_write_bank),
     .finishing_object(finishing_object),
--- a/rtl/vxu_sequencer.sv
+++ b/rtl/vxu_sequencer.sv
@@ -17,6 +17,7 @@
   input  logic [6:0]  prog_address,
   input  logic [63:0] prog_data,
   input  logic        run,
+  input  logic        halt_on_overflow,
   input  logic        clear_errors,
   input  logic        readback_request,
   input  logic [6:0]  readback_address,
@@ -43,6 +44,7 @@
   input  logic        step_busy,
   input  logic        first_issue,
   input  logic        last_issue,
+  input  logic        write_stage_last,
   input  logic        last_write,
   input  logic        last_write_bank,
   input  logic [5:0]  finishing_object,
@@ -489,8 +491,11 @@
   logic destination_claimed;
   logic command_room;
   logic ready;
+  logic hold;
+  logic may_start;
   logic start;
   logic stop_illegal;
+  logic stop_overflow;
 
   assign sources_full = a_state == STATE_FULL && (!head.has_b || b_state == STATE_FULL);
   assign destination_free = dst_state == STATE_EMPTY || dst_state == STATE_FULL;
@@ -510,7 +515,10 @@
     end
   end
 
-  assign start = running && head_valid && !head.illegal && ready;
+  // The halt gate comes from registers only, so it joins running rather than
+  // the late start conditions.
+  assign may_start = running && !hold;
+  assign start = may_start && head_valid && !head.illegal && ready;
   assign stop_illegal = running && head_valid && head.illegal;
   assign queue_pop = start;
   assign end_start = start && head.is_end;
@@ -656,7 +664,7 @@
       run_previous <= run;
       if (run_rise) begin
         running <= 1'b1;
-      end else if (!run || stop_illegal) begin
+      end else if (!run || stop_illegal || stop_overflow) begin
         running <= 1'b0;
       end
       if (stop_illegal) begin
@@ -723,6 +731,57 @@
     end
   end
 
+  // Halt on overflow. In this mode an instruction waits for the last bank write
+  // of every lane step before it, and once a lane step of the current run has
+  // overflowed and every started step has made its last write, the sequencer
+  // stops in front of the next instruction. The record and the stale flag have
+  // no reset of their own, since a core reset clears running and run, which
+  // clear them.
+  logic run_overflow;
+  logic stale_step;
+  logic steps_pending;
+  logic tail_done;
+  logic overflow_recorded;
+
+  assign steps_pending = step_busy || (write_counting && !last_write);
+  assign overflow_recorded = run_overflow && !clear_errors;
+  assign hold = halt_on_overflow && (overflow_recorded || steps_pending);
+  assign stop_overflow = head_valid && halt_on_overflow && overflow_recorded && !steps_pending;
+
+  // A run can start while a step of the previous run is still issuing, and that
+  // step's overflows must not halt the new run. Its last overflow comes while
+  // its last beat is in the write stage, one cycle before the first overflow of
+  // a step that started behind it, so the stale flag clears there. A run that
+  // starts one cycle later finds the step done. The run bit changes once per
+  // crossing write, over 20 cycles apart, so no older step is in flight.
+  assign tail_done = write_stage_last || last_write;
+
+  always_ff @(posedge clk) begin
+    if (!run || tail_done) begin
+      stale_step <= 1'b0;
+    end else if (run_rise && steps_pending) begin
+      stale_step <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!running) begin
+      run_overflow <= 1'b0;
+    end else if (overflow && !stale_step) begin
+      run_overflow <= 1'b1;
+    end else if (clear_errors) begin
+      run_overflow <= 1'b0;
+    end
+  end
+
+  // overflow timing that the stale flag relies on
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      assert (!overflow || step_busy || (write_counting && write_span <= 4'd7));
+      assert (!(run_rise && step_busy && write_counting && write_span < 4'd7));
+    end
+  end
+
   // legal state changes
   always_ff @(posedge clk) begin
     if (reset_n) begin
