# ============================================================================
# read_schedule.sby
# Accumulator bank idle after every read
# ============================================================================

# The frontend takes no implication in a concurrent assertion, so the RTL is
# read from a copy without its assertions, which make read-proof writes, and
# read_schedule_check.sv restates the property. The SRAM outputs are free
# inputs in every cycle.

[options]
mode  prove
depth 4

[engines]
smtbmc z3

[script]
read_slang dtsp_accumulator.sv sram_box.sv read_schedule_check.sv --top dtsp_accumulator --empty-blackboxes
cutpoint -blackbox
prep -top dtsp_accumulator

[files]
dtsp_accumulator.sv    build/read_paths/proof/dtsp_accumulator.sv
sram_box.sv            formal/sram_box.sv
read_schedule_check.sv formal/read_schedule_check.sv
