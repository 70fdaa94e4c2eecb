# llc_slice: synthesis (ORFS), floorplan and placement (own Tcl, one script a stage)
slice_saved_goal := $(.DEFAULT_GOAL)

SLICE_BUILD := build/llc_slice
SLICE_FLOW := flow/llc_slice
SLICE_BANK_DIR ?= build/llc_bank
SLICE_BANK_LEF ?= $(SLICE_BANK_DIR)/llc_bank.lef
SLICE_BANK_LIB ?= $(SLICE_BANK_DIR)/llc_bank_SS.lib
# The bank's own sources stay out: its Liberty cell stands for it.
SLICE_RTL ?= $(filter-out rtl/bank_% rtl/llc_bank.sv rtl/sram_256x128.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_VT ?= RVT LVT
SLICE_THREADS := 8

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS itself, so the list goes on make's command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Inputs count by content through the project's hash files; alone, by time stamp.
ifndef hashes
hashes = $(1)
endif
SLICE_COMMON := $(call hashes,$(SLICE_FLOW)/common.tcl $(SLICE_FLOW)/func.sdc)

SLICE_ORFS := $(SLICE_BUILD)/orfs/results/asap7/llc_slice/base
SLICE_TIME := /usr/bin/time -f '%e s elapsed, %M KB peak'

# Each stage's Tcl reads its inputs from these.
SLICE_ENV := SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_FLOW=$(abspath $(SLICE_FLOW)) \
	SLICE_BANK_LEF=$(abspath $(SLICE_BANK_LEF)) SLICE_BANK_LIB=$(abspath $(SLICE_BANK_LIB)) \
	SLICE_VT="$(SLICE_VT)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen

.PHONY: slice-synth slice-floorplan slice-place slice-early

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

# Sign-off's constraint and tap checks on the placed top
slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/llc_slice.toml --early $(SLICE_BUILD)/3_place.odb --out build/signoff_early_slice

# ORFS runs in a clean environment, so no variable of the including Makefile reaches it.
$(SLICE_BUILD)/1_synth.v: $(call hashes,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/func.sdc \
		flow/yosys/synth.tcl flow/yosys/clockgate.tcl $(SLICE_FLOW)/synth_report.py) $(SLICE_BANK_LEF) $(SLICE_BANK_LIB)
	mkdir -p $(SLICE_BUILD)/logs
	rm -rf $(SLICE_BUILD)/orfs
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
		$(SLICE_TIME) -o $(SLICE_BUILD)/logs/synth.time \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_BUILD)/orfs) \
		SLICE_RTL="$(abspath $(SLICE_RTL))" SLICE_BANK_LEF=$(abspath $(SLICE_BANK_LEF)) \
		SLICE_BANK_LIB=$(abspath $(SLICE_BANK_LIB)) SLICE_VT="$(SLICE_VT)" \
		NUM_CORES=$(SLICE_THREADS) \
		DONT_USE_CELLS="$(SLICE_DONT_USE)" synth > $(SLICE_BUILD)/logs/synth.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	cp $(SLICE_ORFS)/1_2_yosys.v $@
	python3 $(SLICE_FLOW)/synth_report.py $@ $(SLICE_BUILD)/orfs/reports/asap7/llc_slice/base/synth_stat.txt \
		> $(SLICE_BUILD)/synth_report.txt
	cat $(SLICE_BUILD)/synth_report.txt

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_COMMON) $(SLICE_BANK_LEF) \
		$(call hashes,$(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/pins.tcl flow/common/scan.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/floorplan.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/floorplan.tcl > $(SLICE_BUILD)/logs/floorplan.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/floorplan.log; exit 1; }
	cat $(SLICE_BUILD)/logs/floorplan.time

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_COMMON) \
		$(call hashes,$(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/slvt.tcl $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/pins.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/place.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/place.tcl > $(SLICE_BUILD)/logs/place.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/place.log; exit 1; }
	cat $(SLICE_BUILD)/logs/place.time

.PHONY: slice-cts slice-groute slice-route slice-eco slice-vt slice-final
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-groute: $(SLICE_BUILD)/5_1_repair.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-eco: $(SLICE_BUILD)/5_3_eco.odb
slice-vt: $(SLICE_BUILD)/5_4_vt.odb
slice-final: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds

# The bank's views at each corner and its insertion delay, which the clock tree balances
SLICE_BANK_VIEWS := $(SLICE_BANK_LIB) $(subst _SS.,_FF.,$(SLICE_BANK_LIB)) $(subst _SS.,_TT.,$(SLICE_BANK_LIB)) \
	$(foreach corner,SS TT FF,$(SLICE_BANK_DIR)/llc_bank_$(corner).insertion)

# The tree, then its clock figures at SS, TT and FF, one corner a session (cts_clocks.tcl)
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/3_place.odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/hold.tcl $(SLICE_FLOW)/cts_clocks.tcl flow/common/cts.tcl $(SLICE_FLOW)/report.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/cts.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/cts.tcl > $(SLICE_BUILD)/logs/cts.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/cts.log; exit 1; }
	for corner in SS TT FF; do \
		$(SLICE_ENV) SLICE_CORNER=$$corner openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
			$(SLICE_FLOW)/cts_clocks.tcl > $(SLICE_BUILD)/logs/cts_clocks_$$corner.log 2>&1 \
			|| { tail -25 $(SLICE_BUILD)/logs/cts_clocks_$$corner.log; exit 1; }; \
	done
	cat $(SLICE_BUILD)/logs/cts.time $(SLICE_BUILD)/reports/cts_clock.rpt $(SLICE_BUILD)/reports/cts_taps.rpt \
		$(SLICE_BUILD)/reports/cts_clocks_*.rpt $(SLICE_BUILD)/reports/cts_timing.ss.txt $(SLICE_BUILD)/reports/cts_timing.ff.txt

