# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
# scan_replace crashes on this platform, so the swap is done in the database. SE joins
# scan_en. SI is looped back to the flop's own QN until the chains are stitched after
# global placement, which loads QN as a chain will and adds no cell.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en drives no net"
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      lappend flops [list $inst $drive $vt]
    } elseif {![regexp {^(SDFH|ICG)} [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
  }
}
if {[llength $others]} {
  utl::error FLW 921 "sequential cells without a scan twin: [join [lrange $others 0 9] {, }]"
}

foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    utl::error FLW 923 "$name drives nothing"
  }
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
}
utl::info FLW 924 "[llength $flops] flops swapped for scan flops"
