# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/domains.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers, places and synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage feeds its second stage alone, so the two are
# handed to the chain order as one pair.
set registers [open $out/registers.tsv w]
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set domain [domain_name [clock_domain $inst]]
  set partner "-"
  if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    set q [[$inst findITerm Q] getNet]
    set sinks {}
    if {$q ne "NULL"} {
      foreach iterm [$q getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
          lappend sinks [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $sinks] != 1} {
      error "scan_stitch.tcl: synchronizer stage [$inst getName] feeds [llength $sinks] registers"
    }
    set partner [lindex $sinks 0]
  }
  lassign [$inst getLocation] x y
  puts $registers [join [list [$inst getName] $domain \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $partner] \t]
}
close $registers

set ports [open $out/ports.tsv w]
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $ports [join [list [$bterm getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \t]
  }
}
close $ports

puts [exec python3 $::env(FLOW_DIR)/scan_chains.py $out/registers.tsv $out/ports.tsv $out]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# chains.tsv holds chain, port index, domain and register, in chain order
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set chains [dict create]
set file [open $out/chains.tsv r]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain index domain name
  dict lappend chains $index $name
}
close $file

dict for {index names} $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach name $names {
    set inst [$block findInst $name]
    # a synchronizer's first stage keeps its net closed to repair, not to
    # its own chain
    set closed [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm SCD] connect $net
    $net setDoNotTouch $closed
    set net [output_net $inst]
  }

  # scan_out leaves its tie cell for the last register of the chain
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    set tie ""
    foreach iterm [$tied getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tied
      if {$tie ne ""} {
        set used 0
        foreach iterm [$tie getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && ![$other isSpecial]} {
            incr used
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
}

write_db $out/$::env(DESIGN).odb
