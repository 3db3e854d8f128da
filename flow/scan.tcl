# Scan flip-flops
#
# Every flip-flop but those of the two reset synchronizers becomes its SDFH
# twin. The library cells differ in their pins, so each flop is rebuilt under
# its own name on its own nets; SE and SI stay open until the chains are
# stitched after the first global placement.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
read_db [layout_path 2_pdn.odb]

set db [ord::get_db]
set block [ord::get_db_block]

set kept {}
foreach inst [reset_sync_flops $block] {
  dict set kept [$inst getName] 1
}
if {[dict size $kept] == 0} {
  error "no reset synchronizer found: no flip-flop has an asynchronous clear"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop_master $master_name] || [string match SDF* $master_name] || [dict exists $kept [$inst getName]]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "[$inst getName] ($master_name) has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "Scan: $swapped flip-flops swapped, [dict size $kept] kept in reset synchronizers: [lsort [dict keys $kept]]"

# Clock gates added by synthesis
#
# Synthesis ties the test enable of each gate that it adds low. Those gates get
# scan_en on their test enable, as the RTL's own gates have it, so that their
# flip-flops shift; tie cells left without a load go.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]: clock gate with its test enable open"
  }
  if {$net eq $scan_enable} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]: clock gate test enable on [$net getName], neither scan_en nor a tie low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  dict set ties [[$driver getInst] getName] [$driver getInst]
  incr opened
}
set removed 0
dict for {name tie} $ties {
  set net [[$tie findITerm L] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan: $opened clock gates of synthesis on scan_en, $removed tie cells removed"

write_checkpoint_files 2_scan
