# Heights of the macro stacks at the west and east edges, for the floorplan and macro stages

proc macro_stack {bottom} {
    global data_master bucket_master macro_gap
    set db [ord::get_db]
    set ram_height [microns [[$db findMaster $data_master] getHeight]]
    set bucket_height [microns [[$db findMaster $bucket_master] getHeight]]

    # Macro origins sit on the M4 grid so that their pins line up with the tracks.
    set m4_pitch 0.048
    set low_bucket [expr {ceil($bottom / $m4_pitch - 1e-6) * $m4_pitch}]
    set data_bottom [expr {ceil(($low_bucket + $bucket_height + $macro_gap) / $m4_pitch - 1e-6) * $m4_pitch}]
    set bank_pitch [expr {$ram_height + $macro_gap}]
    set high_bucket [expr {$data_bottom + 4 * $bank_pitch}]
    dict create low_bucket $low_bucket data_bottom $data_bottom high_bucket $high_bucket \
        top [expr {$high_bucket + $bucket_height}] bank_pitch $bank_pitch
}
