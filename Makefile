# Aldebaran-DIVEQ build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts route droute eco eco2 slew finish check-flow check-floorplan check-floorplan-fails check-clock check-clock-fails early clean-flow FORCE

all: place

# Design sources: design.json's list, else every rtl/*.sv
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SIGNOFF_CONFIG ?= signoff/diveq.toml

# Flow through placement; FLOW_SETTINGS names files that override flow/setup.tcl and flow/settings.tcl
FLOW ?= build/flow
FLOW_SETTINGS ?=
export FLOW_SETTINGS
export FLOW_DIR := flow
export BUILD_DIR := $(FLOW)
export RTL_FILES
export TMPDIR := /tmp
STAMP := flow/stamp.sh
RUN := flow/run.sh
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/common.tcl $(CONSTRAINTS)

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
droute: $(FLOW)/droute.odb
eco: $(FLOW)/eco.odb
eco2: $(FLOW)/eco2.odb
slew: $(FLOW)/slew.odb
finish: $(FLOW)/final.gds

$(FLOW):
	mkdir -p $@

# Each stage is redone when its stamp changes, and a stamp changes only with the content of its inputs. A stage
# removes its old result first, so that a failed stage leaves nothing for a later one to read.
$(FLOW)/synth.stamp: FORCE | $(FLOW)
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/setup.tcl $(FLOW_SETTINGS) $(RTL_FILES)
$(FLOW)/synth.v: $(FLOW)/synth.stamp
	rm -f $@
	$(RUN) synth yosys -c flow/synth.tcl
	@cat $(FLOW)/synth_cells.txt

# The floorplan goes by the netlist's content, so an RTL edit that synthesizes to the same netlist keeps the layout
$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(FLOW_COMMON) $(FLOW)/synth.v
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	rm -f $@
	$(RUN) floorplan $(OPENROAD) flow/floorplan.tcl

$(FLOW)/scan.stamp: $(FLOW)/floorplan.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $(FLOW)/floorplan.stamp
$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	rm -f $@
	$(RUN) scan $(OPENROAD) flow/scan.tcl

$(FLOW)/pdn.stamp: $(FLOW)/scan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_COMMON) $(FLOW)/scan.stamp
$(FLOW)/pdn.odb: $(FLOW)/pdn.stamp
	rm -f $@
	$(RUN) pdn $(OPENROAD) flow/pdn.tcl

$(FLOW)/place.stamp: $(FLOW)/pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/modes.tcl $(FLOW_COMMON) $(FLOW)/pdn.stamp
$(FLOW)/place.odb: $(FLOW)/place.stamp
	rm -f $@
	$(RUN) place $(OPENROAD) flow/place.tcl
	MODE=shift $(RUN) place_shift $(OPENROAD) flow/modes.tcl
	MODE=mbist $(RUN) place_mbist $(OPENROAD) flow/modes.tcl
	@cat $(FLOW)/place_figures.txt

$(FLOW)/cts.stamp: $(FLOW)/place.odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(FLOW_COMMON) $(FLOW)/place.stamp
$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	rm -f $@
	$(RUN) cts $(OPENROAD) flow/cts.tcl
	@cat $(FLOW)/cts_figures.txt

$(FLOW)/route.stamp: $(FLOW)/cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/eco_setup.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW)/cts.stamp
$(FLOW)/route.odb: $(FLOW)/route.stamp
	rm -f $@
	$(RUN) route $(OPENROAD) flow/route.tcl
	@cat $(FLOW)/route_figures.txt

$(FLOW)/droute.stamp: $(FLOW)/route.odb FORCE
	@$(STAMP) $@ flow/droute.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW)/route.stamp
$(FLOW)/droute.odb: $(FLOW)/droute.stamp
	rm -f $@
	$(RUN) droute $(OPENROAD) flow/droute.tcl
	@cat $(FLOW)/droute_figures.txt

$(FLOW)/eco.stamp: $(FLOW)/droute.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_setup.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW)/droute.stamp
$(FLOW)/eco.odb: $(FLOW)/eco.stamp
	rm -f $@
	$(RUN) eco $(OPENROAD) flow/eco.tcl
	@cat $(FLOW)/eco_figures.txt

# A second ECO round on the first one's routed and extracted result, so that the endpoints still short of the
# margin after the first round's buffers and routing are judged on their own extracted wires
$(FLOW)/eco2.stamp: $(FLOW)/eco.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_setup.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW)/eco.stamp
$(FLOW)/eco2.odb: $(FLOW)/eco2.stamp
	rm -f $@
	ECO_FROM=eco ECO_TO=eco2 $(RUN) eco2 $(OPENROAD) flow/eco.tcl
	@cat $(FLOW)/eco2_figures.txt

# Clock slew at the typical corner, leaf drivers upsized or copied where it is over the target. Outside the chain:
# on run 39 its detailed route did not fit the time left, so finish reads the ECO rounds.
$(FLOW)/slew.stamp: $(FLOW)/eco2.odb FORCE
	@$(STAMP) $@ flow/clock_slew.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW)/eco2.stamp
$(FLOW)/slew.odb: $(FLOW)/slew.stamp
	rm -f $@
	$(RUN) slew $(OPENROAD) flow/clock_slew.tcl
	@cat $(FLOW)/slew_figures.txt

$(FLOW)/final.stamp: $(FLOW)/eco2.odb FORCE
	@$(STAMP) $@ flow/finish.tcl scripts/stream_gds.py $(FLOW_COMMON) $(FLOW)/eco2.stamp
$(FLOW)/final.gds: $(FLOW)/final.stamp
	rm -f $@ $(FLOW)/final.odb
	$(RUN) finish $(OPENROAD) flow/finish.tcl

