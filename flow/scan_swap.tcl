# SCAN FLOP SWAP
# Each flop becomes its scan twin under the same name, so that registers still pair with the RTL. The
# twin's SE pin goes to scan_en now; SI stays open until the chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "register [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for their scan twins"
