# hand-off views
# every file is made from the final stage's outputs, and the manifest is written last, over all of them.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typ fast
MODES := func shift
HANDOFF_FILES := foggia.gds foggia.lef foggia.v foggia_pg.v $(CORNERS:%=foggia_%.lib) $(CORNERS:%=foggia_%.spef) \
  $(MODES:%=foggia_%.sdc)
VIEWS_INPUTS := $(BUILD)/6_final.odb flow/views.tcl flow/kit.tcl flow/constraints.tcl $(SDC)

.PHONY: views views-check

views: $(HANDOFF)/MANIFEST.tsv

$(BUILD)/6_views.sum: INPUTS = $(VIEWS_INPUTS)
$(BUILD)/6_views.sum: $(BUILD)/6_final.odb

# layout, abstract and netlists
$(HANDOFF)/foggia.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/foggia.lef: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.lef $@

$(HANDOFF)/foggia.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(HANDOFF)/foggia_pg.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final_pg.v $@

# parasitics and timing model, one corner per session
$(HANDOFF)/foggia_%.spef $(HANDOFF)/foggia_%.lib: $(BUILD)/6_views.sum
	CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/6_views_$*.log 2>&1 || { tail -20 $(BUILD)/6_views_$*.log; exit 1; }

# constraints, one mode per session
$(HANDOFF)/foggia_%.sdc: $(BUILD)/6_views.sum
	MODE=$* $(OPENROAD) flow/views.tcl > $(BUILD)/6_views_$*.log 2>&1 || { tail -20 $(BUILD)/6_views_$*.log; exit 1; }

# manifest
# the header names the database and the commit of the scripts. A trailing + marks a work tree with
# uncommitted changes.
$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "# foggia hand-off from $(BUILD)/6_final.odb (sha256 $$(sha256sum < $(BUILD)/6_final.odb | cut -c1-64))"; \
	  echo "# commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo +)"; \
	  printf 'file\tstage\tgenerator\tsha256\n'; \
	  for file in $(HANDOFF_FILES); do \
	    case $$file in \
	      foggia.gds) stage=gds; generator="flow/gds.tcl flow/gds.py" ;; \
	      foggia.lef | foggia.v | foggia_pg.v) stage=final; generator=flow/final.tcl ;; \
	      *.sdc) mode=$${file#foggia_}; stage=views; generator="flow/views.tcl MODE=$${mode%.sdc}" ;; \
	      *) corner=$${file#foggia_}; stage=views; generator="flow/views.tcl CORNER=$${corner%.*}" ;; \
	    esac; \
	    printf '%s\t%s\t%s\t%s\n' $$file $$stage "$$generator" $$(sha256sum < $(HANDOFF)/$$file | cut -c1-64); \
	  done; } > $@.new
	@mv $@.new $@
	@echo "views: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# read-back of every view by a tool that uses it
views-check: views
	scripts/views_check.sh $(HANDOFF) $(BUILD)/6_final.odb
