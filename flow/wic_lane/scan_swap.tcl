# Scan flops in place of the plain ones, enabled by scan_en; stitched after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "the lane has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# A scan flop has two pins more, so each flop is made anew under its own name, on its own nets
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    if {[string match sg13g2_df* $name]} {
      utl::error FLW 911 "[$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}
utl::info FLW 913 "$swapped flops swapped for scan flops"
