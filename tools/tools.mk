# tool commands for the Makefile

# pinned thread counts, so that runs repeat exactly
SYNTH_THREADS := 4
LAYOUT_THREADS := 4
SIM_THREADS := 4
EQUIV_THREADS := 4

SYNTH := gatesyn
LAYOUT := laypnr
SIM := poppy
EQUIV := eqcheck

# versions, part of each stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# synthesis
SYNTH_LIBS = $(STDCELL_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_KIT)/lib/$(MEMORY)_slow_1p08V_125C.lib
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk

define synth_run
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl top $(TOP) \
	  files $(SYNTH_DIR)/rtl_files.txt includes $(SYNTH_DIR)/rtl_includes.txt \
	  sdc $(FUNC_SDC) approved $(CELLS_DIR)/approved.txt out $(SYNTH_DIR) \
	  threads $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved job folder with every input one folder below.
# $(1) netlist, $(2) job folder
EQUIV_BUDGET_S := 3600
EQUIV_SCRIPTS = tools/equiv.yaml.in tools/drop_outputs.py tools/tools.mk

define equiv_run
	rm -rf $(2)/in $(2)/report.json $(2)/eqcheck.log
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach folder,$(RTL_INCLUDES),-I $(folder)) --remove-port scan_out \
	  --findings $(2)/in/ref.found -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(1) $(2)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	  tools/equiv.yaml.in > $(2)/job.yaml
	cd "$$(realpath $(2))" && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  tail -3 run.log; exit $$status; }
endef

# equivalence of a netlist with another netlist that a job above proved equal
# to the RTL. Both are read as cells of the libraries, and the reference's box
# file gives the SRAM's ports.
# $(1) proved netlist, $(2) netlist, $(3) job folder of the proved netlist, $(4) job folder
EQUIV_NETLIST_SCRIPTS = tools/equiv_netlist.yaml.in tools/drop_outputs.py tools/tools.mk

define equiv_netlist_run
	rm -rf $(4)/in $(4)/report.json $(4)/eqcheck.log
	mkdir -p $(4)/in
	cp $(3)/in/ref.v.boxes $(4)/in/ref.v.boxes
	python3 tools/drop_outputs.py $(1) $(4)/in/golden.v --top $(TOP) --port scan_out
	python3 tools/drop_outputs.py $(2) $(4)/in/net.v --top $(TOP) --port scan_out
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	  tools/equiv_netlist.yaml.in > $(4)/job.yaml
	cd "$$(realpath $(4))" && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	  tail -3 run.log; exit $$status; }
endef

space := $(subst ,, )
comma := ,

# The router's stamp line at the top of the files it writes, which the hand-off
# views replace with the project's header
LAYOUT_STAMP := ^\# generated-by:
