# Clock insertion delay and skew of the routed levels at the slow and fast corners

CLOCK_OUT  := build/clock
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_SRAM_LIBS := $(ASAP7_LIBS)/fakeregfile_64x64.lib $(ASAP7_LIBS)/fakeregfile_128x64.lib
CLOCK_LIBS_slow := $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)
CLOCK_LIBS_fast := $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*.lib*)

CLOCK_RUN = openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl

.PHONY: clock-report clock-report-slow clock-report-fast

clock-report: clock-report-slow clock-report-fast
	cat $(foreach corner,slow fast,$(CLOCK_OUT)/subcarrier_$(corner).txt $(CLOCK_OUT)/top_$(corner).txt) | grep "^CLOCK"

# The top's partition pins get the partition's mean register latency at the
# same corner, as the view writer puts it beside the view and as the top's
# tree (flow/xpmc_top/balance_tree.tcl) was balanced against. A missing or
# unreadable figure stops the report.
clock-report-slow clock-report-fast: clock-report-%:
	rm -f $(CLOCK_OUT)/subcarrier_$*.txt $(CLOCK_OUT)/top_$*.txt
	mkdir -p $(CLOCK_OUT)
	CLOCK_DB=$(SUBCARRIER_RESULTS)/6_final.odb CLOCK_SPEF=$(SUBCARRIER_RESULTS)/6_final.spef \
	CLOCK_SDC=constraints/xpmc_subcarrier.func.sdc CLOCK_LIBS="$(CLOCK_LIBS_$*) $(CLOCK_SRAM_LIBS)" \
	CLOCK_MACRO_PINS="*/u_macro/rclk" CLOCK_REPORT=$(CLOCK_OUT)/subcarrier_$*.txt \
	  $(CLOCK_RUN) > $(CLOCK_OUT)/subcarrier_$*.log 2>&1
	grep -q "^CLOCK done" $(CLOCK_OUT)/subcarrier_$*.log
	internal=$$(sed -n 's/^mean_register_clock_latency_ps \([0-9][0-9.]*\)$$/\1/p' \
	  $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$*.latency); \
	if [ -z "$$internal" ]; then \
	  echo "CLOCK FAIL: no mean register latency in $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$*.latency"; exit 1; fi; \
	CLOCK_DB=$(TOP_FINAL)/6_final.odb CLOCK_SPEF=$(TOP_FINAL)/6_final.spef \
	CLOCK_SDC=constraints/xpmc_top.func.sdc \
	CLOCK_LIBS="$(CLOCK_LIBS_$*) $(SUBCARRIER_VIEWS)/xpmc_subcarrier_$*.lib" \
	CLOCK_MACRO_PINS="u_subcarrier*/clk" CLOCK_REPORT=$(CLOCK_OUT)/top_$*.txt \
	CLOCK_MACRO_INTERNAL=$$internal $(CLOCK_RUN) > $(CLOCK_OUT)/top_$*.log 2>&1
	grep -q "^CLOCK done" $(CLOCK_OUT)/top_$*.log
