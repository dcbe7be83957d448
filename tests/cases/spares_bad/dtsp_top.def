# Three spare groups of a top level for scripts/spare_report.py, written by
# hand. Group g00 is a full group in the top region beside a tap tree of its
# own region, and g02 is a group of gates in the channel. The small group g01
# stands in the channel of trunk_hop_0 next to the first pad ahead of
# trunk_tap_0, with a leaf net of the top region 40 um to its west. The
# second pad stands beside the tap, so the net into the tap and the tap's
# output net lie about 190 um to its north, and g01 has no allowed clock net
# within reach.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtsp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 400680 ) ;
COMPONENTS 38 ;
    - spare_g00_inv_0 sg13g2_inv_2 + FIXED ( 88320 196560 ) N ;
    - spare_g00_inv_1 sg13g2_inv_2 + FIXED ( 90240 196560 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_2 + FIXED ( 92160 196560 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_2 + FIXED ( 95040 196560 ) N ;
    - spare_g00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 97920 196560 ) N ;
    - spare_g00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 100320 196560 ) N ;
    - spare_g00_mux2_0 sg13g2_mux2_2 + FIXED ( 102720 196560 ) N ;
    - spare_g00_buf_0 sg13g2_buf_4 + FIXED ( 108000 196560 ) N ;
    - spare_g00_dfrbp_0 sg13g2_dfrbp_1 + FIXED ( 88320 200340 ) FS ;
    - spare_g00_tie_0 sg13g2_tielo + FIXED ( 102240 200340 ) FS ;
    - spare_g00_tie_1 sg13g2_tielo + FIXED ( 104160 200340 ) FS ;
    - spare_g00_tie_2 sg13g2_tielo + FIXED ( 106080 200340 ) FS ;
    - spare_g01_inv_0 sg13g2_inv_2 + FIXED ( 291360 56700 ) FS ;
    - spare_g01_nand2_0 sg13g2_nand2_2 + FIXED ( 293280 56700 ) FS ;
    - spare_g01_nor2_0 sg13g2_nor2_2 + FIXED ( 296160 56700 ) FS ;
    - spare_g01_buf_0 sg13g2_buf_4 + FIXED ( 299040 56700 ) FS ;
    - spare_g01_dfrbp_0 sg13g2_dfrbp_1 + FIXED ( 291360 60480 ) N ;
    - spare_g01_tie_0 sg13g2_tielo + FIXED ( 305280 60480 ) N ;
    - spare_g01_tie_1 sg13g2_tielo + FIXED ( 307200 60480 ) N ;
    - spare_g02_inv_0 sg13g2_inv_2 + FIXED ( 294720 287280 ) N ;
    - spare_g02_nand2_0 sg13g2_nand2_2 + FIXED ( 296640 287280 ) N ;
    - spare_g02_nor2_0 sg13g2_nor2_2 + FIXED ( 299520 287280 ) N ;
    - spare_g02_buf_0 sg13g2_buf_4 + FIXED ( 302400 287280 ) N ;
    - spare_g02_tie_0 sg13g2_tielo + FIXED ( 294720 291060 ) FS ;
    - trunk_root sg13g2_buf_16 + FIXED ( 12000 196560 ) N ;
    - trunk_hop_0 sg13g2_buf_16 + FIXED ( 293760 196560 ) N ;
    - trunk_tap_0_pad1 sg13g2_buf_4 + PLACED ( 296160 71820 ) FS ;
    - trunk_tap_0_pad2 sg13g2_buf_4 + PLACED ( 300960 249480 ) FS ;
    - trunk_tap_0 sg13g2_buf_8 + FIXED ( 296640 264600 ) N ;
    - trunk_tap_1 sg13g2_buf_8 + FIXED ( 149760 196560 ) N ;
    - u_transport_0 sg13g2_sdfrbp_1 + PLACED ( 290880 268380 ) FS ;
    - u_transport_1 sg13g2_sdfrbp_1 + PLACED ( 290880 272160 ) N ;
    - u_transport_2 sg13g2_sdfrbp_1 + PLACED ( 290880 275940 ) FS ;
    - u_leaf_0 sg13g2_buf_8 + PLACED ( 160320 196560 ) N ;
    - u_reg_0 sg13g2_sdfrbp_1 + PLACED ( 168000 196560 ) N ;
    - u_reg_1 sg13g2_sdfrbp_1 + PLACED ( 168000 200340 ) FS ;
    - u_leaf_1 sg13g2_buf_8 + PLACED ( 245760 64260 ) N ;
    - u_reg_2 sg13g2_sdfrbp_1 + PLACED ( 252480 64260 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 198450 ) N ;
END PINS
NETS 15 ;
    - spare_g00_tie_0_net ( spare_g00_tie_0 L_LO ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A )
      ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B )
      ( spare_g00_a21oi_0 A1 ) ( spare_g00_a21oi_0 A2 ) + USE SIGNAL ;
    - spare_g00_tie_1_net ( spare_g00_tie_1 L_LO ) ( spare_g00_a21oi_0 B1 ) ( spare_g00_o21ai_0 A1 )
      ( spare_g00_o21ai_0 A2 ) ( spare_g00_o21ai_0 B1 ) ( spare_g00_mux2_0 A0 ) ( spare_g00_mux2_0 A1 )
      ( spare_g00_mux2_0 S ) ( spare_g00_buf_0 A ) + USE SIGNAL ;
    - spare_g00_tie_2_net ( spare_g00_tie_2 L_LO ) ( spare_g00_dfrbp_0 D ) ( spare_g00_dfrbp_0 CLK )
      ( spare_g00_dfrbp_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_tie_0_net ( spare_g01_tie_0 L_LO ) ( spare_g01_dfrbp_0 D ) ( spare_g01_dfrbp_0 CLK )
      ( spare_g01_dfrbp_0 RESET_B ) ( spare_g01_inv_0 A ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B )
      ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) + USE SIGNAL ;
    - spare_g01_tie_1_net ( spare_g01_tie_1 L_LO ) ( spare_g01_buf_0 A ) + USE SIGNAL ;
    - spare_g02_tie_0_net ( spare_g02_tie_0 L_LO ) ( spare_g02_inv_0 A ) ( spare_g02_nand2_0 A )
      ( spare_g02_nand2_0 B ) ( spare_g02_nor2_0 A ) ( spare_g02_nor2_0 B ) ( spare_g02_buf_0 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( trunk_root A ) + USE CLOCK ;
    - trunk_root_net ( trunk_root X ) ( trunk_hop_0 A ) ( trunk_tap_1 A ) + USE CLOCK ;
    - trunk_hop_0_net ( trunk_hop_0 X ) ( trunk_tap_0_pad1 A ) + USE CLOCK ;
    - trunk_tap_0_pad_net1 ( trunk_tap_0_pad1 X ) ( trunk_tap_0_pad2 A ) + USE CLOCK ;
    - trunk_tap_0_pad_net2 ( trunk_tap_0_pad2 X ) ( trunk_tap_0 A ) + USE CLOCK ;
    - trunk_tap_0_net ( trunk_tap_0 X ) ( u_transport_0 CLK ) ( u_transport_1 CLK ) ( u_transport_2 CLK )
      + USE CLOCK ;
    - trunk_tap_1_net ( trunk_tap_1 X ) ( u_leaf_0 A ) ( u_leaf_1 A ) + USE CLOCK ;
    - clknet_leaf_0 ( u_leaf_0 X ) ( u_reg_0 CLK ) ( u_reg_1 CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( u_leaf_1 X ) ( u_reg_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
