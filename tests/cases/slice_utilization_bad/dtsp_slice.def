# Slice layout far below its utilization target, for scripts/slice_utilization.py.
# Written by hand: the four banks stand where the floorplan puts them, but the
# band holds only a few cells beside the fill.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtsp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1608960 1549800 ) ;
COMPONENTS 8 ;
    - u_accumulator.u_bank_0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10000 913100 ) N ;
    - u_accumulator.u_bank_1.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 814480 913100 ) N ;
    - u_accumulator.u_bank_2.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10000 10000 ) FS ;
    - u_accumulator.u_bank_3.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 814480 10000 ) FS ;
    - acq_data_q[0]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 400000 760000 ) N ;
    - u_golay_corr._1000_ sg13g2_nand2_1 + PLACED ( 500000 760000 ) N ;
    - rebuffer7 sg13g2_buf_8 + PLACED ( 600000 760000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 700000 760000 ) N ;
END COMPONENTS
END DESIGN