# Checks on the placed design
check-floorplan: place
	CHECK_DB=$(FLOW)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a settings file that turns the south SRAMs to R0, the design before stitching, a settings file
# with another spare grid, and a copy of the placed design with a spare removed, one flop under dont_touch and another
# clocked from a tie cell
check-floorplan-fails: place
	@if CHECK_DB=$(FLOW)/place.odb FLOW_SETTINGS="$(FLOW_SETTINGS) tests/cases/floorplan_south_r0.tcl" $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a wrong orientation"; exit 1; \
	elif grep "FAIL settings/orientation/south" $(FLOW)/check_floorplan_bad.log; then \
	  echo "check_floorplan rejects the bad case, as it must"; \
	else \
	  tail -5 $(FLOW)/check_floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi
	@if CHECK_DB=$(FLOW)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_unstitched.log 2>&1; then \
	  echo "check_floorplan passed a design without chains"; exit 1; \
	elif grep "FAIL scan/chain0" $(FLOW)/check_floorplan_unstitched.log; then \
	  echo "check_floorplan rejects the unstitched design, as it must"; \
	else \
	  tail -5 $(FLOW)/check_floorplan_unstitched.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi
	@if CHECK_DB=$(FLOW)/place.odb FLOW_SETTINGS="$(FLOW_SETTINGS) tests/cases/spares_grid.tcl" $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_spare_grid.log 2>&1; then \
	  echo "check_floorplan passed spares of another grid"; exit 1; \
	elif grep "FAIL spares/cells" $(FLOW)/check_floorplan_spare_grid.log; then \
	  echo "check_floorplan rejects the spare grid, as it must"; \
	else \
	  tail -5 $(FLOW)/check_floorplan_spare_grid.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi
	@CHECK_DB=$(FLOW)/place.odb SPARES_BAD_DB=$(FLOW)/spares_broken.odb $(OPENROAD) tests/cases/spares_broken.tcl > $(FLOW)/spares_broken.log 2>&1 \
	  || { tail -5 $(FLOW)/spares_broken.log; exit 1; }
	@if CHECK_DB=$(FLOW)/spares_broken.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_spares_broken.log 2>&1; then \
	  echo "check_floorplan passed broken spares"; exit 1; \
	elif grep "FAIL spares/cells: .* 1 missing (spare_c00_r00_0)" $(FLOW)/check_floorplan_spares_broken.log \
	  && grep "FAIL spares/dont_touch: 1 cells .*(spare_c01_r00_9 has dont_touch)" $(FLOW)/check_floorplan_spares_broken.log \
	  && grep "FAIL spares/inputs: .* 1 flops not clocked from .*spare_c02_r00_9/CLK" $(FLOW)/check_floorplan_spares_broken.log; then \
	  echo "check_floorplan rejects the broken spares, as it must"; \
	else \
	  tail -5 $(FLOW)/check_floorplan_spares_broken.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi
	rm -f $(FLOW)/spares_broken.odb

# Insertion delay and skew of each clock, one corner a session; every corner runs before the verdict. CLOCK_STAGE=cts
# judges the tree on placement parasitics, the default judges the finished layout on extracted ones.
CLOCK_CORNERS := slow typical fast
CLOCK_STAGE ?= finish
CLOCK_DB = $(FLOW)/$(if $(filter finish,$(CLOCK_STAGE)),final,$(CLOCK_STAGE)).odb
check-clock: $(CLOCK_STAGE)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_check.tcl > $(FLOW)/clock_check_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error|clock_check)' $(FLOW)/clock_check_$$corner.log; \
	done; \
	printf "%-8s %-8s %13s %8s %7s\n" corner clock insertion_ns skew_ns sinks > $(FLOW)/clock_check.txt; \
	for corner in $(CLOCK_CORNERS); do \
	  awk '/^figures/ {printf "%-8s %-8s %13s %8s %7s\n", $$2, $$3, $$5, $$7, $$9}' $(FLOW)/clock_check_$$corner.log >> $(FLOW)/clock_check.txt; \
	done; \
	cat $(FLOW)/clock_check.txt; exit $$status

# The clock check must reject the placed design, which has no tree, and limits stricter than the tree meets
check-clock-fails: cts
	@CHECK_DB=$(FLOW)/place.odb $(OPENROAD) scripts/clock_check.tcl > $(FLOW)/clock_check_bad_tree.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "clock_check passed a design without a tree"; exit 1; fi; \
	grep "FAIL clk_dsp/tree" $(FLOW)/clock_check_bad_tree.log || { tail -5 $(FLOW)/clock_check_bad_tree.log; exit 1; }
	@CHECK_DB=$(FLOW)/cts.odb CHECK_LIMITS="insertion 1.0 skew 0.05" $(OPENROAD) scripts/clock_check.tcl > $(FLOW)/clock_check_bad_limits.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "clock_check passed limits that the tree cannot meet"; exit 1; fi; \
	grep -E "FAIL clk_dsp/(insertion|skew)" $(FLOW)/clock_check_bad_limits.log || { tail -5 $(FLOW)/clock_check_bad_limits.log; exit 1; }
	@echo "clock_check rejects both bad cases, as it must"

# Picture of the finished layout, Metal2 to TopMetal1
LAYOUT_PNG ?= build/layout.png
PYTHON_EXE ?= python3
.PHONY: layout-png
layout-png: finish
	$(PYTHON_EXE) scripts/gds_png.py $(FLOW)/final.gds $(LAYOUT_PNG) 1400

