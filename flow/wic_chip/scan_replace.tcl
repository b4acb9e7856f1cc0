# Scan flops in place of the top's plain ones, enabled from the scan_en pad

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The enable is the core side of the scan_en pad
proc core_net {block port_name pin} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 930 "the chip has no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  utl::error FLW 931 "no pad joins $port_name to the core"
}
set enable [core_net $block scan_en p2c]

# A scan flop has two pins more, so each flop is made anew under its own name, on its own nets
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    if {[string match sg13g2_df* $name]} {
      utl::error FLW 932 "[$inst getName] ($name) has no scan twin"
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
utl::info FLW 933 "$swapped flops swapped for scan flops"
