# supply and timing reports of the final layout
# the layout is not rebuilt here, so that a kept build folder can be reported on. Every report is made
# anew on each call, because make cannot see when a sign-off run changes.
SIGNOFF_RUN ?= build/signoff/foggia
REPORTS ?= $(BUILD)/reports
REPORT_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo +)

# SPEF files are named after the sign-off corners
SPEF_slow := slow_1p08V_125C
SPEF_typ := typ_1p20V_25C
SPEF_fast := fast_1p32V_m40C

REPORT_INPUTS := $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/layout/final.def \
  $(foreach net,VDD VSS,$(SIGNOFF_RUN)/ir/$(net).voltage.csv $(SIGNOFF_RUN)/ir/$(net).current.csv) \
  $(foreach corner,$(CORNERS),$(SIGNOFF_RUN)/parasitics/$(SPEF_$(corner)).spef)
REPORT_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),timing_$(mode)_$(corner).txt))
REPORT_FILES := ir_drop.txt current_density.txt $(REPORT_TIMING)

.PHONY: reports

reports: $(REPORTS)/SUMMARY.txt

# inputs
# the run must have been made from this database. The old summary goes first, so that a failed call
# leaves none behind.
$(REPORTS)/inputs.txt: FORCE
	@mkdir -p $(REPORTS)/logs
	@rm -f $(REPORTS)/SUMMARY.txt
	python3 scripts/reports.py inputs --database $(BUILD)/6_final.odb --run $(SIGNOFF_RUN) \
	  $(addprefix --require ,$(REPORT_INPUTS)) --commit "$(REPORT_COMMIT)" --out $(REPORTS)

# supply drop and current density
$(REPORTS)/ir_drop.txt $(REPORTS)/current_density.txt &: $(REPORTS)/inputs.txt
	python3 scripts/reports.py grid --run $(SIGNOFF_RUN) --commit "$(REPORT_COMMIT)" --out $(REPORTS) \
	  > $(REPORTS)/logs/grid.log 2>&1 || { tail -20 $(REPORTS)/logs/grid.log; exit 1; }

# timing, one session for each mode and corner
report_mode = $(word 1,$(subst _, ,$*))
report_corner = $(word 2,$(subst _, ,$*))

$(REPORTS)/timing_%.txt: $(REPORTS)/inputs.txt
	REPORT_DB=$(BUILD)/6_final.odb REPORT_MODE=$(report_mode) REPORT_CORNER=$(report_corner) \
	  REPORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(SPEF_$(report_corner)).spef REPORT_BOARD_PINS=$(REPORTS)/board_pins.txt \
	  REPORT_OUT=$@ REPORT_COMMIT="$(REPORT_COMMIT)" $(OPENROAD) scripts/timing_reports.tcl \
	  > $(REPORTS)/logs/timing_$*.log 2>&1 || { tail -20 $(REPORTS)/logs/timing_$*.log; exit 1; }

# summary
$(REPORTS)/SUMMARY.txt: $(addprefix $(REPORTS)/,$(REPORT_FILES))
	python3 scripts/reports.py summary --out $(REPORTS) $(REPORT_FILES)
