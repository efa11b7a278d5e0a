# Clock tree, with the memories' clock pins hung on the register tree, and the scan enable's buffer tree
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

open_stage 7_detail_place {SS FF}
set_dont_use $dont_use
estimate_parasitics -placement

# memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked well before the registers,
# which costs hold buffers at every memory input. Their pins are taken off here and joined to the leaf net
# of the nearest register once the tree stands.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend memory_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "memory clock pins off the tree: [llength $memory_pins]"

clock_tree_synthesis -max_skew $tree_max_skew -root_buf $tree_root -buf_list $tree_buffers \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

# memory clock pins onto the register tree
# A memory clock pin loads as much as fifty registers, so each memory gets a buffer of its own beside the
# leaf buffer nearest to it, driven from that buffer's input net. The memory is then clocked with the
# registers around it, and those registers keep their own leaf's timing.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set reaches_buffer 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    foreach load [[$output getNet] getITerms] {
                        if {[regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
                            set reaches_buffer 1
                        }
                    }
                }
            }
            if {!$reaches_buffer} { lappend leaves $inst }
        }
    }
    return $leaves
}

set memories {}
foreach entry $memory_pins {
    lassign $entry iterm net_name
    dict lappend memories [[$iterm getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
dict for {memory entries} $memories {
    lassign [lindex $entries 0] iterm net_name
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkmem_$index]
    set net [odb::dbNet_create $block clkmem_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: clkmem_%d fed from %s (%s), %.1f um from that leaf buffer" $memory $index [$feed getName] \
        [$best getName] [microns $best_distance]]
    incr index
}
global_connect

# scan enable tree
repair_design_with_scan $slew_margin
deal_fence_clock_buffers
detailed_placement
check_placement

# timing with the tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report $out/8_clock_tree.rpt
file delete $report
report_corners $report $tree_clocks {SS FF}
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
puts $file "scan_en port drives [[[$block findBTerm scan_en] getNet] getITermCount] pins"
close $file

save_stage 8_clock_tree
