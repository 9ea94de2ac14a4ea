source [file join [file dirname [info script]] open.tcl]

# FLOP SWAP
# Each register keeps its instance name, so the equivalence proof pairs it with the RTL.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "report: $swapped flops swapped for $scan_flop"

save_stage
