# Disconnects acq_valid at the pin of u_slice_3, the far slice, in a copy of
# the top netlist for scripts/bus_report.
/^ *dtsp_slice u_slice_3 (/,/;/s/\.acq_valid([^)]*)/.acq_valid()/
