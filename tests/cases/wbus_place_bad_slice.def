VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138672 245430 ) ;
ROW ROW_0_2 asap7sc7p5t 13122 540 N DO 2082 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 13122 810 FS DO 2082 BY 1 STEP 54 0 ;
ROW ROW_904_2 asap7sc7p5t 13122 244620 N DO 2082 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_data_store.g_bank\[0\].u_high.u_macro fakeram7_64x256 + FIXED ( 104976 28800 ) N ;
    - u_data_store.g_bank\[0\].u_low.u_macro fakeram7_64x256 + FIXED ( 432 28800 ) FN ;
    - u_data_store.g_bank\[1\].u_high.u_macro fakeram7_64x256 + FIXED ( 104976 75792 ) N ;
    - u_data_store.g_bank\[1\].u_low.u_macro fakeram7_64x256 + FIXED ( 432 75792 ) FN ;
    - u_data_store.g_bank\[2\].u_high.u_macro fakeram7_64x256 + FIXED ( 104976 122784 ) N ;
    - u_data_store.g_bank\[2\].u_low.u_macro fakeram7_64x256 + FIXED ( 432 122784 ) FN ;
    - u_data_store.g_bank\[3\].u_high.u_macro fakeram7_64x256 + FIXED ( 104976 169776 ) N ;
    - u_data_store.g_bank\[3\].u_low.u_macro fakeram7_64x256 + FIXED ( 432 169776 ) FN ;
    - u_wbus.stage1_data\[0\]$_DFF_P_ SDFHx3_ASAP7_75t_R + PLACED ( 39528 239490 ) S ;
    - u_wbus.stage1_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 39528 240840 ) FN ;
    - u_wbus.stage2_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 122580 ) FN ;
    - u_wbus.stage2_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 39582 123390 ) S ;
    - u_wbus.stage3_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 39528 6750 ) FS ;
    - u_wbus.stage3_valid$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 39528 60480 ) N ;
END COMPONENTS
END DESIGN
