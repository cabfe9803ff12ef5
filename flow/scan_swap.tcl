# scan flops in place before placement
# odb's swapMaster needs equal pin lists, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt under
# its own name. SI takes the flop's own QN until the chains are stitched after global placement, and SE takes scan_en.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue

  set name [$flop getName]
  set clock [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm D] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} [list CLK $clock D $data QN $output SI $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  incr swapped
}

set remaining [llength [get_cells -filter "ref_name =~ DFF*"]]
utl::info FLW 900 "scan swap: $swapped flops now SDFH, $remaining other flops left"
if {$remaining > 0} {
  utl::error FLW 901 "$remaining registers have no scan twin"
}
