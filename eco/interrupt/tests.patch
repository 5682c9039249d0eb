Interrupt ECO: the four-state bench connects irq and requires it known and 0 after the fabric reset, on the patched RTL.

--- a/tests/fourstate/gpe_fourstate_tb.sv
+++ b/tests/fourstate/gpe_fourstate_tb.sv
@@ -44,6 +44,7 @@
   logic         hreadyout;
   logic         hresp;
   logic [31:0]  hrdata;
+  logic         irq;
 
   logic         scan_en = 1'b0;
   logic [32:0]  scan_in = '0;
@@ -82,6 +83,7 @@
     .hreadyout     (hreadyout),
     .hresp         (hresp),
     .hrdata        (hrdata),
+    .irq           (irq),
     .scan_en       (scan_en),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
@@ -119,11 +121,20 @@
     end
   end
 
+  // No interrupt is enabled in this run, so irq must also stay 0.
+  int irq_high = 0;
+
   always @(negedge fclk) begin
     if (fabric_released) begin
       fabric_checked++;
       if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout);
       if ($isunknown(hresp))     report_unknown("hresp",     hresp);
+      if ($isunknown(irq)) begin
+        report_unknown("irq", irq);
+      end else if (irq) begin
+        irq_high++;
+        if (irq_high <= MAX_REPORTS) $display("fourstate: %t irq is 1 with every interrupt disabled", $realtime);
+      end
     end
   end
 
@@ -312,8 +323,12 @@
     if (unknown_count != 0) begin
       $error("fourstate: %0d unknown control output samples", unknown_count);
     end
-    if (gate_count != 0 && gates_armed == gate_count && gate_faults == 0 && unknown_count == 0) begin
-      $display("fourstate PASS: no unknown control output after reset, every clock gate open in reset and known");
+    if (irq_high != 0) begin
+      $error("fourstate: irq was 1 in %0d fclk samples", irq_high);
+    end
+    if (gate_count != 0 && gates_armed == gate_count && gate_faults == 0 && unknown_count == 0
+        && irq_high == 0) begin
+      $display("fourstate PASS: no unknown control output after reset, irq 0, every clock gate open in reset and known");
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
 