# Static IR drop at 1.25 times the virus power, typical corner, and the grid's current density against the kit's
# limits. The inputs default to the finished layout and the power table of the whole sign-off run (make signoff).
IR_DB ?= $(FLOW)/final.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_OUT ?= build/ir
IR_TITLE ?= VDD DROP AT 1.25x VIRUS POWER, TYPICAL CORNER
IR_MAP ?= $(IR_OUT)/vdd_drop.png
IR_ENV = IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_OUT=$(IR_OUT)
.PHONY: ir-check ir-check-fails ir-map ir-standin
ir-check:
	@mkdir -p $(IR_OUT); status=0; \
	rm -f $(IR_OUT)/*.voltage.csv $(IR_OUT)/*.em.csv $(IR_OUT)/grid.txt $(IR_OUT)/ir_virus.txt $(IR_OUT)/density.txt; \
	$(IR_ENV) $(OPENROAD) scripts/ir_virus.tcl > $(IR_OUT)/ir_virus.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Error|power:|ir_virus)' $(IR_OUT)/ir_virus.log; \
	if [ -s $(IR_OUT)/VDD.em.csv ] && [ -s $(IR_OUT)/VSS.em.csv ]; then \
	  python3 scripts/ir_density.py --grid $(IR_OUT)/grid.txt --em VDD $(IR_OUT)/VDD.em.csv \
	    --em VSS $(IR_OUT)/VSS.em.csv --report $(IR_OUT)/density.txt || status=1; \
	else \
	  echo "FAIL density: psm wrote no segment currents"; status=1; \
	fi; \
	exit $$status

ir-map:
	python3 scripts/ir_map.py --voltage $(IR_OUT)/VDD.voltage.csv --grid $(IR_OUT)/grid.txt \
	  --supply "$$(awk '$$1 == "supply_v" {print $$2}' $(IR_OUT)/ir_virus.txt)" --limit 22 --title "$(IR_TITLE)" --png $(IR_MAP)

# Stand-in power for trying the check before a sign-off power table exists; its figures are no result
ir-standin:
	IR_DB=$(IR_DB) IR_POWER=$(IR_OUT)/standin_instances.tsv $(OPENROAD) tests/cases/ir_standin_power.tcl

# The check must reject a layout without one of its VDD pins, 32 times the power, and power tables with a missing
# or a broken row. Each case runs on the inputs of ir-check.
IR_FAILS := $(IR_OUT)/fails
ir-check-fails:
	@mkdir -p $(IR_FAILS)
	@IR_DB=$(IR_DB) IR_BAD_DB=$(IR_FAILS)/one_pin_less.odb $(OPENROAD) tests/cases/ir_drop_supply_pin.tcl > $(IR_FAILS)/one_pin_less_db.log 2>&1 \
	  || { tail -5 $(IR_FAILS)/one_pin_less_db.log; exit 1; }
	@if IR_DB=$(IR_FAILS)/one_pin_less.odb IR_POWER=$(IR_POWER) IR_OUT=$(IR_FAILS)/pin $(OPENROAD) scripts/ir_virus.tcl > $(IR_FAILS)/pin.log 2>&1; then \
	  echo "ir_virus passed a layout without one VDD pin"; exit 1; \
	fi; grep "FAIL VDD/pins" $(IR_FAILS)/pin.log || { tail -5 $(IR_FAILS)/pin.log; exit 1; }
	@if $(IR_ENV) IR_OUT=$(IR_FAILS)/power IR_SCALE=40 $(OPENROAD) scripts/ir_virus.tcl > $(IR_FAILS)/power.log 2>&1; then \
	  echo "ir_virus passed 32 times the power"; exit 1; \
	fi; grep -E "FAIL (VDD|VSS)/drop" $(IR_FAILS)/power.log || { tail -5 $(IR_FAILS)/power.log; exit 1; }
	@if python3 scripts/ir_density.py --grid $(IR_FAILS)/power/grid.txt --em VDD $(IR_FAILS)/power/VDD.em.csv \
	  --em VSS $(IR_FAILS)/power/VSS.em.csv --report $(IR_FAILS)/power/density.txt > $(IR_FAILS)/density.log 2>&1; then \
	  echo "ir_density passed 32 times the power"; exit 1; \
	fi; grep -E "FAIL (VDD|VSS)/density/" $(IR_FAILS)/density.log || { tail -5 $(IR_FAILS)/density.log; exit 1; }
	@sed '$$d' $(IR_POWER) > $(IR_FAILS)/short.tsv
	@if IR_DB=$(IR_DB) IR_POWER=$(IR_FAILS)/short.tsv IR_OUT=$(IR_FAILS)/short $(OPENROAD) scripts/ir_virus.tcl > $(IR_FAILS)/short.log 2>&1; then \
	  echo "ir_virus passed a power table without a row"; exit 1; \
	fi; grep "has no row for 1 instances" $(IR_FAILS)/short.log || { tail -5 $(IR_FAILS)/short.log; exit 1; }
	@{ cat $(IR_POWER); printf 'u_extra\tsg13g2_inv_1\t1e-6\t-\t0\t1e-6\n'; } > $(IR_FAILS)/broken.tsv
	@if IR_DB=$(IR_DB) IR_POWER=$(IR_FAILS)/broken.tsv IR_OUT=$(IR_FAILS)/broken $(OPENROAD) scripts/ir_virus.tcl > $(IR_FAILS)/broken.log 2>&1; then \
	  echo "ir_virus passed a broken power table"; exit 1; \
	fi; grep "is no instance row" $(IR_FAILS)/broken.log || { tail -5 $(IR_FAILS)/broken.log; exit 1; }
	@echo "ir_virus and ir_density reject every bad case, as they must"
# Scan shift through all eight chains, on the finished netlist unless SCAN_NETLIST and SCAN_CHAINS name others. The
# placed netlist ($(FLOW)/place.v) has the same chains, without the tree's buffers and hold repair.
SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
SCAN_OUT ?= build/scan_shift
.PHONY: scan-shift scan-shift-fails
$(FLOW)/place.v: $(FLOW)/place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(FLOW)/place_netlist.log 2>&1 || { tail -5 $(FLOW)/place_netlist.log; exit 1; }

scan-shift:
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)

# The simulation must reject a chain file with an unparsed line. It must also fail a netlist with two links of chain
# 3 swapped and one link of chain 5 left open, on those two chains and no other.
SCAN_BAD := $(SCAN_OUT)_fails
scan-shift-fails:
	@mkdir -p $(SCAN_BAD)
	@cp $(SCAN_CHAINS) $(SCAN_BAD)/unparsed_chains.txt
	@echo "3 clk_dsp rise" >> $(SCAN_BAD)/unparsed_chains.txt
	@if scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD)/unparsed_chains.txt --out $(SCAN_BAD)/unparsed > $(SCAN_BAD)/unparsed.log 2>&1; then \
	  echo "scan_shift passed a chain file with an unparsed line"; exit 1; \
	elif grep "^unparsed line" $(SCAN_BAD)/unparsed.log; then \
	  echo "scan_shift rejects the unparsed line, as it must"; \
	else \
	  tail -5 $(SCAN_BAD)/unparsed.log; echo "scan_shift failed for another reason"; exit 1; \
	fi
	python3 tests/scan_swap_links.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 3 --first 100 --second 110 \
	  --open-chain 5 --open-position 50 --out $(SCAN_BAD)/swapped.v
	@scripts/scan_shift.sh --netlist $(SCAN_BAD)/swapped.v --chains $(SCAN_CHAINS) --out $(SCAN_BAD)/swapped > $(SCAN_BAD)/swapped.log 2>&1; \
	status=$$?; cat $(SCAN_BAD)/swapped.log; \
	if [ $$status -eq 0 ]; then echo "scan_shift passed a netlist with swapped and open links"; exit 1; fi; \
	grep -q '^chain 3 .* unknown 0 FAIL$$' $(SCAN_BAD)/swapped.log && \
	grep -q '^chain 5 .* unknown [1-9][0-9]* FAIL$$' $(SCAN_BAD)/swapped.log && \
	[ "$$(grep -c -E '^chain [012467] .* PASS$$' $(SCAN_BAD)/swapped.log)" -eq 6 ] && \
	grep -q '^SCAN SHIFT FAIL: 2 of 8 chains' $(SCAN_BAD)/swapped.log || \
	{ echo "scan_shift failed, but not on chains 3 and 5 alone"; exit 1; }
	@echo "scan_shift rejects both bad cases, as it must"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.odb

# The whole sign-off on the finished layout: every check of the signoff command, every mode and corner, then the
# project's own checks of what the command does not measure
.PHONY: signoff signoff-run
signoff: finish
	@status=0; \
	for target in signoff-run check-clock scan-shift ir-check check-floorplan xcheck; do \
	  $(MAKE) $$target || { status=1; echo "make $$target failed"; }; \
	done; \
	exit $$status
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/full

# The kit's extra DRC rules on the finished GDS, on three cores beside other work (9,302 s on run 22's GDS)
.PHONY: drc-extra
DRC_EXTRA_OUT ?= build/signoff/drc_extra
drc-extra: finish
	signoff run signoff/diveq_extra_drc.toml --only drc -j 3 --out $(DRC_EXTRA_OUT)

check-flow: place check-floorplan check-floorplan-fails early

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Model, cases and own simulations
.PHONY: cases model-test bench virus-checks-fails xcheck ci
cases:
	python3 model/make_cases.py --out tests/cases

model-test:
	python3 tests/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench's power-virus checks must each fail on a bad input: a copy of the virus case with an edit, or a
# +virus_fault run. The bench is built here in Verilator on two threads, about a minute and a half.
virus-checks-fails:
	scripts/virus_fails.sh build/virus_fails

xcheck:
	scripts/reset_xcheck.sh

# diveq at LANES = 2, 3 and 4 in Verilator with the RTL's assertions on: each LANES against the model's cases made
# at that LANES in build/lanes, and memory BIST of every bank through the TAP with the register reads of every tap
# bank. About two minutes on four threads, most of it the three builds.
.PHONY: lanes-sim lanes-sim-fails
lanes-sim:
	scripts/lanes_sim.sh

# The loop-delay assertion of phase_tracker and the A_BIST_EN assertion of sram_256x32 must each fail on a copy of
# the RTL with one edit, made in build/lanes_fails
lanes-sim-fails:
	scripts/lanes_sim_fails.sh

# Equivalence of the two surviving mutants of sign-off's draw (93 in phase_tracker, 97 in acquisition) with their
# modules, by k-induction in SymbiYosys, each on a mutated copy made from the RTL at run time. Outside CI.
MUTANT_PROOFS := 93 97
.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	@status=0; for mutant in $(MUTANT_PROOFS); do formal/prove.sh $$mutant proof || status=1; done; exit $$status

# Each proof must fail, from reset and on an output, with an observable mutant of the same line: the error gate's
# enable stuck at 0 (93), and bist_hold stuck at 1 for judged_a (97)
mutant-proofs-fails:
	@status=0; for mutant in $(MUTANT_PROOFS); do formal/prove.sh $$mutant fails || status=1; done; exit $$status

# The carry-select saturation of the rotator and the radius error proved equal to the RTL before it (commit 30a62c7,
# or SATURATION_BASE), registers paired by name; the failing case proves a copy with one wrong term in each
.PHONY: equiv-saturation equiv-saturation-fails
equiv-saturation:
	formal/equiv_saturation.sh proof
equiv-saturation-fails:
	formal/equiv_saturation.sh fails

# What .ci/run calls
ci:
	scripts/ci.sh

# Hand-off views of the final database: GDS, abstract, timing model and SPEF of each corner (one session a corner,
# capacitance scaled as sign-off's), netlists and each mode's SDC. The database is not rebuilt here: run make finish
# first, or name another one.
VIEWS_DB ?= $(FLOW)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS ?= build/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift mbist
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) VIEWS_THREADS=$(VIEWS_THREADS)
.PHONY: views views-check views-check-fails views-spares views-spares-check views-spares-check-fails
views:
	@test -s $(VIEWS_DB) || { echo "views: $(VIEWS_DB) is missing; run make finish first"; exit 1; }
	@test -s $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/lib $(VIEWS)/spef $(VIEWS)/sdc $(VIEWS)/logs
	cp $(VIEWS_GDS) $(VIEWS)/diveq.gds.partial && mv $(VIEWS)/diveq.gds.partial $(VIEWS)/diveq.gds
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: $$corner"; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner $(OPENROAD) scripts/write_views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 \
	    || { grep -E '^\[ERROR|^Error' $(VIEWS)/logs/$$corner.log; tail -5 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEWS_MODES); do \
	  echo "views: $$mode constraints"; \
	  $(VIEWS_ENV) VIEWS_MODE=$$mode $(OPENROAD) scripts/write_mode_sdc.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 \
	    || { grep -E '^\[ERROR|^Error' $(VIEWS)/logs/sdc_$$mode.log; tail -5 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views-spares
	@echo "$(VIEWS_DB)" > $(VIEWS)/source.txt
	@cd $(VIEWS) && find . -type f ! -path './logs/*' -printf '%s %p\n' | sort -k2 | awk '{printf "%12d  %s\n", $$1, $$2}'

# The spare cell list alone, which also serves a database before finish (VIEWS_DB=build/flow/cts.odb VIEWS=...)
views-spares:
	@test -s $(VIEWS_DB) || { echo "views: $(VIEWS_DB) is missing"; exit 1; }
	@mkdir -p $(VIEWS)/logs
	@echo "views: spare list"
	@$(VIEWS_ENV) $(OPENROAD) scripts/write_spares.tcl > $(VIEWS)/logs/spares.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(VIEWS)/logs/spares.log; tail -5 $(VIEWS)/logs/spares.log; exit 1; }

# The spare list against the database that VIEWS_DB names, as views-check runs it
VIEWS_SPARES_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS)
views-spares-check:
	@mkdir -p $(VIEWS_CHECK); $(VIEWS_SPARES_ENV) $(OPENROAD) scripts/views_spares.tcl > $(VIEWS_CHECK)/spares.log 2>&1; \
	status=$$?; grep -E '^(spares:|FAIL|Error|views_spares)' $(VIEWS_CHECK)/spares.log || tail -3 $(VIEWS_CHECK)/spares.log; exit $$status

# The spare check must reject a list without one line, one with a cell moved by a site, and one with an unparsed line
VIEWS_SPARES_BAD = $(VIEWS_CHECK)/spare_fails
views-spares-check-fails:
	@rm -rf $(VIEWS_SPARES_BAD); mkdir -p $(VIEWS_SPARES_BAD)/dropped $(VIEWS_SPARES_BAD)/moved $(VIEWS_SPARES_BAD)/unparsed
	@sed '3d' $(VIEWS)/diveq_spares.csv > $(VIEWS_SPARES_BAD)/dropped/diveq_spares.csv
	@awk -F, -v OFS=, 'NR == 3 {$$4 = sprintf("%.3f", $$4 + 0.48)} {print}' $(VIEWS)/diveq_spares.csv > $(VIEWS_SPARES_BAD)/moved/diveq_spares.csv
	@sed '3s/,[^,]*$$//' $(VIEWS)/diveq_spares.csv > $(VIEWS_SPARES_BAD)/unparsed/diveq_spares.csv
	@for case in dropped moved unparsed; do \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_SPARES_BAD)/$$case $(OPENROAD) scripts/views_spares.tcl > $(VIEWS_SPARES_BAD)/$$case/spares.log 2>&1; \
	  echo "$$?" > $(VIEWS_SPARES_BAD)/$$case/status.txt; echo "$$case:"; grep -h '^FAIL' $(VIEWS_SPARES_BAD)/$$case/spares.log; \
	done
	@grep -q '^[1-9]' $(VIEWS_SPARES_BAD)/dropped/status.txt && grep -q '^FAIL spares/unlisted: 1 spares' $(VIEWS_SPARES_BAD)/dropped/spares.log \
	  || { echo "views_spares passed a list without one line"; exit 1; }
	@grep -q '^[1-9]' $(VIEWS_SPARES_BAD)/moved/status.txt && grep -q '^FAIL spares/differ: 1 spares' $(VIEWS_SPARES_BAD)/moved/spares.log \
	  || { echo "views_spares passed a moved cell"; exit 1; }
	@grep -q '^[1-9]' $(VIEWS_SPARES_BAD)/unparsed/status.txt && grep -q '^FAIL spares/line: unparsed line' $(VIEWS_SPARES_BAD)/unparsed/spares.log \
	  || { echo "views_spares passed an unparsed line"; exit 1; }
	@echo "views_spares rejects every bad case, as it must"

# The views read back as the chip reads them: the GDS, each mode's SDC on the netlist, and at each corner the abstract
# and the model in a small top, whose port arcs are compared with the block's own timing on the netlist and SPEF
VIEWS_CHECK ?= build/views_check
VIEWS_CHECK_ENV = VIEWS_OUT=$(VIEWS)
STA := sta -no_init -exit
views-check:
	@mkdir -p $(VIEWS_CHECK); status=0; rm -f $(VIEWS_CHECK)/*.txt; \
	test -s $(VIEWS)/diveq.lef && test -s $(VIEWS)/diveq.gds || { echo "FAIL files: $(VIEWS) holds no abstract or GDS"; exit 1; }; \
	size=$$(awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(VIEWS)/diveq.lef); \
	klayout -b -rd gds=$(VIEWS)/diveq.gds -rd width=$${size% *} -rd height=$${size#* } -r scripts/views_gds.py \
	  > $(VIEWS_CHECK)/gds.log 2>&1 || status=1; \
	grep -E '^(gds|FAIL)' $(VIEWS_CHECK)/gds.log || { tail -3 $(VIEWS_CHECK)/gds.log; status=1; }; \
	$(VIEWS_CHECK_ENV) $(STA) scripts/views_sdc.tcl > $(VIEWS_CHECK)/sdc.log 2>&1 || status=1; \
	grep -E '^(sdc/|FAIL|Error)' $(VIEWS_CHECK)/sdc.log; \
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_CHECK_ENV) VIEWS_CORNER=$$corner VIEWS_FIGURES=$(VIEWS_CHECK)/model_$$corner.txt $(OPENROAD) scripts/views_check.tcl \
	    > $(VIEWS_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(spef:|lef:|model|FAIL|Error|views_check)' $(VIEWS_CHECK)/model_$$corner.log; \
	  $(VIEWS_CHECK_ENV) VIEWS_CORNER=$$corner VIEWS_FIGURES=$(VIEWS_CHECK)/model_$$corner.txt $(STA) scripts/views_block.tcl \
	    > $(VIEWS_CHECK)/block_$$corner.log 2>&1 || status=1; \
	  grep -E '^(figure|note|FAIL|Error|views_block)' $(VIEWS_CHECK)/block_$$corner.log; \
	done; \
	$(MAKE) --no-print-directory views-spares-check || status=1; \
	grep -h '^tap:' $(VIEWS_CHECK)/model_slow.log; \
	{ grep -h '^corner ' $(VIEWS_CHECK)/block_*.log | head -1; \
	  for corner in $(VIEWS_CORNERS); do grep -E "^$$corner " $(VIEWS_CHECK)/block_$$corner.log; done; \
	} > $(VIEWS_CHECK)/figures.txt; \
	cat $(VIEWS_CHECK)/figures.txt; \
	if [ $$status -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; exit $$status

# The check must reject an abstract without VDD's taps, the fast model in the slow model's place (its header
# rewritten, so that only the timing shows it), the typical model under the slow model's name, and the nominal
# parasitics (the typical SPEF) given as the slow SPEF
VIEWS_BAD := $(VIEWS_CHECK)/fails
views-check-fails:
	@rm -rf $(VIEWS_BAD); for case in no_taps fast_as_slow typical_as_slow nominal_spef_as_slow; do \
	  mkdir -p $(VIEWS_BAD)/$$case/lib $(VIEWS_BAD)/$$case/spef $(VIEWS_BAD)/$$case/sdc; \
	  for file in diveq.gds diveq.lef diveq.v diveq_supplies.v lib/diveq_slow.lib spef/diveq_slow.spef sdc/diveq_func.sdc sdc/diveq_shift.sdc sdc/diveq_mbist.sdc; do \
	    ln -s $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/$$case/$$file; \
	  done; \
	done
	@rm $(VIEWS_BAD)/no_taps/diveq.lef
	@awk '/^  PIN VDD$$/ {skip = 1} !skip {print} /^  END VDD$$/ {skip = 0}' $(VIEWS)/diveq.lef > $(VIEWS_BAD)/no_taps/diveq.lef
	@rm $(VIEWS_BAD)/fast_as_slow/lib/diveq_slow.lib $(VIEWS_BAD)/typical_as_slow/lib/diveq_slow.lib
	@sed -e 's/^library (diveq_fast)/library (diveq_slow)/' \
	  -e "s/^\( *nom_voltage *: *\).*/\1$$(awk '$$1 == "nom_voltage" {print $$3}' $(VIEWS)/lib/diveq_slow.lib)/" \
	  -e "s/^\( *nom_temperature *: *\).*/\1$$(awk '$$1 == "nom_temperature" {print $$3}' $(VIEWS)/lib/diveq_slow.lib)/" \
	  $(VIEWS)/lib/diveq_fast.lib > $(VIEWS_BAD)/fast_as_slow/lib/diveq_slow.lib
	@sed 's/^library (diveq_typical)/library (diveq_slow)/' $(VIEWS)/lib/diveq_typical.lib > $(VIEWS_BAD)/typical_as_slow/lib/diveq_slow.lib
	@ln -sf $(abspath $(VIEWS))/spef/diveq_typical.spef $(VIEWS_BAD)/nominal_spef_as_slow/spef/diveq_slow.spef
	@for case in no_taps fast_as_slow typical_as_slow nominal_spef_as_slow; do \
	  VIEWS_OUT=$(VIEWS_BAD)/$$case VIEWS_CORNER=slow VIEWS_FIGURES=$(VIEWS_BAD)/$$case/model_slow.txt $(OPENROAD) scripts/views_check.tcl \
	    > $(VIEWS_BAD)/$$case/model.log 2>&1; echo "model $$? " > $(VIEWS_BAD)/$$case/status.txt; \
	  VIEWS_OUT=$(VIEWS_BAD)/$$case VIEWS_CORNER=slow VIEWS_FIGURES=$(VIEWS_BAD)/$$case/model_slow.txt $(STA) scripts/views_block.tcl \
	    > $(VIEWS_BAD)/$$case/block.log 2>&1; echo "block $$?" >> $(VIEWS_BAD)/$$case/status.txt; \
	  echo "$$case:"; grep -hE '^(FAIL|figure)' $(VIEWS_BAD)/$$case/model.log $(VIEWS_BAD)/$$case/block.log; \
	done
	@grep -q '^model [1-9]' $(VIEWS_BAD)/no_taps/status.txt && grep -q '^FAIL lef/taps/VDD/north: 0 taps' $(VIEWS_BAD)/no_taps/model.log \
	  && grep -q '^FAIL lef/taps/VDD/south: 0 taps' $(VIEWS_BAD)/no_taps/model.log \
	  || { echo "views_check passed an abstract without VDD's taps"; exit 1; }
	@grep -q '^model 0' $(VIEWS_BAD)/fast_as_slow/status.txt && grep -q '^block [1-9]' $(VIEWS_BAD)/fast_as_slow/status.txt \
	  && grep -q 'beyond their bound' $(VIEWS_BAD)/fast_as_slow/block.log \
	  || { echo "views_check did not reject the fast model by its timing alone"; exit 1; }
	@grep -q '^model [1-9]' $(VIEWS_BAD)/typical_as_slow/status.txt && grep -q '^FAIL lib/slow/nom_voltage' $(VIEWS_BAD)/typical_as_slow/model.log \
	  || { echo "views_check passed the typical model as the slow one"; exit 1; }
	@grep -q '^model [1-9]' $(VIEWS_BAD)/nominal_spef_as_slow/status.txt \
	  && grep -q '^FAIL spef/slow/unit: capacitance unit 1.00 PF' $(VIEWS_BAD)/nominal_spef_as_slow/model.log \
	  || { echo "views_check passed the nominal SPEF as the slow one"; exit 1; }
	@$(MAKE) --no-print-directory views-spares-check-fails
	@echo "views_check rejects every bad case, as it must"

