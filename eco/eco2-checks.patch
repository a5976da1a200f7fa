diff -ru a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -433,9 +433,15 @@
   return 0
 }
 
+# A spare flop that an ECO put to use has left its tie cell for a scan enable, and joins the chains.
+proc unused_spare {inst} {
+  set enable [[$inst findITerm SE] getNet]
+  return [expr {[string match spare_* [$inst getName]] && ($enable eq "NULL" || [string match spare_* [$enable getName]])}]
+}
+
 set scan_flops {}
 foreach inst [$block getInsts] {
-  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
+  if {[string match SDFH* [[$inst getMaster] getName]] && ![unused_spare $inst]} {
     dict set scan_flops [$inst getName] 0
   }
 }