$(SLICE_BUILD)/5_1_groute.odb: $(SLICE_BUILD)/4_cts.odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/groute.tcl flow/common/cts.tcl flow/common/picture.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/groute.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/groute.tcl > $(SLICE_BUILD)/logs/groute.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/groute.log; exit 1; }
	cat $(SLICE_BUILD)/logs/groute.time $(SLICE_BUILD)/reports/groute_first_timing.ss.txt $(SLICE_BUILD)/reports/groute_first_timing.ff.txt

$(SLICE_BUILD)/5_1_repair.odb: $(SLICE_BUILD)/5_1_groute.odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/groute_repair.tcl $(SLICE_FLOW)/hold.tcl $(SLICE_FLOW)/skew.tcl flow/common/cts.tcl flow/common/picture.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/groute_repair.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/groute_repair.tcl > $(SLICE_BUILD)/logs/groute_repair.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/groute_repair.log; exit 1; }
	cat $(SLICE_BUILD)/logs/groute_repair.time $(SLICE_BUILD)/reports/groute_timing.ss.txt $(SLICE_BUILD)/reports/groute_timing.ff.txt

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_repair.odb $(SLICE_COMMON) $(call hashes,$(SLICE_FLOW)/route.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/route.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/route.tcl > $(SLICE_BUILD)/logs/route.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/route.log; exit 1; }
	cat $(SLICE_BUILD)/logs/route.time $(SLICE_BUILD)/reports/route.txt

# Extraction of the routed top into its SPEF, with its timing at SS and FF, in a session that
# saves no database (flow/llc_slice/extract.tcl); the ECO reads the SPEF at each corner
$(SLICE_BUILD)/5_2_route.spef: $(SLICE_BUILD)/5_2_route.odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/extract.tcl flow/common/eco.tcl flow/common/cts.tcl $(SLICE_FLOW)/report.tcl)
	$(SLICE_ENV) SLICE_EXTRACT=5_2_route $(SLICE_TIME) -o $(SLICE_BUILD)/logs/extract_route.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/extract.tcl > $(SLICE_BUILD)/logs/extract_route.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/extract_route.log; exit 1; }
	cat $(SLICE_BUILD)/logs/extract_route.time $(SLICE_BUILD)/reports/5_2_route_extracted_timing.ss.txt $(SLICE_BUILD)/reports/5_2_route_extracted_timing.ff.txt

# ECO, first session: slew, setup and hold repair on those parasitics, the trunk's rule, and the
# incremental global route's guides for the changed nets
$(SLICE_BUILD)/5_3_eco_groute.odb: $(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/5_2_route.spef $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/hold.tcl flow/common/eco.tcl flow/common/cts.tcl $(SLICE_FLOW)/report.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/eco.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/eco.tcl > $(SLICE_BUILD)/logs/eco.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/eco.log; exit 1; }
	cat $(SLICE_BUILD)/logs/eco.time $(SLICE_BUILD)/reports/eco.txt $(SLICE_BUILD)/reports/eco_repaired_timing.ss.txt $(SLICE_BUILD)/reports/eco_repaired_timing.ff.txt

