# Slice floorplan that breaks the floorplan targets, for scripts/check_floorplan.py.
# Written by hand: the north-east bank is mirrored, a buffer sits in a halo, a
# pin is on the east edge, the Metal5 corridor is missing, a strap runs on
# TopMetal2, and the band holds far too few cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtsp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1608960 1549800 ) ;
COMPONENTS 7 ;
    - u_accumulator.u_bank_0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10000 913100 ) N ;
    - u_accumulator.u_bank_1.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 814480 913100 ) FS ;
    - u_accumulator.u_bank_2.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10000 10000 ) FS ;
    - u_accumulator.u_bank_3.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 814480 10000 ) FS ;
    - acq_data_q[0]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 400000 760000 ) N ;
    - u_golay_corr._1000_ sg13g2_nand2_1 + PLACED ( 500000 760000 ) N ;
    - rebuffer7 sg13g2_buf_8 + PLACED ( 400000 905000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 774900 ) N ;
    - acq_valid + NET acq_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 1608600 777420 ) N ;
    - corr_valid + NET corr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 772380 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 1549800 ) ;
END SPECIALNETS
END DESIGN
