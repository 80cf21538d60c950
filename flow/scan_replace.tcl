# Full scan: every flop becomes the scan flop of the same drive and Vt.
# ASAP7 has no scan flop with a reset, and synthesis maps to DFFHQN only
# (DFFHQx4 is barred), so any other register master stops the flow here.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $data_net
    [$inst findITerm QN] connect $output_net
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $name]} {
    utl::error FLW 910 "[$inst getName] is a $name, which has no scan twin"
  }
}

utl::info FLW 911 "Scan flops: $swapped"

# Destroying a flop drops its pins from the SDC's exceptions, which leaves them
# covering whole clocks. They are removed and the SDC is read again, so that
# they name the scan flops.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -hold -from [all_clocks]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -hold -from [all_inputs]
read_sdc $::env(IQME_SDC)
