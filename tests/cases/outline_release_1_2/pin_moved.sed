# acq_code one Metal3 track (0.42 um) north
/^    - acq_code /,/;/s/FIXED ( 360 5040 ) N/FIXED ( 360 5460 ) N/
