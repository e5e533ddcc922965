--- a/scripts/check_spares.tcl
+++ b/scripts/check_spares.tcl
@@ -26,6 +26,69 @@
   }
   return -1
 }
+
+# drivers and loads of a net, ports included
+proc has_driver {net} {
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return 1
+    }
+  }
+  foreach bterm [$net getBTerms] {
+    if {[$bterm getIoType] in {INPUT INOUT}} {
+      return 1
+    }
+  }
+  return 0
+}
+
+proc has_load {net} {
+  foreach iterm [$net getITerms] {
+    if {[$iterm isInputSignal]} {
+      return 1
+    }
+  }
+  foreach bterm [$net getBTerms] {
+    if {[$bterm getIoType] in {OUTPUT INOUT}} {
+      return 1
+    }
+  }
+  return 0
+}
+
+# a clock net of the clk_core tree leads back to the clock pad through buffers, inverters and
+# the clock pin of clock gates, never through a register
+proc on_clock_tree {net} {
+  for {set depth 0} {$depth < 40} {incr depth} {
+    set driver NULL
+    foreach iterm [$net getITerms] {
+      if {[$iterm isOutputSignal]} {
+        set driver [$iterm getInst]
+      }
+    }
+    if {$driver eq "NULL"} {
+      return 0
+    }
+    if {[$driver getName] eq "u_pad_clk_core"} {
+      return 1
+    }
+    set inputs {}
+    foreach input [$driver getITerms] {
+      if {[$input isInputSignal]} {
+        lappend inputs $input
+      }
+    }
+    if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
+      set inputs [$driver findITerm CLK]
+    }
+    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
+      return 0
+    }
+    set net [[lindex $inputs 0] getNet]
+  }
+  return 0
+}
+
 run_check spares [format "%.0fum/%.1f-%.1f%%" $reach {*}$share_range] {
   read_layout $::env(CHECK_DB)
   set block [ord::get_db_block]
@@ -41,8 +104,16 @@
   }
   set roles [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi {*}$group_cells]
 
+  # kinds of spare, the two inverters and the two flops each counting as one kind
+  set kinds {}
+  foreach {role master_name} $group_cells {
+    set kind [regsub {_[ab]$} $role {}]
+    if {$kind ni $kinds} {
+      lappend kinds $kind
+    }
+  }
+
   # groups, their cells and outlines
-  set spare_area 0.0
   set cell_area 0.0
   set logic {}
   foreach inst [$block getInsts] {
@@ -57,7 +128,6 @@
         set wrong_master 1
       }
       dict set groups $group $role $inst
-      set spare_area [expr {$spare_area + [master_area $master]}]
       set cell_area [expr {$cell_area + [master_area $master]}]
     } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
       set cell_area [expr {$cell_area + [master_area $master]}]
@@ -70,10 +140,17 @@
     error "no spare cells in $::env(CHECK_DB)"
   }
 
-  # complete groups with every input tied off, clocks aside
+  # Each spare is either left, with every input on a tie and its outputs open, or used, with
+  # an input off its tie or an output connected. A used spare must have every input driven and a
+  # load on its output, and any spare flop must stay on the clk_core tree.
   set faults 0
   set buffered 0
+  set used {}
+  set spare_area 0.0
   set centres {}
