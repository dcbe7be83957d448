# die one row (3.78 um) taller
s/^DIEAREA ( 0 0 ) ( 20160 15120 ) ;/DIEAREA ( 0 0 ) ( 20160 18900 ) ;/
