BUILD := build/foggia
FLOORPLAN := rows
RTL_FILES ?= rtl/foggia_pkg.sv $(filter-out rtl/foggia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := openroad -no_init -exit
export BUILD RTL_FILES FLOORPLAN

SDC := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/abc.script flow/kit.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
PDN_INPUTS := $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/pad_straps.tcl flow/kit.tcl
PLACE_INPUTS := $(BUILD)/3_pdn.odb flow/place.tcl flow/repair.tcl flow/scan_chains.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
CTS_INPUTS := $(BUILD)/4_place.odb flow/cts.tcl flow/clock_balance.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
CTS_REPAIR_INPUTS := $(BUILD)/5_1_cts_tree.odb flow/cts_repair.tcl flow/repair.tcl flow/reset_tree.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
GRT_INPUTS := $(BUILD)/5_cts.odb flow/grt.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
ROUTE_INPUTS := $(BUILD)/6_1_grt.odb flow/route.tcl flow/layers.tcl flow/kit.tcl
ECO_INPUTS := $(BUILD)/6_2_route.odb flow/eco.tcl flow/layers.tcl flow/kit.tcl flow/constraints.tcl $(SDC)
FINAL_INPUTS := $(BUILD)/6_3_eco.odb flow/final.tcl flow/kit.tcl

.PHONY: synth floorplan pdn place cts grt route eco final gds views ci-flow check-floorplan picture clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_grt.odb
route: $(BUILD)/6_2_route.odb
eco: $(BUILD)/6_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# each stage has a checksum of its inputs, rewritten only when their content changes, so that a stage is
# rebuilt for a changed input and not for a touched one.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS); echo "FLOORPLAN $(FLOORPLAN)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/1_synth.sum: INPUTS = $(SYNTH_INPUTS)
$(BUILD)/2_floorplan.sum: INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v
$(BUILD)/3_pdn.sum: INPUTS = $(PDN_INPUTS)
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb
$(BUILD)/4_place.sum: INPUTS = $(PLACE_INPUTS)
$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb
$(BUILD)/5_1_cts_tree.sum: INPUTS = $(CTS_INPUTS)
$(BUILD)/5_1_cts_tree.sum: $(BUILD)/4_place.odb
$(BUILD)/5_cts.sum: INPUTS = $(CTS_REPAIR_INPUTS)
$(BUILD)/5_cts.sum: $(BUILD)/5_1_cts_tree.odb
$(BUILD)/6_1_grt.sum: INPUTS = $(GRT_INPUTS)
$(BUILD)/6_1_grt.sum: $(BUILD)/5_cts.odb
$(BUILD)/6_2_route.sum: INPUTS = $(ROUTE_INPUTS)
$(BUILD)/6_2_route.sum: $(BUILD)/6_1_grt.odb
$(BUILD)/6_3_eco.sum: INPUTS = $(ECO_INPUTS)
$(BUILD)/6_3_eco.sum: $(BUILD)/6_2_route.odb
$(BUILD)/6_final.sum: INPUTS = $(FINAL_INPUTS)
$(BUILD)/6_final.sum: $(BUILD)/6_3_eco.odb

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

$(BUILD)/5_1_cts_tree.odb: $(BUILD)/5_1_cts_tree.sum
	$(OPENROAD) flow/cts.tcl > $(BUILD)/5_1_cts_tree.log 2>&1 || { tail -20 $(BUILD)/5_1_cts_tree.log; exit 1; }
	@grep -E '^(clk trunk|clock gate copies|clock lift|clock balance)' $(BUILD)/5_1_cts_tree.log

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sum
	$(OPENROAD) flow/cts_repair.tcl > $(BUILD)/5_cts.log 2>&1 || { tail -20 $(BUILD)/5_cts.log; exit 1; }
	@grep -E '^(worst slack|tns|reset tree)' $(BUILD)/5_cts.log

$(BUILD)/6_1_grt.odb: $(BUILD)/6_1_grt.sum
	$(OPENROAD) flow/grt.tcl > $(BUILD)/6_1_grt.log 2>&1 || { tail -20 $(BUILD)/6_1_grt.log; exit 1; }
	@grep -E '^(worst slack|tns|weak drivers|clock pad net|global route overflow|weak buffers)' $(BUILD)/6_1_grt.log

$(BUILD)/6_2_route.odb: $(BUILD)/6_2_route.sum
	$(OPENROAD) flow/route.tcl > $(BUILD)/6_2_route.log 2>&1 || { tail -20 $(BUILD)/6_2_route.log; exit 1; }

$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco.sum
	$(OPENROAD) flow/eco.tcl > $(BUILD)/6_3_eco.log 2>&1 || { tail -20 $(BUILD)/6_3_eco.log; exit 1; }
	@grep -E '^(routed worst slack|eco:)' $(BUILD)/6_3_eco.log

$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(OPENROAD) flow/final.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }

