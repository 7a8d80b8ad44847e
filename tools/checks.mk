# Poppy runs of the project's own checks, called by scripts/simulation.py
#   make -s -f tools/checks.mk checks-sim FILES=build/checks/scan/files.f TOP=scan_shift_tb ARGS="+seed=1"
# NETLIST=1 runs a gate-level netlist on the kit's cell models without their
# specify blocks. ACTIVITY=F.saif SCOPE=tb.dut FROM_PS=T1 TO_PS=T2 writes the
# switching activity of the nets in SCOPE from T1 on, and ends the run at T2;
# poppy then exits 1 with no message of its own.
# Four states and unknown registers at the start are poppy's defaults.

CHECKS_SIM_THREADS := 3
CHECKS_SIM_SEED := 1

.PHONY: checks-sim
checks-sim:
	poppy sim -f $(FILES) --top $(TOP) --timescale 1ns/1ps --threads $(CHECKS_SIM_THREADS) \
	  --build-threads $(CHECKS_SIM_THREADS) --seed $(CHECKS_SIM_SEED) \
	  $(if $(NETLIST),-nospecify) \
	  $(if $(ACTIVITY),--activity $(ACTIVITY) --activity-scope $(SCOPE) --activity-from $(FROM_PS) -timeout $(TO_PS)) \
	  $(ARGS)
