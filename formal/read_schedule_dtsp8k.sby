# ============================================================================
# read_schedule_dtsp8k.sby
# Accumulator bank idle after every read, 8,192 bins
# ============================================================================

# The same proof as read_schedule.sby on the same stripped copy of the RTL,
# with the 8,192-bin banks and their 1024x64 wrappers.

[options]
mode  prove
depth 4

[engines]
smtbmc z3

[script]
read_slang dtsp_accumulator.sv sram_box.sv read_schedule_check.sv --top dtsp_accumulator --empty-blackboxes -G BINS=8192 -D DTSP_SRAM_1024X64
cutpoint -blackbox
prep -top dtsp_accumulator

[files]
dtsp_accumulator.sv    build/read_paths/proof/dtsp_accumulator.sv
sram_box.sv            formal/sram_box.sv
read_schedule_check.sv formal/read_schedule_check.sv
