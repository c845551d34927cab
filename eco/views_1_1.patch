--- a/flow/jaipur_sfg/views.tcl
+++ b/flow/jaipur_sfg/views.tcl
@@ -151,7 +151,15 @@
   set name [get_full_name $port]
   foreach rf {rise fall} {
     foreach min_max {max min} {
-      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1] {
+      # A worst path can end inside the block, at a pin whose arc case
+      # analysis blocks, with no clock to check against. Such ends are
+      # skipped, and the port's clocked paths are then searched further.
+      set path_ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1]
+      if {![llength [lsearch -all -inline -not [lmap path_end $path_ends {$path_end target_clk}] NULL]]} {
+        set path_ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 100 -endpoint_path_count 1]
+      }
+      foreach path_end $path_ends {
+        if {[$path_end target_clk] eq "NULL"} continue
         set path [$path_end path]
         set internal [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
         set latency [expr {[$path_end is_path_delay] ? 0 : [$path_end target_clk_delay]}]
