# Scan flops: every DFFHQN becomes its SDFH twin of the same drive and threshold

source flow/common.tcl
open_stage 1_floorplan

# The scan flop has no Q and its QN keeps the function of the plain flop's QN, so D, CLK and QN
# move over unchanged and chains invert from flop to flop. The reset synchronizers' flops have
# an asynchronous reset, which no scan flop has, so they keep their cells and stay off the chains.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach {plain scan} $scan_flop_masters {
    foreach vt $vt_tags {
        set master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$vt]
        foreach inst [instances_of ${plain}_ASAP7_75t_$vt] {
            set name [$inst getName]
            set group [$inst getGroup]
            set nets {}
            foreach pin {D CLK QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create [block] $master $name]
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SE] connect $scan_enable
            incr swapped
        }
    }
}
puts "scan: $swapped flops swapped"
global_connect

save_stage 2_scan