# Memory BIST at gate level: the routed database's netlist in Icarus with its SDF at the slow and fast corners, each
# from its scaled extraction, through the TAP at 20 MHz with clk_dsp at 137.5 MHz. Outside CI; about two hours, with
# the eight simulations (four runs at two corners) side by side in about 15 GB.
MBIST_DB ?= $(FLOW)/final.odb
MBIST_OUT ?= build/mbist
MBIST_CORNERS ?= slow fast
.PHONY: mbist-sim mbist-sim-fails
mbist-sim:
	scripts/mbist_sim.sh --db $(MBIST_DB) --out $(MBIST_OUT) --corners "$(MBIST_CORNERS)"

# The simulation must fail with one stuck-at cell, in that bank alone and at its word and bit. One run (solid, up)
# at the slow corner keeps it short.
MBIST_STUCK ?= u_hist_a1:5a:17:1
mbist-sim-fails:
	@mkdir -p $(MBIST_OUT)
	@scripts/mbist_sim.sh --db $(MBIST_DB) --out $(MBIST_OUT) --corners slow --runs 1 --stuck-cell $(MBIST_STUCK) \
	  > $(MBIST_OUT)/fails.log 2>&1; status=$$?; cat $(MBIST_OUT)/fails.log; \
	if [ $$status -eq 0 ]; then echo "mbist_sim passed a bank with a stuck-at cell"; exit 1; fi; \
	grep -q '^bank 3 u_hist_a1 .* FAIL bank_fail 1 failed 1 fail_bits 00020000 first_addr 5a$$' $(MBIST_OUT)/fails.log && \
	[ "$$(grep -c -E '^bank [0-9] .* PASS bank_fail 0' $(MBIST_OUT)/fails.log)" -eq 9 ] && \
	grep -q '^MBIST SIM FAIL: slow: 9 of 10 bank results pass' $(MBIST_OUT)/fails.log || \
	{ echo "mbist_sim failed, but not on bank 3 word 5a bit 17 alone"; exit 1; }
	@echo "mbist_sim rejects the stuck-at cell, as it must"

