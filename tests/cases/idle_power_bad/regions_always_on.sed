# Ties every regional clock enable of the top netlist high, for scripts/idle_power.
s/\.region_en([^)]*)/.region_en(1'b1)/
/u_solve_gate\.u_cell/,/);/s/\.GATE([^)]*)/.GATE(1'b1)/
