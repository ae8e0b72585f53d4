# Own checks beside sign-off

.PHONY: checks check-reset check-scan check-latency

checks: check-reset check-scan check-latency
	@echo "checks: all passed"

check-reset:
	scripts/check_reset_fourstate.sh

# Newest placed or later database of the partition and of the top
check-scan:
	python3 scripts/scan_shift_sim.py subcarrier top

check-latency:
	scripts/check_latency.sh

# SLVT share of the routed design, the top and its eight partition copies
.PHONY: check-slvt
check-slvt:
	mkdir -p build/checks
	SLVT_TOP_DB=$(TOP_FINAL)/6_final.odb \
	SLVT_PARTITION_DB=build/xpmc_subcarrier/results/asap7/xpmc_subcarrier/base/6_final.odb \
	SLVT_MAX_PCT=35 openroad -no_init -no_splash -exit -threads 1 scripts/slvt_share.tcl > build/checks/slvt.log 2>&1; \
	  rc=$$?; grep "^SLVT" build/checks/slvt.log; test $$rc = 0 && grep -q "^SLVT PASS" build/checks/slvt.log
