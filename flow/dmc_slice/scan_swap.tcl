# Scan flip-flops: every plain flop becomes its scan twin, with SI on its own QN until the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 101 "No scan twin for [$inst getName] ($master_name)."
  }

  # The twin has two more pins, so it is a new instance on the old one's nets.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Flops left without a twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 102 "[$inst getName] ($master_name) has no scan twin."
  }
}
utl::info FLW 103 "Swapped $swapped flops for scan flops."
