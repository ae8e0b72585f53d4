# Full build of both levels to GDS, then sign-off and our own scripts
#
# Each step runs whatever failed before it, and the summary lists every miss.
# The steps run side by side where their inputs allow (SIGNOFF_JOBS at once):
# the partition's sign-off beside the top's flow, and our own scripts beside
# the top's sign-off. The IR sum takes the top's power table from a run of the
# power check alone, so it need not wait for the top's DRC. Each step's make runs without the job server, since the
# flow's own make rules are not safe in parallel. The partition comes first,
# since the top is built on its views; the views step comes last, since it
# writes the partition's Liberty again while other steps may read it.
#
#   make signoff                         every step
#   make signoff SIGNOFF_FLAGS=--record  the sign-off runs also write runs/signoff.csv

SIGNOFF_LOG  := build/signoff_full/steps
SIGNOFF_JOBS ?= 4

.PHONY: signoff

SIGNOFF_STEPS := subcarrier-final subcarrier-views top-final top-eco \
                 subcarrier-signoff top-bumps top-signoff idle-power top-power flat-timing checks check-slvt clock-report ir-sum \
                 views
SIGNOFF_RC := $(addprefix $(SIGNOFF_LOG)/,$(addsuffix .rc,$(SIGNOFF_STEPS)))

signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/*.rc $(SIGNOFF_LOG)/*.log
	@echo "signoff: started $$(date -u '+%F %H:%M') UTC at $$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')"
	@MAKEFLAGS= $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_RC)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  rc=$$(cat $(SIGNOFF_LOG)/$$step.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then echo "signoff: $$step passed"; else echo "signoff: $$step FAILED ($$rc)"; failed=1; fi; \
	done; echo "signoff: ended $$(date -u '+%F %H:%M') UTC"; exit $$failed

# One step: its own make, without the job server, and its exit code
$(SIGNOFF_LOG)/%.rc:
	@echo "signoff: $* started $$(date -u +%H:%M)"
	@MAKEFLAGS= $(MAKE) --no-print-directory $* > $(SIGNOFF_LOG)/$*.log 2>&1; echo $$? > $@.part; mv $@.part $@
	@echo "signoff: $* ended $$(date -u +%H:%M) with exit $$(cat $@)"; tail -n 3 $(SIGNOFF_LOG)/$*.log | sed 's/^/    /'

# What each step reads
$(SIGNOFF_LOG)/subcarrier-views.rc: $(SIGNOFF_LOG)/subcarrier-final.rc
$(SIGNOFF_LOG)/subcarrier-signoff.rc: $(SIGNOFF_LOG)/subcarrier-final.rc
$(SIGNOFF_LOG)/top-final.rc: $(SIGNOFF_LOG)/subcarrier-views.rc
# The ECO's clock edits and repairs on the routed top (mk/eco.mk)
$(SIGNOFF_LOG)/top-eco.rc: $(SIGNOFF_LOG)/top-final.rc
$(SIGNOFF_LOG)/top-bumps.rc: $(SIGNOFF_LOG)/top-eco.rc
# The levels check reads the partition's sign-off report
$(SIGNOFF_LOG)/top-signoff.rc: $(SIGNOFF_LOG)/top-bumps.rc $(SIGNOFF_LOG)/subcarrier-signoff.rc
# Our own scripts read the routed top; they wait for the bumps (seconds) too,
# so that the top's sign-off, the longest step, takes the first free slot
$(foreach step,checks check-slvt clock-report flat-timing idle-power,\
  $(eval $(SIGNOFF_LOG)/$(step).rc: $(SIGNOFF_LOG)/top-eco.rc $(SIGNOFF_LOG)/top-bumps.rc))
$(SIGNOFF_LOG)/top-power.rc: $(SIGNOFF_LOG)/top-eco.rc $(SIGNOFF_LOG)/top-bumps.rc
# The sum reads both levels' sign-off power tables and the idle check's workload tables
$(SIGNOFF_LOG)/ir-sum.rc: $(SIGNOFF_LOG)/idle-power.rc $(SIGNOFF_LOG)/top-power.rc $(SIGNOFF_LOG)/subcarrier-signoff.rc
$(SIGNOFF_LOG)/views.rc: $(filter-out $(SIGNOFF_LOG)/views.rc,$(SIGNOFF_RC))
