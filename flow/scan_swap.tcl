# ============================================================================
# scan_swap.tcl : plain flip-flops of the scan domains to scan cells
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/domains.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]

# scan enable net, from the port that the RTL declares
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The masters differ in their pins, so each register is made anew under its
# own name with the same connections, and its SCE joins scan_en. SCD stays
# open until the chains are stitched after global placement.
set swapped [dict create]
set kept    [dict create]
set plain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_PLAIN_CELL)} {
    lappend plain $inst
  }
}
foreach inst $plain {
  set domain [domain_name [clock_domain $inst]]
  if {$domain ni $::env(SCAN_DOMAINS)} {
    dict incr kept $domain
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  dict incr swapped $domain
}

# A synchronizer's first stage must feed its second stage alone; repair
# keeps its hands off that net.
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

global_connect

set report [open $out/swap.rpt w]
dict for {domain count} $swapped {
  puts $report "swapped $domain $count"
}
dict for {domain count} $kept {
  puts $report "kept $domain $count"
}
close $report
puts "scan swap: swapped $swapped, kept $kept"

write_db  $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