# ECO, second session: the detailed route again over the whole top from those guides; the stage
# fails while router markers or antenna violations remain (5_3_eco_failed.odb is then kept)
$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/5_3_eco_groute.odb $(SLICE_COMMON) $(call hashes,$(SLICE_FLOW)/eco_route.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/eco_route.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/eco_route.tcl > $(SLICE_BUILD)/logs/eco_route.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/eco_route.log; exit 1; }
	cat $(SLICE_BUILD)/logs/eco_route.time $(SLICE_BUILD)/reports/eco.txt

# Vt swap: chosen on the ECO's extraction (flow/llc_slice/vt.tcl, which writes 5_3_eco.spef),
# put onto the ECO's database as read in a second session (flow/common/vt_apply.tcl)
$(SLICE_BUILD)/5_4_vt.odb: $(SLICE_BUILD)/5_3_eco.odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/vt.tcl flow/common/vt_swap.tcl flow/common/vt_apply.tcl flow/common/eco.tcl flow/common/cts.tcl $(SLICE_FLOW)/report.tcl)
	$(SLICE_ENV) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/vt.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/vt.tcl > $(SLICE_BUILD)/logs/vt.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/vt.log; exit 1; }
	env STAGE_IN=$(SLICE_BUILD)/5_3_eco.odb STAGE_OUT=$@ STAGE_SWAPS=$(SLICE_BUILD)/reports/vt.swaps \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		flow/common/vt_apply.tcl > $(SLICE_BUILD)/logs/vt_apply.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/vt_apply.log; exit 1; }
	cat $(SLICE_BUILD)/logs/vt.time $(SLICE_BUILD)/reports/vt.txt $(SLICE_BUILD)/reports/vt_after_timing.ss.txt $(SLICE_BUILD)/reports/vt_after_timing.ff.txt

# The final stage starts from the detailed route, without ECO and Vt swaps: the ECO's one routed
# result (run 18's route) read setup -383.8 ps against -103.2 ps without it (runs/llc_slice_route.rst,
# ECO of run 18's route), so the hand-off is built without it. SLICE_FINAL_FROM=5_4_vt starts the
# final stage from the ECO's database with its Vt swaps; a record that uses it says so.
SLICE_FINAL_FROM ?= 5_2_route
$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef &: \
		$(SLICE_BUILD)/$(SLICE_FINAL_FROM).odb $(SLICE_COMMON) $(SLICE_BANK_VIEWS) \
		$(call hashes,$(SLICE_FLOW)/final.tcl flow/common/cts.tcl $(SLICE_FLOW)/report.tcl)
	$(SLICE_ENV) SLICE_FINAL_FROM=$(SLICE_FINAL_FROM) $(SLICE_TIME) -o $(SLICE_BUILD)/logs/final.time \
		openroad -threads $(SLICE_THREADS) -no_init -no_splash -exit \
		$(SLICE_FLOW)/final.tcl > $(SLICE_BUILD)/logs/final.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/final.log; exit 1; }
	cat $(SLICE_BUILD)/logs/final.time $(SLICE_BUILD)/reports/final_timing.ss.txt $(SLICE_BUILD)/reports/final_timing.ff.txt

# GDS: the flow's KLayout merge of the final DEF with the cells' and the bank's layouts; the
# cipher's SLVT cells need that flavour's layouts too (without them the merge stops on empty cells)
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_BANK_DIR)/6_final.gds
	mkdir -p $(SLICE_ORFS)
	cp $(SLICE_BUILD)/6_final.def $(SLICE_ORFS)/6_final.def
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_BUILD)/orfs) \
		SLICE_RTL="$(abspath $(SLICE_RTL))" SLICE_BANK_LEF=$(abspath $(SLICE_BANK_LEF)) \
		SLICE_BANK_LIB=$(abspath $(SLICE_BANK_LIB)) SLICE_BANK_GDS=$(abspath $(SLICE_BANK_DIR)/6_final.gds) \
		SLICE_VT="$(SLICE_VT) SLVT" do-gds > $(SLICE_BUILD)/logs/gds.log 2>&1 \
		|| { tail -25 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	cp $(SLICE_ORFS)/6_final.gds $@

.DEFAULT_GOAL := $(slice_saved_goal)
