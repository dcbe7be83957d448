# Two spare groups for scripts/spare_report.py, written by hand. Group g01 is
# a correct full group. In the small group g00 the buffer was moved and is
# only PLACED, the NAND's output drives a cell of the logic, and the one tie
# cell holds all nine inputs of the group. A clock buffer and its one flop
# give both groups a leaf clock net with a free load nearby.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtsp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 60480 ) ;
COMPONENTS 23 ;
    - spare_g00_inv_0 sg13g2_inv_2 + FIXED ( 10080 7560 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_2 + FIXED ( 12000 7560 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_2 + FIXED ( 14880 7560 ) N ;
    - spare_g00_dfrbp_0 sg13g2_dfrbp_1 + FIXED ( 17760 7560 ) N ;
    - spare_g00_tie_0 sg13g2_tielo + FIXED ( 31680 7560 ) N ;
    - spare_g00_buf_0 sg13g2_buf_4 + PLACED ( 150240 45360 ) N ;
    - spare_g01_inv_0 sg13g2_inv_2 + FIXED ( 60000 7560 ) N ;
    - spare_g01_inv_1 sg13g2_inv_2 + FIXED ( 61920 7560 ) N ;
    - spare_g01_nand2_0 sg13g2_nand2_2 + FIXED ( 63840 7560 ) N ;
    - spare_g01_nor2_0 sg13g2_nor2_2 + FIXED ( 66720 7560 ) N ;
    - spare_g01_a21oi_0 sg13g2_a21oi_1 + FIXED ( 69600 7560 ) N ;
    - spare_g01_o21ai_0 sg13g2_o21ai_1 + FIXED ( 72000 7560 ) N ;
    - spare_g01_mux2_0 sg13g2_mux2_2 + FIXED ( 74400 7560 ) N ;
    - spare_g01_buf_0 sg13g2_buf_4 + FIXED ( 79680 7560 ) N ;
    - spare_g01_dfrbp_0 sg13g2_dfrbp_1 + FIXED ( 83520 7560 ) N ;
    - spare_g01_tie_0 sg13g2_tielo + FIXED ( 60000 11340 ) FS ;
    - spare_g01_tie_1 sg13g2_tielo + FIXED ( 61920 11340 ) FS ;
    - spare_g01_tie_2 sg13g2_tielo + FIXED ( 63840 11340 ) FS ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 40320 22680 ) N ;
    - u_logic_1 sg13g2_inv_1 + PLACED ( 45120 22680 ) N ;
    - u_clock_leaf sg13g2_buf_8 + PLACED ( 90240 22680 ) N ;
    - u_logic_2 sg13g2_sdfrbp_1 + PLACED ( 97920 22680 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 49920 22680 ) N ;
END COMPONENTS
PINS 3 ;
    - logic_in + NET logic_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 22680 ) N ;
    - logic_out + NET logic_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 199800 22680 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 30240 ) N ;
END PINS
NETS 10 ;
    - spare_g00_tie_0_net ( spare_g00_tie_0 L_LO ) ( spare_g00_inv_0 A ) ( spare_g00_nand2_0 A )
      ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_dfrbp_0 D )
      ( spare_g00_dfrbp_0 CLK ) ( spare_g00_dfrbp_0 RESET_B ) ( spare_g00_buf_0 A ) + USE SIGNAL ;
    - spare_g01_tie_0_net ( spare_g01_tie_0 L_LO ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A )
      ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B )
      ( spare_g01_a21oi_0 A1 ) ( spare_g01_a21oi_0 A2 ) + USE SIGNAL ;
    - spare_g01_tie_1_net ( spare_g01_tie_1 L_LO ) ( spare_g01_a21oi_0 B1 ) ( spare_g01_o21ai_0 A1 )
      ( spare_g01_o21ai_0 A2 ) ( spare_g01_o21ai_0 B1 ) ( spare_g01_mux2_0 A0 ) ( spare_g01_mux2_0 A1 )
      ( spare_g01_mux2_0 S ) ( spare_g01_buf_0 A ) + USE SIGNAL ;
    - spare_g01_tie_2_net ( spare_g01_tie_2 L_LO ) ( spare_g01_dfrbp_0 D ) ( spare_g01_dfrbp_0 CLK )
      ( spare_g01_dfrbp_0 RESET_B ) + USE SIGNAL ;
    - logic_in ( PIN logic_in ) ( u_logic_0 A ) + USE SIGNAL ;
    - net_b ( spare_g00_nand2_0 Y ) ( u_logic_0 B ) + USE SIGNAL ;
    - net_y ( u_logic_0 Y ) ( u_logic_1 A ) + USE SIGNAL ;
    - logic_out ( u_logic_1 Y ) ( PIN logic_out ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_clock_leaf A ) + USE CLOCK ;
    - clock_leaf ( u_clock_leaf X ) ( u_logic_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