# Power by unit of the sustained workload and the power virus on the final database, typical corner: the RTL bench's
# register, clock gate, SRAM and port activity over each run's steady window, propagated through the logic in
# OpenROAD. The workload's window runs from symbol 2176, where it locks, to its last symbol, and the virus's is the
# bench's own steady window (symbols 576 to 3167; 72 to the last symbol in benches before run 24). POWER_SOURCE names a
# checkout of the database's own commit when it is not this one (git archive COMMIT design.json rtl tb tests/cases).
# Outside CI; about four minutes.
POWER_SOURCE ?= .
POWER_DB ?= $(FLOW)/final.odb
POWER_NETLIST ?= $(FLOW)/final.v
POWER_SPEF ?= $(FLOW)/eco2.spef
POWER_SIGNOFF ?= build/signoff/full/power/instances.tsv
POWER_WORKLOAD_WINDOW ?= 2176 -1
POWER_VIRUS_WINDOW ?= 576 3167
POWER_OUT ?= build/power_units
POWER_LIBS = --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
.PHONY: power-units power-units-fails
power-units:
	scripts/power_units.sh --db $(POWER_DB) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --out $(POWER_OUT) \
	  --source $(POWER_SOURCE) --workload-window "$(POWER_WORKLOAD_WINDOW)" --virus-window "$(POWER_VIRUS_WINDOW)" \
	  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF))

