# ==============================================================================
#  corr_wake_late.sed    Correlator clock returns one edge late
# ==============================================================================

0,/end else if (clear) begin/s//end else if (clear_late) begin/
/^  logic drained;$/a\
  logic clear_late;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      clear_late <= 1'b0;\
    end else begin\
      clear_late <= clear;\
    end\
  end
