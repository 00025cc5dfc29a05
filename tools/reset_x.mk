# Four-state reset simulation, run by scripts/check_reset_x.sh
# Registers start at X, which is the simulator's default; -nospecify keeps the
# cell models' timing checks out of a zero-delay netlist run.

RESET_X_SIM := poppy sim
RESET_X_OPTIONS := --top reset_x_tb --seed 1 -nospecify --error-exit 1

.PHONY: reset-x
reset-x:
	@test -f "$(RESET_X_FILES)" || { echo "reset-x: file list '$(RESET_X_FILES)' is missing"; exit 1; }
	$(RESET_X_SIM) $(RESET_X_OPTIONS) -f $(RESET_X_FILES) > $(RESET_X_LOG) 2>&1
