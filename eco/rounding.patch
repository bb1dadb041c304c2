--- a/rtl/dm_config.sv
+++ b/rtl/dm_config.sv
@@ -38,7 +38,7 @@
   input  logic [3:0][27:0] cfg_rdata
 );
 
-  localparam logic [31:0] IDENTITY         = 32'h524D_0100;
+  localparam logic [31:0] IDENTITY         = 32'h524D_0101;
   localparam logic [7:0]  RESET_GAIN       = 8'h08;
   localparam logic [7:0]  RATE_LIMIT       = 8'd245;
   localparam logic [8:0]  FRAME_AMPLITUDES = 9'd128;
--- a/rtl/dm_mapper.sv
+++ b/rtl/dm_mapper.sv
@@ -134,7 +134,7 @@
       logic [7:0] scaled;
       logic [7:0] magnitude;
 
-      scaled    = 8'((11'(2*amplitude + 1) * 11'(gain)) >> 3);
+      scaled    = 8'((11'(2*amplitude + 1) * 11'(gain) + 11'd4) >> 3);
       magnitude = scaled > 8'd127 ? 8'd127 : scaled;
       level_next[amplitude]     = magnitude;
       level_next[amplitude + 4] = -magnitude;
--- a/tb/dm_model_pkg.sv
+++ b/tb/dm_model_pkg.sv
@@ -347,9 +347,10 @@
   // Output level
   // ==========================================================================
 
+  // Nearest level, halves rounded up
   function automatic logic [7:0] output_level(int amplitude, bit sign, int gain);
     int magnitude;
-    magnitude = ((2 * amplitude + 1) * gain) >> 3;
+    magnitude = ((2 * amplitude + 1) * gain + 4) >> 3;
     if (magnitude > 127)
       magnitude = 127;
     return sign ? 8'(-magnitude) : 8'(magnitude);
--- a/tb/dm_bench_pkg.sv
+++ b/tb/dm_bench_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDRESS_RATE          = 12'h100;
   localparam logic [11:0] ADDRESS_COMP          = 12'h200;
 
-  localparam logic [31:0] ID_VALUE      = 32'h524D_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h524D_0101;
   localparam logic [31:0] SC_CFG_RESET  = 32'h0000_0800;
   localparam int          GAIN_RESET    = 8;
 
--- a/tb/rowan_dm_tb.sv
+++ b/tb/rowan_dm_tb.sv
@@ -2130,6 +2130,14 @@
   endtask
 
   // ==========================================================================
+  // Runs: rounded output levels
+  // ==========================================================================
+
+  // Included here rather than with the other cases, because its runs use
+  // the bench's own state declared above.
+  `include "tests/cases/rounding.svh"
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -2163,7 +2171,8 @@
     $asserton;
 
     if (!(test_name inside {"workload", "random", "exhaust", "oversize", "backlog", "starve", "late",
-                            "registers", "core_reset", "port_reset", "reg_reset"}))
+                            "registers", "core_reset", "port_reset", "reg_reset", "rounding",
+                            "gain_sweep"}))
       bench_fail($sformatf("unknown test %s", test_name));
     bench_started = 1'b1;
   end
@@ -2263,5 +2272,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "rounding") begin
+      run_rounding();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "gain_sweep") begin
+      run_gain_sweep();
+      finish_run();
+    end
+  end
 
 endmodule
--- a/tests/hub/dm_hub_bench_tb.sv
+++ b/tests/hub/dm_hub_bench_tb.sv
@@ -227,9 +227,10 @@
     return 4 * (frame % 4) + (frame / 4) % 4;
   endfunction
 
+  // Nearest level, halves rounded up
   function automatic int output_level(int amplitude, bit sign, int gain);
     int magnitude;
-    magnitude = ((2 * amplitude + 1) * gain) >> 3;
+    magnitude = ((2 * amplitude + 1) * gain + 4) >> 3;
     if (magnitude > 127) begin
       magnitude = 127;
     end
@@ -986,6 +987,29 @@
     late_max = 0;
   endtask
 
+  // Gains with a fraction on every subcarrier, then every gain from 0 to
+  // 255, eight a phase. The workload's schedule and counts give every frame
+  // all four amplitudes, and each phase starts with the hub empty, so every
+  // frame has one known gain.
+  task automatic run_rounding();
+    logic [63:0] gains;
+
+    workload_mix = 1'b1;
+    set_gains({8'd131, 8'd3, 8'd204, 8'd4, 8'd255, 8'd254, 8'd253, 8'd252});
+    traffic(64, 100, 100, 0);
+    drain("gains with a fraction");
+
+    for (int phase = 0; phase < 32; phase++) begin
+      for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
+        gains[8*subcarrier +: 8] = 8'(8 * phase + (subcarrier + phase) % 8);
+      end
+      set_gains(gains);
+      traffic(16, 80, 100, 10);
+      drain($sformatf("gains %0d to %0d", 8 * phase, 8 * phase + 7));
+    end
+    workload_mix = 1'b0;
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -1015,6 +1039,7 @@
       "reset":    run_reset();
       "random":   run_random();
       "workload": run_workload();
+      "rounding": run_rounding();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/model/model_check.sv
+++ b/tests/model/model_check.sv
@@ -400,7 +400,7 @@
       if (output_level(amplitude, 1, 0) != 8'd0)
         fail("gain 0 level is not 0");
     end
-    if (output_level(3, 1, 255) != 8'h81 || output_level(1, 0, 255) != 8'd95 || output_level(2, 0, 12) != 8'd7)
+    if (output_level(3, 1, 255) != 8'h81 || output_level(1, 0, 255) != 8'd96 || output_level(2, 0, 12) != 8'd8)
       fail("scaled levels differ from the hand values");
   endtask
 
--- a/tests/unit/dm_top_ctrl_tb.sv
+++ b/tests/unit/dm_top_ctrl_tb.sv
@@ -484,7 +484,7 @@
   // --------------------------------------------------------------------------
 
   task automatic check_settings();
-    read_reg(12'h000, 32'h524D_0100);
+    read_reg(12'h000, 32'h524D_0101);
     read_reg(12'h001, {31'b0, mirror_enable});
     read_reg(12'h003, {28'b0, mirror_last});
     for (int sc = 0; sc < 8; sc++) begin
@@ -943,7 +943,7 @@
       wait (rst_n && reg_rst_n);
       reg_edge();
       access(1'b0, 12'h000, '0, rdata, error);
-      check(!error && rdata == 32'h524D_0100, $sformatf("sweep %0d: read after reset gave %08h error %0d",
+      check(!error && rdata == 32'h524D_0101, $sformatf("sweep %0d: read after reset gave %08h error %0d",
                                                         round, rdata, error));
       read_value(12'h003, rdata);
       read_value(12'h003, again);
