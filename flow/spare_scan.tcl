# Spare flops on the scan chains

# Repair cannot put a hold buffer in front of a held pin (RSZ-3009), so a
# spare flop's scan input comes from a lockup latch on its own clock net,
# which launches half a cycle late and needs no hold repair, and its QN
# drives the chain on through a buffer, where repair can add delay.
proc pcc_spare_scan_in {block source inst} {
  set db [ord::get_db]
  set name [$inst getName]
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$name]
  set net [odb::dbNet_create $block scan_lockup_${name}_out]
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$latch findITerm D] connect $source
  [$latch findITerm Q] connect $net
  lassign [$inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [list $latch $net]
}

proc pcc_spare_scan_out {block inst} {
  set db [ord::get_db]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_spare_out_$name]
  set net [odb::dbNet_create $block scan_spare_out_${name}_net]
  [$buffer findITerm A] connect [[$inst findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
