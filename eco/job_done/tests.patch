Job-done ECO: the four-state bench runs on the patched RTL and reads INT_ENABLE and INT_STATUS after the fabric reset, which must give known zeros with JOB_DONE_ENABLE and JOB_DONE.

--- a/tests/fourstate/gpe_fourstate_tb.sv
+++ b/tests/fourstate/gpe_fourstate_tb.sv
@@ -121,7 +121,8 @@
     end
   end
 
-  // No interrupt is enabled in this run, so irq must also stay 0.
+  // No interrupt is enabled in this run, JOB_DONE_ENABLE included, so irq
+  // must also stay 0.
   int irq_high = 0;
 
   always @(negedge fclk) begin
@@ -263,20 +264,36 @@
     s_axis_tdata  = '0;
   end
 
-  // One AHB read of STATUS once the fabric side is out of reset
+  // AHB reads of STATUS, INT_ENABLE and INT_STATUS back to back once the
+  // fabric side is out of reset. Each read returns known data, and the
+  // interrupt registers (JOB_DONE_ENABLE and JOB_DONE included) read 0.
+  localparam logic [7:0] READ_ADDRESSES [3] = '{8'h08, 8'h18, 8'h1C};
+  localparam string      READ_NAMES     [3] = '{"STATUS", "INT_ENABLE", "INT_STATUS"};
+
+  int reads_checked = 0;
+  int read_faults   = 0;
+
   initial begin
     wait (fabric_released);
     repeat (8) @(posedge fclk);
-    #0.1;
-    hsel   = 1'b1;
-    htrans = 2'b10;
-    haddr  = 8'h08;
-    hwrite = 1'b0;
-    @(posedge fclk);
-    #0.1;
-    hsel   = 1'b0;
-    htrans = 2'b00;
-    haddr  = 8'h00;
+    for (int index = 0; index <= 3; index++) begin
+      #0.1;
+      hsel   = index < 3;
+      htrans = index < 3 ? 2'b10 : 2'b00;
+      haddr  = index < 3 ? READ_ADDRESSES[index] : 8'h00;
+      hwrite = 1'b0;
+
+      // Data phase of the read before
+      if (index > 0) begin
+        @(negedge fclk);
+        reads_checked++;
+        if ($isunknown(hrdata) || $isunknown(hreadyout) || !hreadyout || (index > 1 && hrdata != 32'd0)) begin
+          read_faults++;
+          $display("fourstate: %t %s read %h, hreadyout %b", $realtime, READ_NAMES[index - 1], hrdata, hreadyout);
+        end
+      end
+      @(posedge fclk);
+    end
   end
 
   // ==========================================================================
@@ -326,9 +343,12 @@
     if (irq_high != 0) begin
       $error("fourstate: irq was 1 in %0d fclk samples", irq_high);
     end
+    if (reads_checked != 3 || read_faults != 0) begin
+      $error("fourstate: %0d of 3 register reads checked, %0d unknown or not 0", reads_checked, read_faults);
+    end
     if (gate_count != 0 && gates_armed == gate_count && gate_faults == 0 && unknown_count == 0
-        && irq_high == 0) begin
-      $display("fourstate PASS: no unknown control output after reset, irq 0, every clock gate open in reset and known");
+        && irq_high == 0 && reads_checked == 3 && read_faults == 0) begin
+      $display("fourstate PASS: no unknown control output after reset, irq 0, INT_ENABLE and INT_STATUS 0 with JOB_DONE_ENABLE and JOB_DONE, every clock gate open in reset and known");
     end
     $finish;
   end
--- a/tests/fourstate/run.sh
+++ b/tests/fourstate/run.sh
@@ -4,8 +4,15 @@
 # ============================================================================
 set -u
 
-root=$(cd "$(dirname "$0")/../.." && pwd)
-cd "$root"
+# This copy sits in the patched sources and runs from the repository, whose
+# design file lists the patched RTL.
+here=$(cd "$(dirname "$0")" && pwd)
+sources=$(realpath -s --relative-to="$PWD" "$here/../..")
+design=designs/gpe_top_eco.json
+if [ ! -r "$design" ]; then
+  echo "fourstate FAIL: no $design here, run from the repository"
+  exit 2
+fi
 
 # A patch (for patch -p1) is applied to a copy of the RTL, for the self-tests.
 patch_file=${1:-}
@@ -19,13 +26,13 @@
 mkdir -p "$build"
 
 # RTL in the order of the design file
-rtl_root=.
+rtl_root=$sources
 if [ -n "$patch_file" ]; then
   if [ ! -f "$patch_file" ]; then
     echo "fourstate FAIL: no patch $patch_file"
     exit 2
   fi
-  cp -r rtl "$build/rtl"
+  cp -r "$sources/rtl" "$build/rtl"
   if ! patch -s -p1 -d "$build" < "$patch_file"; then
     echo "fourstate FAIL: $patch_file does not apply"
     exit 2
@@ -33,21 +40,23 @@
   rtl_root=$build
 fi
 
-if ! python3 - "$rtl_root" > "$build/files.f" <<'EOF'
+if ! python3 - "$design" "$sources" "$rtl_root" > "$build/files.f" <<'EOF'
 import json
 import sys
 
-root = sys.argv[1]
-files = json.load(open("designs/gpe_top.json"))["files"]
+design, sources, root = sys.argv[1:4]
+files = json.load(open(design))["files"]
 for name in ["sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/ICGx1_ASAP7_75t_R.v"]:
     print(name)
 for name in files:
-    print(f"{root}/{name}" if name.startswith("rtl/") else name)
-print("tests/fourstate/gpe_fourstate_gate.sv")
-print("tests/fourstate/gpe_fourstate_tb.sv")
+    if not name.startswith(f"{sources}/rtl/"):
+        sys.exit(f"{name} is not in {sources}/rtl")
+    print(root + name[len(sources):])
+print(f"{sources}/tests/fourstate/gpe_fourstate_gate.sv")
+print(f"{sources}/tests/fourstate/gpe_fourstate_tb.sv")
 EOF
 then
-  echo "fourstate FAIL: designs/gpe_top.json unreadable"
+  echo "fourstate FAIL: $design unreadable or not on the patched RTL"
   exit 2
 fi
 
