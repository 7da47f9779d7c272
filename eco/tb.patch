--- a/tb/chdec_tb.sv
+++ b/tb/chdec_tb.sv
@@ -382,9 +382,9 @@
   int          trace_errors = 0;
 
   function automatic bit burst_matches(int burst);
-    if (burst_length[burst] != burst_words.size()) return 1'b0;
+    if (burst_length[burst] != burst_words.size()) return other_matches(burst);
     for (int beat = 0; beat < burst_words.size(); beat++)
-      if (expected_word(burst, beat) != burst_words[beat]) return 1'b0;
+      if (expected_word(burst, beat) != burst_words[beat]) return other_matches(burst);
     return 1'b1;
   endfunction
 
@@ -973,7 +973,7 @@
     set_reg_period(37.3);
     reg_expect(CONTROL, 32'h3, "reset value");
     reg_expect(LIST_RULE, LIST_RULE_RESET, "reset value");
-    reg_expect(ACCEPT_THRESHOLD, 32'h0, "reset value");
+    reg_expect(ACCEPT_THRESHOLD, 32'h0000_00FF, "reset value");
     reg_expect(STATUS, 32'h0, "reset value");
     for (int address = 32'h08; address <= 32'h0C; address++) reg_expect(8'(address), 32'h0, "reset value");
     for (int address = 32'h10; address <= 32'h17; address++) reg_expect(8'(address), 32'h0, "reset value");
@@ -984,7 +984,7 @@
     reg_write(LIST_RULE, 32'hFFFF_FFFF);
     reg_expect(LIST_RULE, LIST_RULE_MASK, "LIST_RULE fields");
     reg_write(ACCEPT_THRESHOLD, 32'hFFFF_FFFF);
-    reg_expect(ACCEPT_THRESHOLD, 32'h0, "ACCEPT_THRESHOLD in the base revision");
+    reg_expect(ACCEPT_THRESHOLD, 32'h0000_00FF, "ACCEPT_THRESHOLD fields");
     reg_write(FRAMES_IN, 32'h0000_1234);
     reg_expect(FRAMES_IN, 32'h0, "counter after a write");
     reg_write(STATUS, 32'hFFFF_FFFF);
@@ -1202,7 +1202,7 @@
           reg_expect(LIST_RULE, old_value, "second read after a port reset");
         end else begin
           reg_expect(LIST_RULE, old_value, $sformatf("first read after a port reset %0.1f ns into a read", offset));
-          reg_expect(ACCEPT_THRESHOLD, 32'h0, "second read after a port reset");
+          reg_expect(ACCEPT_THRESHOLD, 32'h0000_00FF, "second read after a port reset");
         end
       end
     end
@@ -1378,6 +1378,8 @@
     check_counters("end of run");
   endtask
 
+`include "tb/chdec_tb_eco.svh"
+
   // MAIN
   initial begin
     int period_ps;
@@ -1401,6 +1403,7 @@
       "reg_reset": run_reg_reset();
       "latency": run_latency();
       "workload": run_workload();
+      "eco_threshold": run_eco();
       default: fail_now($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,7 @@
 work=build/tb
 threads=4
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-runs_all=(modes noise list inband stalls regs core_reset reg_reset errors latency workload)
+runs_all=(modes noise list inband stalls regs core_reset reg_reset errors latency workload eco_threshold)
 runs=("$@")
 [ ${#runs[@]} -eq 0 ] && runs=("${runs_all[@]}")
 
