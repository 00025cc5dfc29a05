# Four-state scan shift simulation of a netlist, run by scripts/check_scan_flush.sh
# Flops start at X; -nospecify keeps the cell models' timing checks out of a zero-delay run.

SCAN_FLUSH_SIM := poppy sim
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH_OPTIONS := --top scan_flush_tb --seed 1 -nospecify --error-exit 1 --threads $(SCAN_FLUSH_THREADS)

.PHONY: scan-flush
scan-flush:
	@test -f "$(SCAN_FLUSH_FILES)" || { echo "scan-flush: file list '$(SCAN_FLUSH_FILES)' is missing"; exit 1; }
	$(SCAN_FLUSH_SIM) $(SCAN_FLUSH_OPTIONS) -f $(SCAN_FLUSH_FILES) > $(SCAN_FLUSH_LOG) 2>&1
