# Small slice outline for scripts/check_frozen_outline.py, with its table in
# outline_case.tsv. The sed scripts beside it move acq_code by one Metal3
# track and grow the die by one row.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 480 3780 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 480 7560 FS DO 40 BY 1 STEP 480 0 ;
TRACKS Y 420 DO 36 STEP 420 LAYER Metal3 ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + LAYER TopMetal1 ( -1100 -14300 ) ( 1100 820 )
        + FIXED ( 15000 14300 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + LAYER TopMetal1 ( -1100 -14300 ) ( 1100 820 )
        + FIXED ( 18000 14300 ) N ;
    - acq_code + NET acq_code + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 5040 ) N ;
    - acq_data[0] + NET acq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 7560 ) N ;
    - acq_data[1] + NET acq_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 10080 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2520 ) N ;
END PINS
END DESIGN
