# Swap every flop that has a scan twin for it, with the shift enable wired
set block [ord::get_db_block]
set db [ord::get_db]

# Only plain flops have a scan twin. The reset synchronizers, the only
# flops with an asynchronous reset, stay as they are.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)(_.*)$} $master_name -> edge drive suffix]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept kept plain"
