BUILD := build/foggia
RTL_FILES ?= rtl/foggia_pkg.sv $(filter-out rtl/foggia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := openroad -no_init -exit
export BUILD RTL_FILES

SDC := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/abc.script flow/kit.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
PDN_INPUTS := $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/kit.tcl
PLACE_INPUTS := $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_chains.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)

.PHONY: synth floorplan pdn place ci-flow check-floorplan picture clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# each stage has a checksum of its inputs, rewritten only when their content changes, so that a stage is
# rebuilt for a changed input and not for a touched one.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/1_synth.sum: INPUTS = $(SYNTH_INPUTS)
$(BUILD)/2_floorplan.sum: INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v
$(BUILD)/3_pdn.sum: INPUTS = $(PDN_INPUTS)
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb
$(BUILD)/4_place.sum: INPUTS = $(PLACE_INPUTS)
$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	yosys -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@cat $(BUILD)/1_synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep '^floorplan:' $(BUILD)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -20 $(BUILD)/3_pdn.log; exit 1; }

$(BUILD)/4_place.odb: $(BUILD)/4_place.sum
	$(OPENROAD) flow/place.tcl > $(BUILD)/4_place.log 2>&1 || { tail -20 $(BUILD)/4_place.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(BUILD)/4_place.log

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

ci-flow: place check-floorplan

# the picture needs no display, so Qt draws it offscreen. Sixteen colours keep the file near 100 kB.
picture: $(BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	convert $(BUILD)/4_place.png -colors 16 PNG8:runs/foggia_placed.png

clean-flow:
	rm -f $(BUILD)/[0-9]_*

# verification and continuous integration
.PHONY: bench ci

bench:
	signoff run signoff/foggia.toml --only lock,design,bench -j 8 --out build/signoff/bench

ci:
	scripts/ci.sh