# The table must fail with the two runs swapped, on a tap-bank SRAM and a FIR lane, and the annotation must fail on a
# virus run without u_update_a's activity. Both read the results of make power-units.
POWER_BAD := $(POWER_OUT)/fails
POWER_START = $$(awk '/^POWER WINDOW start_ns/ {print $$4}' $(POWER_OUT)/$(1)_saif.log)
power-units-fails:
	@mkdir -p $(POWER_BAD)/annotate
	@python3 scripts/power_units.py table --netlist $(POWER_NETLIST) $(POWER_LIBS) --owners $(POWER_OUT)/owners.json \
	  --workload $(POWER_OUT)/virus.instances.tsv --virus $(POWER_OUT)/workload.instances.tsv \
	  --toggles $(POWER_OUT)/flop_toggles.tsv --out $(POWER_BAD)/swapped.txt > $(POWER_BAD)/swapped.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "power_units passed the two runs swapped"; exit 1; fi; \
	grep -E '^(SRAM u_tapbank_a0|g_lane_a\[0\]\.u_fir) .* FAIL$$' $(POWER_BAD)/swapped.log | grep -c FAIL | grep -qx 2 \
	  || { tail -5 $(POWER_BAD)/swapped.log; echo "power_units failed, but not on the SRAM and the lane"; exit 1; }
	@grep -E '^(SRAM u_tapbank_a0|g_lane_a\[0\]\.u_fir|POWER UNITS) ' $(POWER_BAD)/swapped.log
	@awk '/^ *\(INSTANCE u_update_a$$/ {indent = substr($$0, 1, index($$0, "(") - 1); skip = 1; next} \
	  skip && $$0 == indent ")" {skip = 0; next} !skip' $(POWER_OUT)/virus.saif > $(POWER_BAD)/no_update_a.saif
	@python3 scripts/power_units.py annotate --netlist $(POWER_NETLIST) $(POWER_LIBS) --owners $(POWER_OUT)/owners.json \
	  --out $(POWER_BAD)/annotate --run workload $(POWER_OUT)/workload.saif $(call POWER_START,workload) \
	  --run virus $(POWER_BAD)/no_update_a.saif $(call POWER_START,virus) > $(POWER_BAD)/annotate.log 2>&1; \
	status=$$?; cat $(POWER_BAD)/annotate.log; \
	if [ $$status -eq 0 ]; then echo "power_units passed a run without u_update_a's activity"; exit 1; fi; \
	grep -q '^FAIL annotated/flop' $(POWER_BAD)/annotate.log \
	  || { echo "power_units failed, but not on the flops' annotation"; exit 1; }
	@echo "power_units rejects both bad cases, as it must"

