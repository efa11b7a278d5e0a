# Deliberately bad slice for the floorplan check: west macro facing west, a cell in its keep-out,
# an input on the wrong edge, a chain over its limit and a flop left without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_ram_west fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
    - u_ram_east fakeram7_64x256 + FIXED ( 60000 1080 ) N ;
    - u_stray INVx1_ASAP7_75t_R + PLACED ( 34500 10000 ) N ;
    - u_chain0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - u_chain1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 60000 ) N ;
    - u_chain2 SDFHx1_ASAP7_75t_R + PLACED ( 44000 60000 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 46000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 50000 100000 ) S ;
    - mc_valid + NET mc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 20000 100000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 30000 100000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 31000 100000 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_chain0 CLK ) ( u_chain1 CLK ) ( u_chain2 CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0 SI ) + USE SIGNAL ;
    - chain_0_1 ( u_chain0 QN ) ( u_chain1 SI ) + USE SIGNAL ;
    - chain_1_2 ( u_chain1 QN ) ( u_chain2 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