+  set holders [dict create]
+  set left [dict create]
+  set total [dict create]
   dict for {group cells} $groups {
     foreach role [dict keys $roles] {
       if {![dict exists $cells $role]} {
@@ -91,71 +168,127 @@
       set y1 [expr {min($y1, [$box yMin])}]
       set x2 [expr {max($x2, [$box xMax])}]
       set y2 [expr {max($y2, [$box yMax])}]
+      if {$role in {tielo tiehi}} {
+        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
+        continue
+      }
+      set kind [regsub {_[ab]$} $role {}]
+      dict incr total $kind
+      dict incr left $kind 0
+
+      set reconnected 0
+      set connected 0
+      set loaded 0
       foreach iterm [$inst getITerms] {
+        set pin [[$iterm getMTerm] getName]
+        set net [$iterm getNet]
+        if {[$iterm isOutputSignal]} {
+          if {$net ne "NULL"} {
+            set connected 1
+            set loaded [expr {$loaded || [has_load $net]}]
+          }
+          continue
+        }
         if {![$iterm isInputSignal]} {
           continue
         }
-        set pin [[$iterm getMTerm] getName]
-        set net [$iterm getNet]
         if {$net eq "NULL"} {
           puts "spares: [$inst getName]/$pin is unconnected"
           incr faults
           continue
         }
-        if {$pin eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
+        if {$pin eq "CLK"} {
+          if {![on_clock_tree $net]} {
+            puts "spares: [$inst getName]/$pin is on [$net getName], which is off the clk_core tree"
+            incr faults
+          }
           continue
         }
         set depth [tie_depth $net]
-        if {$depth < 0} {
-          puts "spares: [$inst getName]/$pin is on [$net getName], which no tie cell drives"
-          incr faults
-        } elseif {$depth > 0} {
+        if {$depth > 0} {
           incr buffered
+        } elseif {$depth < 0 && [has_driver $net]} {
+          set reconnected 1
+        } elseif {$depth < 0} {
+          puts "spares: [$inst getName]/$pin is on [$net getName], which neither a tie cell nor logic drives"
+          incr faults
+        }
+      }
+
+      if {$reconnected || $connected} {
+        if {!$loaded} {
+          puts "spares: [$inst getName] is used but its output drives nothing"
+          incr faults
         }
+        lappend used $inst
+      } else {
+        dict incr left $kind
+        dict set holders $kind $group 1
+        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
       }
     }
-    lappend centres [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]
+    dict set centres $group [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
   }
 
-  # distance from each cell's centre, or from an SRAM's outline, to the nearest group
-  set farthest 0.0
-  set farthest_inst ""
-  foreach inst $logic {
-    set box [$inst getBBox]
-    set xl [expr {[$box xMin] / double($dbu)}]
-    set yl [expr {[$box yMin] / double($dbu)}]
-    set xh [expr {[$box xMax] / double($dbu)}]
-    set yh [expr {[$box yMax] / double($dbu)}]
-    if {[string match CORE* [[$inst getMaster] getType]]} {
-      set xl [set xh [expr {($xl + $xh) / 2.0}]]
-      set yl [set yh [expr {($yl + $yh) / 2.0}]]
-    }
-    set nearest Inf
-    foreach {x y} $centres {
-      set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0.0)}]
-      set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0.0)}]
-      set nearest [expr {min($nearest, hypot($dx, $dy))}]
-    }
-    if {$nearest > $farthest} {
-      set farthest $nearest
-      set farthest_inst [$inst getName]
+  # spares left of each kind
+  set counts {}
+  foreach kind $kinds {
+    lappend counts "$kind [dict get $left $kind]/[dict get $total $kind]"
+  }
+  puts "spares: [llength $used] cells used, left by kind: [join $counts {, }]"
+
+  # For each kind, the distance from each cell's centre, or from an SRAM's outline, to the
+  # nearest group that still holds a cell of that kind. Used spares count as logic.
+  set passed 1
+  set worst 0.0
+  foreach kind $kinds {
+    set points {}
+    if {[dict exists $holders $kind]} {
+      foreach group [dict keys [dict get $holders $kind]] {
+        lappend points {*}[dict get $centres $group]
+      }
     }
+    set farthest 0.0
+    set farthest_inst ""
+    foreach inst [concat $logic $used] {
+      set box [$inst getBBox]
+      set xl [expr {[$box xMin] / double($dbu)}]
+      set yl [expr {[$box yMin] / double($dbu)}]
+      set xh [expr {[$box xMax] / double($dbu)}]
+      set yh [expr {[$box yMax] / double($dbu)}]
+      if {[string match CORE* [[$inst getMaster] getType]]} {
+        set xl [set xh [expr {($xl + $xh) / 2.0}]]
+        set yl [set yh [expr {($yl + $yh) / 2.0}]]
+      }
+      set nearest Inf
+      foreach {x y} $points {
+        set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0.0)}]
+        set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0.0)}]
+        set nearest [expr {min($nearest, hypot($dx, $dy))}]
+      }
+      if {$nearest > $farthest} {
+        set farthest $nearest
+        set farthest_inst [$inst getName]
+      }
+    }
+    puts [format "spares: %-5s in %2d groups, the farthest cell %.1f um away (%s)" $kind \
+      [expr {[llength $points] / 2}] $farthest $farthest_inst]
+    if {$farthest > $reach} {
+      puts "spares: $farthest_inst is beyond $reach um from the nearest group with $kind left"
+      set passed 0
+    }
+    set worst [expr {max($worst, $farthest)}]
   }
 
   set share [expr {100.0 * $spare_area / $cell_area}]
-  puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 of standard cells" [dict size $groups] \
+  puts [format "spares: %d groups, %.0f um2 left, %.2f%% of %.0f um2 of standard cells" [dict size $groups] \
     $spare_area $share $cell_area]
-  puts [format "spares: %d cells and SRAMs, the farthest %.1f um from a group (%s)" [llength $logic] \
-    $farthest $farthest_inst]
-  if {$farthest > $reach} {
-    puts "spares: $farthest_inst is beyond $reach um from the nearest group"
-  }
   if {$buffered} {
     puts "spares: note: $buffered spare inputs reach their tie cell through buffers or inverters"
   }
-  puts "spares: $faults missing cells or inputs not tied"
+  puts "spares: $faults missing cells or spares neither left nor fully used"
   lassign $share_range low high
-  set passed [expr {$farthest <= $reach && $share >= $low && $share <= $high && $faults == 0 &&
+  set passed [expr {$passed && $share >= $low && $share <= $high && $faults == 0 &&
                     ![info exists wrong_master]}]
-  list $passed [format "%.1fum/%.2f%%" $farthest $share]
+  list $passed [format "%.1fum/%.2f%%" $worst $share]
 }
