# ==============================================================================
#  transport_wake_late.sed  Bin transport wakes one edge after bin_valid
# ==============================================================================

s/^\( *assign transport_enable = !core_rst_n || \)bin_valid\( ||.*\)$/\1bin_valid_late\2/
/^  logic clk_transport;$/a\
  logic bin_valid_late;\
\
  always_ff @(posedge clk_core or negedge core_rst_n) begin\
    if (!core_rst_n) begin\
      bin_valid_late <= 1'b0;\
    end\
    else begin\
      bin_valid_late <= bin_valid;\
    end\
  end
