# Tool command lines

THREADS ?= 8

# Layout stages run on a fixed thread count, so that make rebuilds the same
# layouts that were closed and signed off
LAYOUT_THREADS := 6

# Files of the layout tool's own settings and commands, read by every stage
LAYOUT_TOOL_FILES := tools/layout_hooks.tcl tools/layout_procs.tcl

EQ_WALL ?= 1800

# Tool names, for the versions in tools/README.rst
TOOL_NAMES = gatesyn laypnr poppy eqcheck

# Synthesis of one level
#   $(call synthesize,TOP,OUT,FILES,SDC,BOXES)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(2)/synth.log
endef

# One layout stage, a Tcl script of OpenROAD commands; settings come by environment
#   $(call layout,SCRIPT,LOG[,VARIABLE=VALUE ..])
define layout
	mkdir -p $(dir $(2))
	LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_PROCS=tools/layout_procs.tcl $(3) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# A picture of a layout, drawn by OpenROAD without a display. FLAGS -gui
# lets the script select and highlight cells.
#   $(call picture,SCRIPT,LOG[,FLAGS])
define picture
	QT_QPA_PLATFORM=offscreen openroad $(3) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# One testbench run in four states, compiled from a file list. The caller
# reads the log for its verdict, so a failing run stops nothing here. The
# simulator's own warnings and errors go to LOG.messages.
#   $(call simulate,FILELIST,TOP,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 $(3) > $(4) 2> $(4).messages

# Equivalence of a layout's netlist with the RTL, in the real folder behind build/
#   $(call equivalence,TOP,DIR,ODB,FILES,BOXES,STAGES)
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	SYNTH_TOP=$(1) EQ_DIR=$(2) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" EQ_WALL=$(EQ_WALL) \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  gatesyn tools/reference.tcl > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	EQ_DIR=$(2) EQ_ODB=$(3) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(2)/netlist.log tools/eq_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
	cp -r $(6) $(2)/in/stages
	cd $(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# Versions of the four tools
tool-versions:
	@for tool in $(TOOL_NAMES); do printf '%-8s ' $$tool; $$tool --version 2>&1 | head -1; done

.PHONY: tool-versions

# Fail when one of the four tools is missing
tool-check:
	@for tool in $(TOOL_NAMES); do \
	  if command -v $$tool > /dev/null; then echo "found: $$tool"; else echo "missing: $$tool"; exit 1; fi; \
	done

.PHONY: tool-check
