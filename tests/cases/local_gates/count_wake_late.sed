# ==============================================================================
#  count_wake_late.sed   Sequencer counters wake one edge after START
# ==============================================================================

s/^\( *assign count_enable = !rst_n || \)start\( ||.*\)$/\1start_late\2/
/^  logic clk_count;$/a\
  logic start_late;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      start_late <= 1'b0;\
    end else begin\
      start_late <= start;\
    end\
  end
