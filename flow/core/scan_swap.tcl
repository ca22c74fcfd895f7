# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan twin
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable net at its port
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  error "scan_en has no net"
}

# Collect the flops first, since the swap edits the instance list
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Replace each flop by a scan flop of the same name and connections
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}
utl::info FLW 901 "Scan swap: $swapped flops replaced by scan flops."

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] } {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}
