# ============================================================================
# eco_import.tcl : database of the spliced ECO DEF
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]

# dont_touch marks of the edited database
set file [open $::env(ECO_DONT_TOUCH)]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: no $kind $name for its dont_touch mark"
  }
  $object setDoNotTouch 1
  incr count
}
close $file
puts "eco: $count dont_touch marks"

write_db $out/$::env(DESIGN).odb
