--- a/tb/lttpr_tb_runs.svh
+++ b/tb/lttpr_tb_runs.svh
@@ -266,6 +266,11 @@
     set_skew(lane, line_code::random_below(blocks * 132 + 1));
 endfunction
 
+// late lane and skews of the recovery sweep
+int sweep_phase;
+int sweep_late;
+int sweep_skew;
+
 function automatic void configure_run();
   int base;
   case (test_name)
@@ -352,6 +357,20 @@
         cb_override[frame_key(0, index)] = 0;
       watchdog_ns = 200000.0;
     end
+    "recovery": begin
+      if (!$value$plusargs("phase=%d", sweep_phase))
+        sweep_phase = 0;
+      if (!$value$plusargs("late=%d", sweep_late))
+        sweep_late = LATE_LANE;
+      if (!$value$plusargs("skew=%d", sweep_skew))
+        sweep_skew = 1452;
+      for (int lane = 0; lane < 4; lane++)
+        set_skew(lane, (lane == sweep_late) ? sweep_phase + sweep_skew : sweep_phase);
+      random_skew(1, 4);
+      for (int index = 0; index < 4000; index++)
+        cb_override[frame_key(0, index)] = 0;
+      watchdog_ns = 60000.0;
+    end
     "rxstart": begin
       random_skew(0, 4);
       random_skew(1, 4);
@@ -386,6 +405,7 @@
       run_meet();
     end
     "overflow": run_overflow();
+    "recovery": run_recovery();
     "rxstart": run_rxstart();
     default: ;
   endcase
@@ -1605,6 +1625,31 @@
   wait_checked(link, last);
 endtask
 
+// one recovery after an overflow of link A, with the late lane a given skew behind the others
+task automatic run_recovery();
+  int last;
+  int waited;
+  int falls [0:1];
+  int rises [0:1];
+  start_run();
+  write_link_control(32'h0000_0031);
+  bring_up(2'b01);
+  send_and_check(0, 2);
+  clear_counters();
+  clear_irq(32'h0000_007F);
+  falls = link_falls;
+  rises = link_rises;
+  overflow_link_a(OVERFLOW_SPEED, 0, waited);
+  wait_cycles(40);
+  await_recovery();
+  bring_up(2'b01);
+  inject_correctable(0, 3, 8, last);
+  wait_checked(0, last);
+  check_edges("after an overflow", falls, rises, 0);
+  $display("FIGURE recovery %0d phase %0d late %0d skew %0d", recovery_cycles[0], sweep_phase, sweep_late,
+           sweep_skew);
+endtask
+
 task automatic run_overflow();
   int last;
   int waited;