# Repeater chains of a placed database: the drivers with the longest series chains of buffers and inverters, and a
# limit on the nets of the slot sequencer's and bist_hold's copies. u_acquisition.bist_hold is listed but left out of
# the limit: its 400 or so loads are inside acquisition, mostly the hold of the judged-window registers, and no copy
# outside that module can split them. CHAIN_DB names another database; it is not rebuilt here. Outside CI, seconds.
CHAIN_DB ?= $(FLOW)/place.odb
CHAIN_NETS ?= *slot_start* *slot_cycle* *slot_read* *fir_shift* *error_pulse* *bist_hold*
CHAIN_SKIP ?= u_acquisition.bist_hold
CHAIN_LIMIT ?= 8
CHAIN_TOP ?= 20
CHAIN_OUT ?= $(FLOW)/repeater_chains.txt
CHAIN_ENV = CHAIN_DB=$(CHAIN_DB) CHAIN_NETS="$(CHAIN_NETS)" CHAIN_SKIP="$(CHAIN_SKIP)" CHAIN_LIMIT=$(CHAIN_LIMIT) \
  CHAIN_TOP=$(CHAIN_TOP)
CHAIN_BAD_LOG := $(CHAIN_OUT:.txt=_bad_chain.log)
CHAIN_NETS_LOG := $(CHAIN_OUT:.txt=_bad_nets.log)
.PHONY: repeater-chains repeater-chains-fails
repeater-chains:
	@mkdir -p $(dir $(CHAIN_OUT))
	@$(CHAIN_ENV) CHAIN_OUT=$(CHAIN_OUT) $(OPENROAD) scripts/repeater_chains.tcl > $(CHAIN_OUT:.txt=.log) 2>&1; \
	status=$$?; grep -v '^\[INFO' $(CHAIN_OUT:.txt=.log) | sed -n '/^repeater_chains:/,$$p;/^Error/p'; exit $$status

