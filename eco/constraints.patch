# ============================================================================
# constraints.patch : port budgets against a functional register
# ============================================================================
--- a/constraints/tenonel_smc.sdc
+++ b/constraints/tenonel_smc.sdc
@@ -82,9 +82,95 @@
 
 # Budgets count from the mean clock arrival at the registers.
 source /opt/signoff/sdc.tcl
-set core_clock [at_mean_arrival clk_core]
-set axi_clock  [at_mean_arrival clk_axi]
-set tck_clock  [at_mean_arrival tck]
+
+# Midway between the early and late rising arrival of the clock at a pin in
+# one scene, or empty where the clock does not reach the pin upright.
+proc rising_arrival {clock object scene} {
+  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $object]
+  foreach line [split $text \n] {
+    if {[scan $line "(%s ^) r %f:%f" name early late] == 3 && $name eq $clock} {
+      return [expr {($early + $late) / 2.0}]
+    }
+  }
+  return {}
+}
+
+# A spare flip-flop (an instance named spare_*) can be taken by a metal
+# ECO, and every budget would move with it. Where at_mean_arrival picks a
+# spare, the budgets take the functional register nearest the mean by the
+# same measure: the largest gap over the scenes between the register's
+# rising clock latency and mean_clock_arrival.
+proc functional_reference {words} {
+  set at [lsearch -exact $words -reference_pin]
+  if {$at < 0} {
+    return $words
+  }
+  set spare [lindex $words $at+1]
+  if {![string match spare_* [get_full_name $spare]]} {
+    return $words
+  }
+  set clock [lindex $words [lsearch -exact $words -clock]+1]
+
+  # scenes that time the clock, with the source edge and the mean of each
+  set source [lindex [get_property [get_clocks $clock] sources] 0]
+  set edges [dict create]
+  set means [dict create]
+  foreach scene [get_scenes] {
+    # the router returns scene objects, OpenSTA their names
+    if {[catch {get_name $scene} name]} {
+      set name $scene
+    }
+    set edge [rising_arrival $clock $source $name]
+    if {$edge ne "" && [rising_arrival $clock $spare $name] ne ""} {
+      dict set edges $name $edge
+      dict set means $name [mean_clock_arrival $clock $name]
+    }
+  }
+  if {![dict size $edges]} {
+    error "constraints: no scene times $clock at [get_full_name $spare]"
+  }
+
+  # functional registers by their largest gap, then by name
+  set ranked {}
+  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
+    set label [get_full_name $pin]
+    if {[string match spare_* $label]} {
+      continue
+    }
+    set gaps {}
+    dict for {name edge} $edges {
+      set time [rising_arrival $clock $pin $name]
+      if {$time eq ""} {
+        break
+      }
+      lappend gaps $name [expr {$time - $edge - [dict get $means $name]}]
+    }
+    if {[llength $gaps] == 2 * [dict size $edges]} {
+      set largest [tcl::mathfunc::max {*}[lmap {name gap} $gaps {expr {abs($gap)}}]]
+      lappend ranked [list $largest $label $pin $gaps]
+    }
+  }
+
+  # Macros, clock gates and dividers are no sinks of the tree.
+  foreach item [lsort -real -index 0 [lsort -index 1 $ranked]] {
+    lassign $item largest label pin gaps
+    set cell [get_cells -of_objects $pin]
+    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
+      continue
+    }
+    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} {
+      continue
+    }
+    puts "constraints: $clock budgets against $label in place of the spare [get_full_name $spare],\
+      gap to the mean [join [lmap {name gap} $gaps {format "%s %+.4f" $name $gap}] {, }]"
+    return [list -clock $clock -reference_pin $pin]
+  }
+  error "constraints: $clock reaches no functional register upright"
+}
+
+set core_clock [functional_reference [at_mean_arrival clk_core]]
+set axi_clock  [functional_reference [at_mean_arrival clk_axi]]
+set tck_clock  [functional_reference [at_mean_arrival tck]]
 
 # In shift every port is held to 40% of its 50 ns clock.
 set shift_share 0.4
