Testbench, revision B

Made with diff -u from an edited copy of tb/. Apply it with patch -p1 from the
repository root, after rtl.patch.

--- a/tb/upw_tb.sv
+++ b/tb/upw_tb.sv
@@ -22,7 +22,7 @@
   localparam int FREE_SHORT_WINDOW = 64;
 
   // Bank arbiter revision under test, which names its figures
-  localparam string REVISION = "a";
+  localparam string REVISION = "b";
 
   // Each group writes its 256 link RAM words after the core reset, one a cycle
   localparam int INITIALIZATION_CYCLES = 256;
@@ -2291,10 +2291,57 @@
       wait_cycles(800);
     end
 
+    reset_in_contention();
     drain();
     final_checks();
   endtask
 
+  // Reset the core while the arbiter holds pair reads of group 0. Every attempt starts its contention the same
+  // number of cycles after the last release, with the same stimulus, so the arbiter holds the same reads each time.
+  // Each offset makes the reset reach the group in the cycle after one of those holds, counting the synchronizer and
+  // the partition input register. The arbiter rules check confirms that the resets land there.
+  task automatic reset_in_contention();
+    int offsets[3] = '{100, 513, 633};
+    int first;
+    logic [31:0] value;
+    bit error;
+    bit cut;
+    drain();
+    first = session_flows.size();
+    add_flows(4'b0001, 16'h0007, 4'b1110);
+    program_sessions(first);
+    pulse_core_reset(core_reset_shortest(), 0.3);
+    foreach (offsets[attempt]) begin
+      demod0.forget();
+
+      // Poll STATUS only once the APB side has seen the reset, or CORE_READY can still read 1 from before it
+      repeat (4) @(posedge apb_clk);
+      wait_core_ready();
+      register_access(0, MTU_ADDRESS, 0, OUTCOME_SUCCESS, value, error, cut);
+      if (value != MTU_RESET)
+        reference.fail($sformatf("MTU_WORDS read in the first cycle after a core reset in contention is %0d", value));
+      write_config(1, 2);
+      resume();
+      while (posedges < release_edge + 1500)
+        wait_cycles(1);
+      start_contention();
+      mac.ready_percent = 100;
+      wait_cycles(offsets[attempt]);
+      contention_feed = 0;
+      pulse_core_reset(core_reset_shortest(), 0.3);
+      progress($sformatf("core reset %0d cycles into contention", offsets[attempt]));
+    end
+    demod0.forget();
+    demod0.rotate = 0;
+    repeat (4) @(posedge apb_clk);
+    wait_core_ready();
+    register_access(0, MTU_ADDRESS, 0, OUTCOME_SUCCESS, value, error, cut);
+    if (value != MTU_RESET)
+      reference.fail($sformatf("MTU_WORDS read in the first cycle after a core reset in contention is %0d", value));
+    write_config(1, 3);
+    resume();
+  endtask
+
   // APB reset alone in mid-traffic and mid-access
   task automatic run_apb_reset();
     logic [31:0] value;
@@ -2495,6 +2542,21 @@
     wait_cycles(4000);
     drain();
 
+    // Flush short bursts of channel 9 by deadline while group 0 is read under contention, so that their reads meet
+    // skid words of the channels in step and the arbiter holds reads
+    start_contention();
+    fork
+      while (contention_feed) begin
+        if (demod_backlog(0, 9) == 0)
+          demod_send(0, 9, 0, random.between(0, 40));
+        wait_cycles(16);
+      end
+    join_none
+    mac.ready_percent = 100;
+    wait_cycles(1500);
+    stop_contention();
+    progress("short bursts flushed while group 0 was read under contention");
+
     // Send tiny bursts back to back into one queue of each group, so that dequeues can find a burst writing it
     pace_all(100, 0);
     for (int burst = 0; burst < 160; burst++)
--- a/tb/upw_tb_arbiter_rules.sv
+++ b/tb/upw_tb_arbiter_rules.sv
@@ -4,7 +4,7 @@
 module upw_tb_arbiter_rules
   import upw_pkg::*;
 #(
-  parameter string REVISION = "a"
+  parameter string REVISION = "b"
 ) (
   input logic                             clk,
   input logic                             reset_n,
