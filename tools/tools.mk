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

# $(call run_synthesis,LEVEL,OUT_DIR,SDC,BLACKBOXES,RTL,LIBERTY,LEF,RESETS[,DEFINES])
# SDC_HELPER_DIR is a folder outside the repository that the constraints may
# source from. The RTL's defines go ahead of its files, as read_rtl options.
SYNTH_SCRIPT   := tools/synth.tcl
run_synthesis   = $(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) \
                    level $(1) out $(2) sdc $(3) sdc_dir "$(SDC_HELPER_DIR)" \
                    blackboxes "$(4)" rtl "$(foreach define,$(9),-define $(define) )$(5)" \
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

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each command takes the rest of its input last: the simulator a file list,
# the timing session a Tcl script.
# $(call four_state_sim,TOPS)
CHECK_THREADS  ?= 4
four_state_sim  = $(POPPY) sim --seed 1 -nospecify --threads $(CHECK_THREADS) $(foreach top,$(1),--top $(top)) -f
TIMING_SESSION  = $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------

# $(call run_layout_check,SCRIPT,LOG)
run_layout_check = $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# The RTL written as synthesis writes its reference, less the named output
# ports, which a placed netlist drives from its scan chains.
# $(call write_reference,TOP,OUT_DIR,RTL,LIBERTY,REMOVED_PORTS[,DEFINES])
write_reference = $(GATESYN) ref --top $(1) $(foreach file,$(4),--lib $(file)) \
                    $(foreach port,$(5),--remove-port $(port)) $(foreach define,$(6),-D $(define) )\
                    --findings $(2)/reference.findings -o $(2)/reference.v $(3) > $(2)/reference.log 2>&1

# Job paths are relative to the level folder, and the reference, netlist
# and hints lie one folder below it. Several clocks turn the control rule
# off, so glitches and crossings are left to the crossing check. Named
# resets start the comparison from a reset of both designs, held for
# RESET_TICKS edges of the first clock.
# $(call write_equivalence_job,LEVEL_DIR,JOB_DIR,REFERENCE_DIR,NETLIST,TOP,LIBERTY,CLOCKS,CONSTANTS[,RESETS])
EQUIVALENCE_WALL ?= 600
RESET_TICKS      ?= 4
job_comma := ,
job_space := $() $()
job_list   = $(subst $(job_space),$(job_comma)$(job_space),$(strip $(1)))
define write_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['$(3)/reference.v', '$(3)/reference.v.boxes']"; \
	  echo "  - ['$(4)', '$(3)/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(5)'"; \
	  echo "verilog_design2_top: '$(5)'"; \
	  echo "liberty_files: [$(call job_list,$(foreach file,$(6),'$(abspath $(file))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call job_list,$(foreach clock,$(7),'$(clock)'))]"; \
	  $(if $(word 2,$(7)),echo "control_rule: off";) \
	  echo "constants: {$(subst =,: ,$(call job_list,$(8)))}"; \
	  $(if $(9),echo "reset: {$(subst =,: ,$(call job_list,$(9)))}"; echo "reset_cycles: $(RESET_TICKS)";) \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	  echo "report_json: '$(2)/eqcheck.json'"; \
	  echo "log_file: '$(2)/eqcheck.log'"; \
	} > $(1)/$(2)/eqcheck.yaml
endef

# As run_equivalence_job, but the recipe passes whatever the checker
# decides. Its exit code is left in JOB_DIR/exit_code for the caller to
# judge, a proof keeps its certificate in JOB_DIR/certificate, and the
# verdict is shown with the points that differ.
# $(call record_equivalence_job,LEVEL_DIR,JOB_DIR)
record_equivalence_job = cd "$$(realpath -e $(1))" && rm -rf $(2)/certificate && status=0 && \
                         { $(EQCHECK) --config $(2)/eqcheck.yaml --keep $(2)/certificate \
                             > $(2)/eqcheck.out 2>&1 || status=$$?; } && \
                         echo $$status > $(2)/exit_code && \
                         { grep -h 'Found difference\|points that differ\|Verdict' $(2)/eqcheck.out || \
                           tail -5 $(2)/eqcheck.out; }

# Only exit 0 passes, since a real fault can also end as 2 (no answer).
# $(call run_equivalence_job,LEVEL_DIR,JOB_DIR)
run_equivalence_job = cd "$$(realpath -e $(1))" && status=0 && \
                      { $(EQCHECK) --config $(2)/eqcheck.yaml > $(2)/eqcheck.out 2>&1 || status=$$?; } && \
                      { grep -h 'Verdict' $(2)/eqcheck.out || tail -5 $(2)/eqcheck.out; } && exit $$status
