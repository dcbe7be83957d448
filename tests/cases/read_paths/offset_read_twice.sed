# ==============================================================================
#  offset_read_twice.sed Offset word read on two bins in a row
# ==============================================================================

s/^\( *assign offset_read = bin_accept & \)(bin_count\[1:0\] == 2'd0);/\1!bin_count[1];/