# final GDS: the stream of the final database with the kit's cell layouts, the seal ring and fill
GDS_INPUTS := $(BUILD)/6_final.odb flow/gds.tcl flow/gds.py flow/kit.tcl
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(BUILD)/6_final_gds.sum: INPUTS = $(GDS_INPUTS)
$(BUILD)/6_final_gds.sum: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.sum
	GDS_ODB=$(BUILD)/6_final.odb GDS_DEF=$(BUILD)/6_final.def $(OPENROAD) flow/gds.tcl > $(BUILD)/6_final_def.log 2>&1 || { tail -20 $(BUILD)/6_final_def.log; exit 1; }
	$(KLAYOUT_KIT) klayout -zz -n sg13g2 -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd views=$(BUILD)/6_final.views \
	  -rd output=$@ -rd threads=4 > $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/6_final_gds.log


check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

ci-flow: place check-floorplan

# the pictures need no display, so Qt draws them offscreen. Sixteen colours keep each file near 100 kB.
picture: $(BUILD)/4_place.odb $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place $(OPENROAD) flow/picture.tcl
	convert $(BUILD)/4_place.png -colors 16 PNG8:runs/foggia_placed.png
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final $(OPENROAD) flow/picture.tcl
	convert $(BUILD)/6_final.png -colors 16 PNG8:runs/foggia_routed.png

clean-flow:
	rm -f $(BUILD)/[0-9]_*

# sign-off: the command on the final layout, then the project's own checks. Every step runs, and the
# target fails if any of them failed.
.PHONY: signoff signoff-checks
signoff: $(BUILD)/6_final.gds views
	signoff run signoff/foggia.toml -j 12 --record --out build/signoff/foggia > build/signoff_foggia.log 2>&1; \
	  status=$$?; tail -60 build/signoff_foggia.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_foggia.log || status=1; \
	  $(MAKE) signoff-checks || status=1; \
	  exit $$status

signoff-checks:
	status=0; \
	  scripts/scan_flush.sh $(BUILD)/6_final.odb || status=1; \
	  scripts/four_state_reset.sh $(BUILD)/6_final.odb || status=1; \
	  scripts/clock_tree.sh $(BUILD)/6_final.odb build/signoff/foggia/parasitics || status=1; \
	  python3 scripts/power_grid.py build/signoff/foggia || status=1; \
	  exit $$status

# release: the sign-off command's release bars on the layout that make signoff built, then the
# read-back of the hand-off views. The run compares its figures with runs/signoff.csv.
.PHONY: release clock-budget
release: views
	signoff run signoff/foggia.toml --release -j 12 --out build/signoff/release > build/signoff_release.log 2>&1; \
	  status=$$?; tail -40 build/signoff_release.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_release.log || status=1; \
	  $(MAKE) views-check || status=1; \
	  exit $$status

# how the clk insertion divides along the latest register's clock path at each corner (a report)
clock-budget:
	scripts/clock_budget.sh $(BUILD)/6_final.odb build/signoff/foggia/parasitics

# verification and continuous integration
.PHONY: bench ci four-state

four-state: $(BUILD)/1_synth.v
	scripts/four_state_reset.sh $(BUILD)/1_synth.v

bench:
	signoff run signoff/foggia.toml --only lock,design,bench -j 8 --out build/signoff/bench

ci:
	scripts/ci.sh

include views.mk
include reports.mk
