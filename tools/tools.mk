# ============================================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs and threads
# ----------------------------------------------------------------------------

GATESYN        ?= gatesyn
LAYPNR         ?= laypnr
POPPY          ?= poppy
EQCHECK        ?= eqcheck

SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,LEVEL,OUT_DIR,SDC,BLACKBOXES,RTL,LIBERTY,LEF,RESETS)
# SDC_HELPER_DIR is a folder outside the repository that the constraints may
# source from.
SYNTH_SCRIPT   := tools/synth.tcl
run_synthesis   = $(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) \
                    level $(1) out $(2) sdc $(3) sdc_dir "$(SDC_HELPER_DIR)" \
                    blackboxes "$(4)" rtl "$(5)" \
                    threads $(SYNTH_THREADS) liberty "$(6)" lef "$(7)" resets "$(8)" \
                    > $(2)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG)
run_layout      = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) \
                    > /dev/null

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link, so it runs in the real
# level folder with its inputs one folder down.
# $(call run_equivalence,LEVEL_DIR)
run_equivalence = cd $(realpath $(1)) && $(EQCHECK) --config synth/eqcheck.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call run_simulation,FILE_LIST,TOP,SEED)
run_simulation  = $(POPPY) sim -f $(1) --top $(2) --seed $(3)
