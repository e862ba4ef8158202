# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and flavour, with
# its shift enable on scan_en. The scan input stays open until the chains are
# stitched by location after the first global placement. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped in: $swapped"
global_connect
