# Flat timing of rrp_top with the slices' own netlist and parasitics, one corner and mode a session

set started [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE ""]
if {$corner ni {SS FF} || $mode ni {func shift}} {
    error "FLAT_CORNER must be SS or FF and FLAT_MODE func or shift, not '$corner' and '$mode'"
}
set top_netlist [setting FLAT_TOP_NETLIST $root/build/top/final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/top/final.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST $root/build/slice/final.v]
set slice_spef [setting FLAT_SLICE_SPEF $root/build/slice/final.spef]
set sdc $root/constraints/rrp_top.$mode.sdc
set report [setting FLAT_REPORT $root/build/w_flat/${mode}_$corner.rpt]
foreach input [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc] {
    if {![file readable $input]} { error "missing input $input" }
}
file mkdir [file dirname $report]
file delete $report

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
# The macros have one typical view for both corners. It is read last, because its ns and pF would otherwise
# set the session's units.
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# both levels as netlists
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -hier rrp_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == rrp_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    error "expected four rrp_slice instances, found [llength $slices]: $slices"
}

# parasitics, the slice's once for each instance
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
with_output_to_variable annotation { report_parasitic_annotation }

# constraints on the built tree
# With clock_tree_built set, the helper that the constraints source makes every clock propagated and counts
# the port budgets from the registers' mean arrival, which is now the mean over all five blocks.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} { error "clock [get_name $clock] is not propagated" }
}
# The top's constraints derate only its own counter macros by 10%. The slices' data and bucket macros have
# typical views too, so they get the same derate as in the slice's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

set file [open $report w]
puts $file "flat timing of rrp_top, mode $mode, corner $corner (ps)"
foreach {label path} [list top_netlist $top_netlist top_spef $top_spef slice_netlist $slice_netlist \
                          slice_spef $slice_spef constraints $sdc] {
    set shown [string map [list $root/ ""] $path]
    puts $file "input $label $shown [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]"
}
puts $file "slices [join $slices { }]"
foreach line [split [string trim $annotation] \n] {
    puts $file "annotation $line"
}

# slack
foreach {check delay} {setup max hold min} {
    puts $file [format "slack %s worst %.1f tns %.1f violations %d" $check \
        [expr {[sta::worst_slack_cmd $delay] * 1e12}] [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] \
        [sta::endpoint_violation_count $delay]]
}

# worst paths
proc block_of {pin} {
    set name [get_full_name $pin]
    foreach slice $::slices {
        if {[string first $slice/ $name] == 0} { return $slice }
    }
    return top
}

foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 9] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        puts $file [format "path %s %d slack %.1f from %s %s to %s %s" $check [incr rank] [get_property $end slack] \
            [block_of $start] [get_full_name $start] [block_of $finish] [get_full_name $finish]]
    }
}

# worst path of each block and between the levels
# Paths within one slice compare with the slice's own reports, and the others with the top's, which times the
# slices by their views.
set clock_pins {}
set data_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [block_of $pin] $pin
}
foreach pin [all_registers -data_pins] {
    dict lappend data_pins [block_of $pin] $pin
}
set slice_clock_pins [concat {*}[lmap slice $slices { dict get $clock_pins $slice }]]
set slice_data_pins [concat {*}[lmap slice $slices { dict get $data_pins $slice }]]
set groups {}
foreach block [list {*}$slices top] {
    lappend groups $block [list -from [dict get $clock_pins $block] -to [dict get $data_pins $block]]
}
lappend groups top-to-slices [list -from [dict get $clock_pins top] -to $slice_data_pins]
lappend groups slices-to-top [list -from $slice_clock_pins -to [dict get $data_pins top]]
lappend groups inputs [list -from [all_inputs -no_clocks]]
lappend groups outputs [list -to [all_outputs]]
foreach {check delay} {setup max hold min} {
    foreach {group options} $groups {
        set end [lindex [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 \
                             -sort_by_slack] 0]
        if {$end eq ""} {
            puts $file "worst $check $group none"
            continue
        }
        puts $file [format "worst %s %s slack %.1f from %s to %s" $check $group [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# clock arrival
# Each clock pin's arrival is taken midway between its early and late arrival, as the flow's reports take it.
# Clock gates are no sinks of the tree and are left out. The memories hang on clkmem buffers beside the leaf
# buffers, so they are counted apart from the registers.
proc arrival_row {clock group kind arrivals} {
    if {![llength $arrivals]} { return }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $::file [format "arrival %s %s %s count %d min %.1f max %.1f spread %.1f mean %.1f" $clock $group $kind \
        [llength $arrivals] $low $high [expr {$high - $low}] $mean]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set kind [expr {$master in $macro_masters ? "memories" : "registers"}]
        set arrival [expr {($early + $late) / 2 - $rise}]
        dict lappend found $kind,flat $arrival
        dict lappend found $kind,[block_of $pin] $arrival
    }
    foreach kind {registers memories} {
        foreach group [list flat {*}$slices top] {
            if {[dict exists $found $kind,$group]} {
                arrival_row $name $group $kind [dict get $found $kind,$group]
            }
        }
    }

    # where the top's tree hands the clock to each slice
    foreach slice $slices {
        set entry {}
        foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
            if {[get_property $pin direction] ne "input"} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$name ni [lmap reached [get_property $pin clocks] { get_name $reached }]} continue
            if {$early eq "" || $late eq ""} continue
            lappend entry [expr {($early + $late) / 2 - $rise}]
        }
        arrival_row $name $slice entry $entry
    }
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts $file [format "session %.0f s, peak memory %.1f GB" [expr {([clock milliseconds] - $started) / 1000.0}] \
    [expr {$peak / 1048576.0}]]
puts $file "end"
close $file
puts "wrote $report"