# The limit must fail on the chain that the bad case adds in memory, one longer than the limit on a watched net, and
# the report must fail on a pattern that matches no net
repeater-chains-fails:
	@mkdir -p $(dir $(CHAIN_OUT))
	@$(CHAIN_ENV) CHAIN_BAD=1 $(OPENROAD) scripts/repeater_chains.tcl > $(CHAIN_BAD_LOG) 2>&1; \
	if [ $$? -eq 0 ]; then echo "repeater_chains passed a chain longer than its limit"; exit 1; fi; \
	net=$$(sed -n 's/^bad case: [0-9]* buf_1 in series on \([^ ]*\) before .*/\1/p' $(CHAIN_BAD_LOG)); \
	grep '^FAIL repeater_chains/limit' $(CHAIN_BAD_LOG) | grep -qF -- " $$net (" \
	  || { tail -5 $(CHAIN_BAD_LOG); echo "repeater_chains did not fail on the added chain"; exit 1; }; \
	grep -E '^(bad case|FAIL repeater_chains/limit)' $(CHAIN_BAD_LOG)
	@$(CHAIN_ENV) CHAIN_NETS="$(CHAIN_NETS) no_such_net_*" $(OPENROAD) scripts/repeater_chains.tcl \
	  > $(CHAIN_NETS_LOG) 2>&1; \
	if [ $$? -eq 0 ]; then echo "repeater_chains passed a pattern that matches no net"; exit 1; fi; \
	grep '^FAIL repeater_chains/nets' $(CHAIN_NETS_LOG) \
	  || { tail -5 $(CHAIN_NETS_LOG); echo "repeater_chains failed for another reason"; exit 1; }
	@echo "repeater_chains rejects both bad cases, as it must"
