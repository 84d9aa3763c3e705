--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -68,6 +68,10 @@
     if {![string match u_lfifo/* $name]} continue
     if {[regexp {_sync[./]first} $name]} { lappend into_core $name }
 }
+
+# The overrun flag's synchronizer is built from spare flip-flops in the
+# layout, where its first stage keeps the spare's name.
+if {[llength [get_cells -quiet spare_r05c03_flop_0]]} { lappend into_core spare_r05c03_flop_0 }
 foreach name $fifo_link {
     if {[regexp {_sync[./]first} $name]} { lappend into_link $name }
 }
--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -66,6 +66,10 @@
     set name [get_full_name $cell]
     if {[string match u_lfifo/* $name] && [regexp {_sync[./]first} $name]} { lappend into_core $name }
 }
+
+# The overrun flag's synchronizer is built from spare flip-flops in the
+# layout, where its first stage keeps the spare's name.
+if {[llength [get_cells -quiet spare_r05c03_flop_0]]} { lappend into_core spare_r05c03_flop_0 }
 set into_link {}
 set storage {}
 foreach name $fifo_link {
