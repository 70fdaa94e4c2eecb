# llc_slice project: one target a stage, run from the project's root.
# A stage runs again only when the content of one of its inputs changes: each input has a hash
# file under build/hash that is rewritten only when the hash differs, and stages depend on those.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:
MAKEFLAGS += --no-builtin-rules

.DEFAULT_GOAL := help

HASH := build/hash
FORCE:
.PHONY: FORCE

# The hash files of a list of files
hashes = $(patsubst %,$(HASH)/%.sha256,$(1))

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# A settings file holds a stage's make variables; rewritten only when they change
define settings
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

# ---------------------------------------------------------------------------
# llc_bank
# ---------------------------------------------------------------------------

BANK := build/llc_bank
BANK_FLOW := flow/llc_bank
BANK_THREADS := 8
BANK_RTL := rtl/secded_pkg.sv rtl/icg.sv rtl/sram_256x128.sv $(sort $(wildcard rtl/bank_*.sv)) rtl/llc_bank.sv

# The platform's list, and DFFHQx4, so that every flop maps to DFFHQN, which has a scan twin.
# It goes on make's command line, since the platform sets DONT_USE_CELLS itself.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R

# ORFS in a clean environment, so that no variable of this Makefile reaches it
BANK_ORFS := env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(BANK_FLOW)/config.mk) WORK_HOME=$(abspath $(BANK)/orfs) \
	VERILOG_FILES="$(abspath $(BANK_RTL))" NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS="$(BANK_DONT_USE)"
BANK_ORFS_RESULTS := $(BANK)/orfs/results/asap7/llc_bank/base
BANK_ORFS_REPORTS := $(BANK)/orfs/reports/asap7/llc_bank/base

# The platform's views and settings that the stage scripts use, as ORFS computes them
BANK_KIT_VARS := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
	SET_RC_TCL MAKE_TRACKS PLACE_SITE DONT_USE_CELLS

# ORFS runs need its flow folder
BANK_NEED_ORFS = @test -n "$(FLOW_HOME)" || { echo "FLOW_HOME must name the OpenROAD-flow-scripts flow folder"; exit 1; }

# Inputs of every openroad stage
BANK_COMMON := $(BANK_FLOW)/settings.tcl flow/common/stage.tcl $(BANK)/kit.tcl

# One openroad session: $(1) log name, $(2) script, $(3) environment
define bank_session
	@mkdir -p $(BANK)/logs $(BANK)/reports
	@echo "llc_bank $(1)"
	@env KIT_TCL=$(BANK)/kit.tcl QT_QPA_PLATFORM=offscreen $(3) \
		/usr/bin/time -f '%e s, %M KB peak' -o $(BANK)/logs/$(1).time \
		openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(2) > $(BANK)/logs/$(1).log 2>&1 \
		|| { tail -25 $(BANK)/logs/$(1).log; exit 1; }
	@echo "  $$(cat $(BANK)/logs/$(1).time)"
endef

.PHONY: bank-abstract-early bank-abstract-cts bank-synth bank-floorplan bank-place bank-cts bank-groute bank-route bank-eco bank-vt bank-final bank-abstract bank-check bank-early

bank-synth: $(BANK)/1_synth.odb
bank-floorplan: $(BANK)/2_3_scan.odb
bank-place: $(BANK)/3_3_place.odb $(BANK)/reports/place_func.txt $(BANK)/reports/place_shift.txt
bank-cts: $(BANK)/4_1_cts.odb
bank-groute: $(BANK)/5_2_repair.odb
bank-route: $(BANK)/5_3_route.odb
bank-eco: $(BANK)/5_4_eco.odb
bank-vt: $(BANK)/5_5_vt.odb
bank-final: $(BANK)/6_final.odb $(BANK)/6_final.gds runs/llc_bank_layout.png runs/llc_bank_congestion.png
bank-abstract: $(BANK)/llc_bank.lef $(BANK)/llc_bank_SS.lib $(BANK)/llc_bank_TT.lib $(BANK)/llc_bank_FF.lib $(BANK)/6_final.gds

$(HASH)/bank-synth.settings: FORCE
	$(call settings,$(BANK_RTL) | $(BANK_DONT_USE) | $(BANK_THREADS))

$(HASH)/bank-kit.settings: FORCE
	$(call settings,$(BANK_KIT_VARS))

$(BANK)/kit.tcl: $(call hashes,$(BANK_FLOW)/config.mk) $(HASH)/bank-synth.settings $(HASH)/bank-kit.settings
	$(BANK_NEED_ORFS)
	@mkdir -p $(@D)
	@$(BANK_ORFS) $(addprefix print-,$(BANK_KIT_VARS)) \
		| sed -nE 's/^([A-Z_]+): *(.*[^ ]) *$$/set kit(\1) {\2}/p' > $@

# Synthesis: ORFS make synth with the project's Yosys script
$(BANK)/1_synth.odb: $(call hashes,$(BANK_RTL) $(BANK_FLOW)/config.mk $(BANK_FLOW)/func.sdc \
		flow/yosys/synth.tcl flow/yosys/clockgate.tcl) $(HASH)/bank-synth.settings
	$(BANK_NEED_ORFS)
	@mkdir -p $(BANK)/logs $(BANK)/reports
	@echo "llc_bank synth"
	@rm -rf $(BANK)/orfs
	@/usr/bin/time -f '%e s, %M KB peak' -o $(BANK)/logs/1_synth.time \
		$(BANK_ORFS) synth > $(BANK)/logs/1_synth.log 2>&1 || { tail -25 $(BANK)/logs/1_synth.log; exit 1; }
	@echo "  $$(cat $(BANK)/logs/1_synth.time)"
	@cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $(BANK)/1_synth.v
	@cp $(BANK_ORFS_REPORTS)/synth_stat.txt $(BANK)/reports/synth_stat.txt
	@python3 $(BANK_FLOW)/synth_summary.py $(BANK)/reports/synth_stat.txt | tee $(BANK)/reports/synth_summary.txt
	@cp $(BANK_ORFS_RESULTS)/1_synth.odb $@

# Floorplan: outline, SRAMs, pins, taps; then the power grid; then the scan swap
$(BANK)/2_1_floorplan.odb: $(call hashes,$(BANK)/1_synth.odb $(BANK_FLOW)/floorplan.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,2_1_floorplan,$(BANK_FLOW)/floorplan.tcl,STAGE_IN=$(BANK)/1_synth.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc)

$(BANK)/2_2_pdn.odb: $(call hashes,$(BANK)/2_1_floorplan.odb $(BANK_FLOW)/pdn.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,2_2_pdn,$(BANK_FLOW)/pdn.tcl,STAGE_IN=$(BANK)/2_1_floorplan.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc)

$(BANK)/2_3_scan.odb: $(call hashes,$(BANK)/2_2_pdn.odb $(BANK_FLOW)/scan_swap.tcl flow/common/scan.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,2_3_scan,$(BANK_FLOW)/scan_swap.tcl,STAGE_IN=$(BANK)/2_2_pdn.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc)

# Placement: global placement, scan chains by location, repair and detailed placement
$(BANK)/3_1_gplace.odb: $(call hashes,$(BANK)/2_3_scan.odb $(BANK_FLOW)/place_global.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,3_1_gplace,$(BANK_FLOW)/place_global.tcl,STAGE_IN=$(BANK)/2_3_scan.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc)

$(BANK)/3_2_scan.odb $(BANK)/scan_chains.txt &: $(call hashes,$(BANK)/3_1_gplace.odb $(BANK_FLOW)/scan_stitch.tcl flow/common/scan.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,3_2_scan,$(BANK_FLOW)/scan_stitch.tcl,STAGE_IN=$(BANK)/3_1_gplace.odb STAGE_OUT=$(BANK)/3_2_scan.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CHAINS=$(BANK)/scan_chains.txt)

$(BANK)/3_3_place.odb: $(call hashes,$(BANK)/3_2_scan.odb $(BANK_FLOW)/place.tcl $(BANK_FLOW)/sram_split.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,3_3_place,$(BANK_FLOW)/place.tcl,STAGE_IN=$(BANK)/3_2_scan.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc)

# Timing of each mode after placement, as sign-off reads the SDC
$(BANK)/reports/place_%.txt: $(call hashes,$(BANK)/3_3_place.odb $(BANK_FLOW)/report.tcl $(BANK_FLOW)/%.sdc $(BANK_COMMON))
	$(call bank_session,report_place_$*,$(BANK_FLOW)/report.tcl,STAGE_IN=$(BANK)/3_3_place.odb STAGE_SDC=$(BANK_FLOW)/$*.sdc STAGE_REPORT=$(BANK)/reports/place_$*)
	@cat $@

# Clock tree below the root gate with the SRAMs' own branch, setup and hold repair at SS and FF
$(BANK)/4_1_cts.odb $(BANK)/scan_chains_cts.txt &: $(call hashes,$(BANK)/3_3_place.odb $(BANK)/scan_chains.txt $(BANK_FLOW)/cts.tcl flow/common/cts.tcl flow/common/scan.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,4_1_cts,$(BANK_FLOW)/cts.tcl,STAGE_IN=$(BANK)/3_3_place.odb STAGE_OUT=$(BANK)/4_1_cts.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/cts STAGE_CHAINS=$(BANK)/scan_chains.txt STAGE_CHAINS_OUT=$(BANK)/scan_chains_cts.txt)
	@cat $(BANK)/reports/cts.clock.txt $(BANK)/reports/cts.ss.txt $(BANK)/reports/cts.ff.txt

# Global route on M2-M5, with its overflow and timing
BANK_GROUTE := $(BANK_FLOW)/groute_report.tcl flow/common/picture.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON)
$(BANK)/5_1_groute.odb: $(call hashes,$(BANK)/4_1_cts.odb $(BANK_FLOW)/groute.tcl $(BANK_GROUTE))
	$(call bank_session,5_1_groute,$(BANK_FLOW)/groute.tcl,STAGE_IN=$(BANK)/4_1_cts.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/groute)
	@cat $(BANK)/reports/groute.txt

# Repair on global-route parasitics and global route again, with the congestion map and a picture
# of the layout; small copies for runs/
BANK_PICTURES := $(BANK)/groute_congestion.png $(BANK)/groute_layout.png
$(BANK)/5_2_repair.odb $(BANK_PICTURES) &: $(call hashes,$(BANK)/5_1_groute.odb $(BANK_FLOW)/groute_repair.tcl flow/common/cts.tcl $(BANK_GROUTE))
	$(call bank_session,5_2_repair,$(BANK_FLOW)/groute_repair.tcl,STAGE_IN=$(BANK)/5_1_groute.odb STAGE_OUT=$(BANK)/5_2_repair.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/groute_repair STAGE_PICTURES=$(BANK)/groute)
	@cat $(BANK)/reports/groute_repair.txt

# Small copies for runs/: the congestion map after global route, the layout after routing
runs/llc_bank_congestion.png: $(BANK)/groute_congestion.png
	convert $< -resize 880x $@
runs/llc_bank_layout.png: $(BANK)/final_layout.png
	convert $< -resize 880x $@

# Detailed route from the repaired global route
$(BANK)/5_3_route.odb: $(call hashes,$(BANK)/5_2_repair.odb $(BANK_FLOW)/route.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,5_3_route,$(BANK_FLOW)/route.tcl,STAGE_IN=$(BANK)/5_2_repair.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/route)
	@cat $(BANK)/reports/route.txt

# ECO on the routed database: extracted timing, the SRAM branch's lead set on it, slew, setup and
# hold repair, then the whole bank routed again from its guides
$(BANK)/5_4_eco.odb: $(call hashes,$(BANK)/5_3_route.odb $(BANK_FLOW)/eco.tcl flow/common/eco.tcl flow/common/cts.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON)) $(BANK)/kit_final.tcl
	$(call bank_session,5_4_eco,$(BANK_FLOW)/eco.tcl,STAGE_IN=$(BANK)/5_3_route.odb STAGE_OUT=$@ STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco STAGE_SPEF=$(BANK)/5_3_route.spef KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	@cat $(BANK)/reports/eco.before.ss.txt $(BANK)/reports/eco.txt

# Vt swap on the routed bank: the last setup misses go to LVT twins of the same footprint
$(BANK)/5_5_vt.odb: $(call hashes,$(BANK)/5_4_eco.odb $(BANK_FLOW)/vt_swap.tcl flow/common/vt_swap.tcl flow/common/vt_apply.tcl flow/common/eco.tcl $(BANK_FLOW)/func.sdc $(BANK_FLOW)/shift.sdc $(BANK_COMMON)) $(BANK)/kit_final.tcl
	$(call bank_session,5_5_vt,$(BANK_FLOW)/vt_swap.tcl,STAGE_IN=$(BANK)/5_4_eco.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/vt STAGE_SPEF=$(BANK)/5_4_eco.spef STAGE_SWAPS=$(BANK)/reports/vt.swaps KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	$(call bank_session,5_5_vt_apply,flow/common/vt_apply.tcl,STAGE_IN=$(BANK)/5_4_eco.odb STAGE_OUT=$@ STAGE_SWAPS=$(BANK)/reports/vt.swaps)
	@cat $(BANK)/reports/vt.before.txt $(BANK)/reports/vt.after.txt $(BANK)/reports/vt.txt

# ECO trial on the routed bank, outside the chain: the ECO stage's edits with only what they
# changed routed again (flow/llc_bank/eco_trial.tcl, the top's procedure), then extraction and
# timing of the result in a session of its own. It takes the routed database and its SPEF as they
# stand and never starts the chain. Four threads: it runs beside other jobs.
BANK_TRIAL := $(BANK)/trial
BANK_TRIAL_THREADS := 4
.PHONY: bank-eco-trial
bank-eco-trial: BANK_THREADS := $(BANK_TRIAL_THREADS)
bank-eco-trial:
	@for f in 5_3_route.odb 5_3_route.spef kit.tcl kit_final.tcl; do \
		test -f $(BANK)/$$f || { echo "bank-eco-trial: $(BANK)/$$f missing"; exit 1; }; done
	@mkdir -p $(BANK_TRIAL)
	$(call bank_session,5_4_eco_trial,$(BANK_FLOW)/eco_trial.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_IN=$(BANK)/5_3_route.odb STAGE_SPEF_IN=$(BANK)/5_3_route.spef STAGE_GROUTE_OUT=$(BANK_TRIAL)/5_4_eco_groute.odb STAGE_OUT=$(BANK_TRIAL)/5_4_eco.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial)
	$(call bank_session,5_4_eco_trial_check,$(BANK_FLOW)/eco_check.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_IN=$(BANK_TRIAL)/5_4_eco.odb STAGE_SPEF=$(BANK_TRIAL)/5_4_eco.spef STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial.after KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	@cat $(BANK)/reports/eco_trial.txt
	@for f in before repaired after; do echo "$$f"; cat $(BANK)/reports/eco_trial.$$f.ss.txt $(BANK)/reports/eco_trial.$$f.ff.txt; done

# Second part of the trial: the first part's edited database routed again with every wired net
# held as special wiring (flow/llc_bank/eco_trial_held.tcl), then extraction, timing and the
# router's rule check over the whole block
.PHONY: bank-eco-trial-held
bank-eco-trial-held: BANK_THREADS := $(BANK_TRIAL_THREADS)
bank-eco-trial-held:
	@test -f $(BANK_TRIAL)/5_4_eco_groute.odb || { echo "bank-eco-trial-held: run bank-eco-trial first"; exit 1; }
	$(call bank_session,5_4_eco_trial_held,$(BANK_FLOW)/eco_trial_held.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_IN=$(BANK_TRIAL)/5_4_eco_groute.odb STAGE_OUT=$(BANK_TRIAL)/5_4_eco_held.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial_held)
	$(call bank_session,5_4_eco_trial_held_check,$(BANK_FLOW)/eco_check.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_IN=$(BANK_TRIAL)/5_4_eco_held.odb STAGE_SPEF=$(BANK_TRIAL)/5_4_eco_held.spef STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial_held.after STAGE_DRC=$(BANK)/reports/eco_trial_held.check_drc.rpt KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	@cat $(BANK)/reports/eco_trial_held.txt
	@cat $(BANK)/reports/eco_trial_held.after.ss.txt $(BANK)/reports/eco_trial_held.after.ff.txt

# Third part: the first part's edited database routed again with the net of each pin on which its
# router stopped (DRT-1231, BANK_TRIAL_PINS) stripped of its wire too (flow/llc_bank/eco_trial_retry.tcl)
BANK_TRIAL_PINS := u_line.image\\[479\\]_reg/SE
.PHONY: bank-eco-trial-retry
bank-eco-trial-retry: BANK_THREADS := $(BANK_TRIAL_THREADS)
bank-eco-trial-retry:
	@test -f $(BANK_TRIAL)/5_4_eco_groute.odb || { echo "bank-eco-trial-retry: run bank-eco-trial first"; exit 1; }
	$(call bank_session,5_4_eco_trial_retry,$(BANK_FLOW)/eco_trial_retry.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_TAKE_PINS='$(BANK_TRIAL_PINS)' STAGE_IN=$(BANK_TRIAL)/5_4_eco_groute.odb STAGE_OUT=$(BANK_TRIAL)/5_4_eco_retry.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial_retry)
	$(call bank_session,5_4_eco_trial_retry_check,$(BANK_FLOW)/eco_check.tcl,STAGE_THREADS=$(BANK_TRIAL_THREADS) STAGE_IN=$(BANK_TRIAL)/5_4_eco_retry.odb STAGE_SPEF=$(BANK_TRIAL)/5_4_eco_retry.spef STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/eco_trial_retry.after STAGE_DRC=$(BANK)/reports/eco_trial_retry.check_drc.rpt KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	@cat $(BANK)/reports/eco_trial_retry.txt
	@cat $(BANK)/reports/eco_trial_retry.after.ss.txt $(BANK)/reports/eco_trial_retry.after.ff.txt

# Filler cells, the DEF and netlist, extraction and the timing of both corners on it
BANK_FINAL_FILES := $(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef $(BANK)/final_layout.png
$(BANK)/6_final.odb $(BANK_FINAL_FILES) &: $(call hashes,$(BANK)/5_5_vt.odb $(BANK_FLOW)/final.tcl flow/common/cts.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON)) $(BANK)/kit_final.tcl
	$(call bank_session,6_final,$(BANK_FLOW)/final.tcl,STAGE_IN=$(BANK)/5_5_vt.odb STAGE_OUT=$(BANK)/6_final.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_REPORT=$(BANK)/reports/final STAGE_DEF=$(BANK)/6_final.def STAGE_NETLIST=$(BANK)/6_final.v STAGE_SPEF=$(BANK)/6_final.spef STAGE_PICTURE=$(BANK)/final_layout.png KIT_FINAL_TCL=$(BANK)/kit_final.tcl)
	@cat $(BANK)/reports/final.ss.txt $(BANK)/reports/final.ff.txt

# The platform's filler cells and extraction rules, apart from kit.tcl so that earlier stages don't depend on them
$(BANK)/kit_final.tcl: $(call hashes,$(BANK_FLOW)/config.mk) $(HASH)/bank-synth.settings
	$(BANK_NEED_ORFS)
	@mkdir -p $(@D)
	@$(BANK_ORFS) print-FILL_CELLS print-RCX_RULES \
		| sed -nE 's/^([A-Z_]+): *(.*[^ ]) *$$/set kit(\1) {\2}/p' > $@

# GDS: the flow's KLayout merge of the final DEF with the cells' and the SRAMs' layouts
$(BANK)/6_final.gds: $(call hashes,$(BANK)/6_final.def)
	$(BANK_NEED_ORFS)
	@mkdir -p $(BANK_ORFS_RESULTS)
	@cp $(BANK)/6_final.def $(BANK_ORFS_RESULTS)/6_final.def
	@echo "llc_bank gds"
	@$(BANK_ORFS) do-gds > $(BANK)/logs/6_gds.log 2>&1 || { tail -25 $(BANK)/logs/6_gds.log; exit 1; }
	@cp $(BANK_ORFS_RESULTS)/6_final.gds $@

# Abstract of the final bank: the LEF, and Liberty at each corner in a session of its own, on the
# extracted parasitics with the built clock tree
$(BANK)/llc_bank.lef: $(call hashes,$(BANK)/6_final.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,7_abstract_lef,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/6_final.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=ss STAGE_LEF=$@)

$(BANK)/llc_bank_%.lib $(BANK)/llc_bank_%.insertion: $(call hashes,$(BANK)/6_final.odb $(BANK)/6_final.spef $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	$(call bank_session,7_abstract_$*,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/6_final.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=$* STAGE_LIB=$@ STAGE_SPEF=$(BANK)/6_final.spef)

# An abstract of the bank after its clock tree (propagated clock, placement parasitics), from
# which the slice's clock tree and routing can start while the bank is routed
BANK_CTS_VIEWS := $(BANK)/cts_views
bank-abstract-cts: $(BANK_CTS_VIEWS)/llc_bank.lef $(BANK_CTS_VIEWS)/llc_bank_SS.lib $(BANK_CTS_VIEWS)/llc_bank_TT.lib $(BANK_CTS_VIEWS)/llc_bank_FF.lib
$(BANK_CTS_VIEWS)/llc_bank.lef: $(call hashes,$(BANK)/4_1_cts.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	@mkdir -p $(@D)
	$(call bank_session,cts_abstract_lef,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/4_1_cts.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=ss STAGE_LEF=$@)

$(BANK_CTS_VIEWS)/llc_bank_%.lib $(BANK_CTS_VIEWS)/llc_bank_%.insertion: $(call hashes,$(BANK)/4_1_cts.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	@mkdir -p $(@D)
	$(call bank_session,cts_abstract_$*,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/4_1_cts.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=$* STAGE_LIB=$(BANK_CTS_VIEWS)/llc_bank_$*.lib STAGE_PROPAGATED=1)

# An early abstract of the placed bank (ideal clock, placement parasitics): enough for the slice's
# synthesis and early sign-off in CI, which stops the bank at placement
BANK_EARLY := $(BANK)/early
bank-abstract-early: $(BANK_EARLY)/llc_bank.lef $(BANK_EARLY)/llc_bank_SS.lib $(BANK_EARLY)/llc_bank_TT.lib $(BANK_EARLY)/llc_bank_FF.lib
$(BANK_EARLY)/llc_bank.lef: $(call hashes,$(BANK)/3_3_place.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	@mkdir -p $(@D)
	$(call bank_session,early_abstract_lef,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/3_3_place.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=ss STAGE_LEF=$@)

$(BANK_EARLY)/llc_bank_%.lib: $(call hashes,$(BANK)/3_3_place.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/func.sdc $(BANK_COMMON))
	@mkdir -p $(@D)
	$(call bank_session,early_abstract_$*,$(BANK_FLOW)/abstract.tcl,STAGE_IN=$(BANK)/3_3_place.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=$* STAGE_LIB=$@)

# Floorplan rules on the placed bank
bank-check: $(BANK)/3_3_place.odb $(BANK)/scan_chains.txt
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(BANK)/3_3_place.odb \
		--settings $(BANK_FLOW)/settings.tcl --config $(BANK_FLOW)/config.mk --chains $(BANK)/scan_chains.txt

# Scan shift through every chain of the bank: the placed netlist (CI) and the final one
.PHONY: bank-scan bank-scan-final
bank-scan: $(BANK)/3_3_place.odb $(BANK)/scan_chains.txt
	bash tests/scan_shift/check.sh
# Scan shift of the final top with the final banks inside (tests/scan_shift/check_slice.sh)
.PHONY: slice-scan-final
slice-scan-final: build/llc_slice/6_final.v build/llc_slice/scan_chains_cts.txt $(BANK)/6_final.v $(BANK)/scan_chains_cts.txt
	bash tests/scan_shift/check_slice.sh

bank-scan-final: $(BANK)/6_final.odb $(BANK)/scan_chains_cts.txt
	SCAN_ODB=$(BANK)/6_final.odb SCAN_CHAINS=$(BANK)/scan_chains_cts.txt bash tests/scan_shift/check.sh

# Sign-off's constraint and tap checks on the placed bank
bank-early: $(BANK)/3_3_place.odb
	signoff run signoff/llc_bank.toml --early $(BANK)/3_3_place.odb --out build/signoff_early_bank

# ---------------------------------------------------------------------------
# llc_slice: its own rules, beside its scripts; any slice-* target it lacks says so
# ---------------------------------------------------------------------------

-include flow/llc_slice/stages.mk

slice-%:
	@echo "slice-$*: flow/llc_slice/stages.mk has no such target yet"; exit 1

# ---------------------------------------------------------------------------
# Hand-off to chip integration (doc/integration.rst)
# ---------------------------------------------------------------------------
# 'make handoff' builds build/handoff/ from committed files and the final databases of both
# levels. llc_bank/ and llc_slice/ each hold the LEF abstract, Liberty at SS, TT and FF with the
# insertion delay beside each, the GDS (the slice's merged with the bank's), the netlist, SPEF
# named for each corner and the SDC of each mode. 'make views' copies the LEF and Liberty that
# integration reads into views/, each with a first line that names its generator; sign-off's
# rebuilt check holds the committed copies equal to a fresh build.
# The final databases are read where the flow leaves them. To build from copies, point
# HANDOFF_BANK_DB (a folder with 6_final.odb, .spef, .gds, .v) and HANDOFF_SLICE_ODB,
# HANDOFF_SLICE_SPEF (empty: placement estimates), HANDOFF_SLICE_NETLIST and HANDOFF_SLICE_GDS at
# them: no flow stage runs then.

HANDOFF := build/handoff
HANDOFF_BANK := $(HANDOFF)/llc_bank
HANDOFF_SLICE := $(HANDOFF)/llc_slice
HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_BANK_DB ?= $(BANK)
HANDOFF_SLICE_ODB ?= $(SLICE_BUILD)/6_final.odb
HANDOFF_SLICE_SPEF ?= $(SLICE_BUILD)/6_final.spef
HANDOFF_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
HANDOFF_SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# Threads of each session (the bank's scripts set their own, bank::threads)
HANDOFF_THREADS ?= 8

HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/llc_bank.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/llc_bank_$(c).lib)
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/llc_slice.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/llc_slice_$(c).lib)
HANDOFF_BANK_FILES := $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK)/llc_bank.gds $(HANDOFF_BANK)/llc_bank.v \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/llc_bank_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_BANK)/llc_bank_$(m).sdc) $(HANDOFF_BANK)/llc_bank_pins.txt
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_VIEWS) $(HANDOFF_SLICE)/llc_slice.gds $(HANDOFF_SLICE)/llc_slice.v \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/llc_slice_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_SLICE)/llc_slice_$(m).sdc) $(HANDOFF_SLICE)/llc_slice_pins.txt

.PHONY: handoff handoff-bank handoff-slice handoff-slice-views views views-bank views-slice
handoff: handoff-bank handoff-slice
handoff-bank: $(HANDOFF_BANK_FILES)
handoff-slice: $(HANDOFF_SLICE_FILES)
# The slice's abstract and Liberty alone, which need no GDS, netlist or extraction
handoff-slice-views: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_SLICE)/llc_slice_pins.txt

# One openroad session of the hand-off: $(1) log name, $(2) script, $(3) environment
define handoff_session
	@mkdir -p $(HANDOFF)/logs $(HANDOFF_BANK) $(HANDOFF_SLICE)
	@echo "handoff $(1)"
	@env QT_QPA_PLATFORM=offscreen $(3) \
		/usr/bin/time -f '%e s, %M KB peak' -o $(HANDOFF)/logs/$(1).time \
		openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(2) > $(HANDOFF)/logs/$(1).log 2>&1 \
		|| { tail -25 $(HANDOFF)/logs/$(1).log; exit 1; }
	@echo "  $$(cat $(HANDOFF)/logs/$(1).time)"
endef

# llc_bank: the bank stage's abstract script (flow/llc_bank/abstract.tcl) on the final database,
# LEF once, Liberty and insertion delay one corner a session on the extracted parasitics
HANDOFF_BANK_INPUTS := $(call hashes,$(HANDOFF_BANK_DB)/6_final.odb $(BANK_FLOW)/func.sdc $(BANK_COMMON))
$(HANDOFF_BANK)/llc_bank.lef: $(HANDOFF_BANK_INPUTS) $(call hashes,$(BANK_FLOW)/abstract.tcl)
	$(call handoff_session,llc_bank_lef,$(BANK_FLOW)/abstract.tcl,KIT_TCL=$(BANK)/kit.tcl STAGE_IN=$(HANDOFF_BANK_DB)/6_final.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=ss STAGE_LEF=$@)

$(HANDOFF_BANK)/llc_bank_%.lib $(HANDOFF_BANK)/llc_bank_%.insertion: $(HANDOFF_BANK_INPUTS) $(call hashes,$(HANDOFF_BANK_DB)/6_final.spef $(BANK_FLOW)/abstract.tcl)
	$(call handoff_session,llc_bank_$*,$(BANK_FLOW)/abstract.tcl,KIT_TCL=$(BANK)/kit.tcl STAGE_IN=$(HANDOFF_BANK_DB)/6_final.odb STAGE_SDC=$(BANK_FLOW)/func.sdc STAGE_CORNER=$* STAGE_LIB=$(HANDOFF_BANK)/llc_bank_$*.lib STAGE_SPEF=$(HANDOFF_BANK_DB)/6_final.spef)

# Each mode's SDC as sign-off reads it, written out resolved on the final bank
$(HANDOFF_BANK)/llc_bank_%.sdc: $(call hashes,$(HANDOFF_BANK_DB)/6_final.odb $(HANDOFF_BANK_DB)/6_final.spef $(BANK_FLOW)/sdc_out.tcl $(BANK_FLOW)/%.sdc $(BANK_COMMON))
	$(call handoff_session,llc_bank_sdc_$*,$(BANK_FLOW)/sdc_out.tcl,KIT_TCL=$(BANK)/kit.tcl STAGE_IN=$(HANDOFF_BANK_DB)/6_final.odb STAGE_SDC=$(BANK_FLOW)/$*.sdc STAGE_SPEF=$(HANDOFF_BANK_DB)/6_final.spef STAGE_SDC_OUT=$@)

# GDS and netlist as the final stage wrote them. ASAP7 ships one set of extraction rules, so one
# extraction serves every corner: each corner's SPEF is that file under the corner's name.
$(HANDOFF_BANK)/llc_bank.gds: $(HANDOFF_BANK_DB)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BANK)/llc_bank.v: $(HANDOFF_BANK_DB)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BANK)/llc_bank_%.spef: $(HANDOFF_BANK_DB)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Pins by edge; the bank fails here unless every signal pin is on the spine-facing west edge
# and one LEF serves R0 and MY (SYMMETRY X Y)
$(HANDOFF_BANK)/llc_bank_pins.txt: $(HANDOFF_BANK)/llc_bank.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< --macro llc_bank --edges W --symmetry "X Y" > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# llc_slice: flow/llc_slice/abstract.tcl on the final database, with the hand-off's bank views
HANDOFF_SLICE_ENV := SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_FLOW=$(abspath $(SLICE_FLOW)) \
	SLICE_VT="$(SLICE_VT)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_THREADS=$(HANDOFF_THREADS) \
	SLICE_BANK_LIB=$(abspath $(HANDOFF_BANK)/llc_bank_SS.lib) STAGE_IN=$(HANDOFF_SLICE_ODB)
HANDOFF_SLICE_INPUTS := $(HANDOFF_SLICE_ODB) $(call hashes,$(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/common.tcl)

$(HANDOFF_SLICE)/llc_slice.lef: $(HANDOFF_SLICE_INPUTS) $(HANDOFF_BANK)/llc_bank_SS.lib
	@mkdir -p $(@D)
	$(call handoff_session,llc_slice_lef,$(SLICE_FLOW)/abstract.tcl,$(HANDOFF_SLICE_ENV) STAGE_CORNER=SS STAGE_LEF=$@)

$(HANDOFF_SLICE)/llc_slice_%.lib $(HANDOFF_SLICE)/llc_slice_%.insertion: $(HANDOFF_SLICE_INPUTS) $(HANDOFF_SLICE_SPEF) \
		$(HANDOFF_BANK)/llc_bank_%.lib $(call hashes,$(SLICE_FLOW)/func.sdc)
	@mkdir -p $(@D)
	$(call handoff_session,llc_slice_$*,$(SLICE_FLOW)/abstract.tcl,$(HANDOFF_SLICE_ENV) STAGE_CORNER=$* STAGE_SDC=$(SLICE_FLOW)/func.sdc STAGE_SPEF=$(HANDOFF_SLICE_SPEF) STAGE_LIB=$(HANDOFF_SLICE)/llc_slice_$*.lib)
	@cat $(HANDOFF_SLICE)/llc_slice_$*.insertion

$(HANDOFF_SLICE)/llc_slice_%.sdc: $(HANDOFF_SLICE_INPUTS) $(HANDOFF_SLICE_SPEF) $(HANDOFF_BANK)/llc_bank_SS.lib $(call hashes,$(SLICE_FLOW)/%.sdc)
	@mkdir -p $(@D)
	$(call handoff_session,llc_slice_sdc_$*,$(SLICE_FLOW)/abstract.tcl,$(HANDOFF_SLICE_ENV) STAGE_CORNER=SS STAGE_SDC=$(SLICE_FLOW)/$*.sdc STAGE_SPEF=$(HANDOFF_SLICE_SPEF) STAGE_SDC_OUT=$@)

# The slice's GDS as its final stage merged it with the bank's layout; the netlist; one
# extraction under each corner's name, as for the bank
$(HANDOFF_SLICE)/llc_slice.gds: $(HANDOFF_SLICE_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_SLICE)/llc_slice.v: $(HANDOFF_SLICE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_SLICE)/llc_slice_%.spef: $(HANDOFF_SLICE_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Pins by edge and layer, for doc/integration.rst (no edge is enforced: the slice's pin plan is
# doc/plan.rst's, Floorplan)
$(HANDOFF_SLICE)/llc_slice_pins.txt: $(HANDOFF_SLICE)/llc_slice.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< --macro llc_slice > $@
	@cat $@

# Views that integration reads, committed under views/ with a generated-file header. The slice's
# wait for its final database (views-slice).
views: views-bank views-slice
views-bank: $(patsubst $(HANDOFF_BANK)/%,views/%,$(HANDOFF_BANK_VIEWS))
views-slice: $(patsubst $(HANDOFF_SLICE)/%,views/%,$(HANDOFF_SLICE_VIEWS))

$(HANDOFF_VIEWS)/llc_bank%: $(HANDOFF_BANK)/llc_bank% scripts/view_header.sh
	bash scripts/view_header.sh "flow/llc_bank/abstract.tcl ('make views' from the final llc_bank database)" $< $@
$(HANDOFF_VIEWS)/llc_slice%: $(HANDOFF_SLICE)/llc_slice% scripts/view_header.sh
	bash scripts/view_header.sh "flow/llc_slice/abstract.tcl ('make views' from the final llc_slice database)" $< $@
views/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Project
# ---------------------------------------------------------------------------

.PHONY: help test ci bench signoff

help:
	@echo "make bank-synth | bank-floorplan | bank-place | bank-cts | bank-groute | bank-route | bank-eco | bank-vt | bank-final | bank-abstract | bank-check | bank-early"
	@echo "make slice-*    (flow/llc_slice/stages.mk)"
	@echo "make test | bench | flat-sta | signoff (signoff-bank, signoff-slice)"
	@echo "make handoff (handoff-bank, handoff-slice) | views (views-bank, views-slice)"

# Every tests/run_*.sh and tests/*/run.sh; all of them run, and the target fails if one did
TESTS := $(sort $(wildcard tests/run_*.sh tests/*/run.sh))
test:
	@failed=""; \
	for script in $(TESTS); do \
		echo "== $$script"; \
		bash $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# CI's entry: unit tests and the bench, sign-off's function checks of both levels (coverage and
# mutants included), the bank through placement with the flow gate and the floorplan check, and early
# sign-off of the placed bank and of the slice's synthesized netlist.
# The slice's sign-off runs first and alone: its mutant check replaces a mutant that a proof
# shows equivalent, and each proof has a fixed CPU-time budget (prlimit in its .cmd file), which
# a loaded machine stretches. Run beside the other parts, mutant 24's proof ran out of time and
# the check failed; alone on an idle machine it decided (runs/ci_time.rst). The other parts share
# no output, so they then run side by side, CI_JOBS at a time (the cores CI may use); -k lets
# every part run, and the target fails at the end if one did. Each part prints when it ended,
# counted from the start of ci (CI_START), and each test its own time.
CI_JOBS ?= $(shell nproc)
# Sign-off's parallel jobs for the slice's check: at most 8, the count of the idle runs
SLICE_CI_JOBS := $(shell n=$(CI_JOBS); [ $$n -gt 8 ] && n=8; echo $$n)
ci_done = echo "ci: $(1) ended at $$(( $$(date +%s) - $${CI_START:-$$(date +%s)} )) s"
CI_PARTS := test-ci ci-signoff-bank ci-flow
.PHONY: ci ci-signoff ci-signoff-bank ci-signoff-slice ci-flow test-ci bank-gate bank-gate-bad slice-early-synth
ci:
	@export CI_START=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory ci-signoff-slice || failed="ci-signoff-slice"; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_PARTS) || failed="$$failed others"; \
	if [ -z "$$failed" ]; then \
		echo "ci: every part passed"; \
	else \
		echo "ci failed: the parts above that end in an Error line ($$failed)"; exit 1; \
	fi

# The tests of make test but tests/run_bench.sh: sign-off's bench check of the slice (ci-signoff-slice)
# runs the same build of design.json's bench and the same runs under the same pass rule, so CI
# builds it once. The FVB_DEPTH 3 bench (tests/run_bench_fvb3.sh) stays.
CI_TESTS := $(filter-out tests/run_bench.sh,$(TESTS))
test-ci:
	@failed=""; \
	for script in $(CI_TESTS); do \
		echo "== $$script"; \
		start=$$(date +%s); \
		bash $$script || failed="$$failed $$script"; \
		echo "== $$script: $$(( $$(date +%s) - start )) s"; \
	done; \
	$(call ci_done,test-ci); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

ci-signoff: ci-signoff-bank ci-signoff-slice
ci-signoff-bank:
	signoff run signoff/llc_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_bank
	@$(call ci_done,$@)
ci-signoff-slice:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants -j $(SLICE_CI_JOBS) --out build/signoff/ci_slice
	@$(call ci_done,$@)

ci-flow: bank-gate bank-gate-bad bank-check bank-scan bank-early slice-early-synth
	@$(call ci_done,$@)

# Unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins
bank-gate: $(BANK)/3_3_place.odb
	@mkdir -p $(BANK)/gate
	env KIT_TCL=$(BANK)/kit.tcl STAGE_IN=$(BANK)/3_3_place.odb GATE_LOG=$(BANK)/gate/gate.log \
		GATE_SDCS="$(BANK_FLOW)/func.sdc $(BANK_FLOW)/shift.sdc" \
		openroad -no_init -no_splash -exit flow/common/gate.tcl > $(BANK)/gate/gate.log 2>&1 \
		|| { grep GATE $(BANK)/gate/gate.log; exit 1; }
	@grep GATE $(BANK)/gate/gate.log

# The gate must fail on broken constraints (tests/cases/gate_bad.sdc)
bank-gate-bad: $(BANK)/3_3_place.odb
	@mkdir -p $(BANK)/gate
	@if env KIT_TCL=$(BANK)/kit.tcl STAGE_IN=$(BANK)/3_3_place.odb GATE_LOG=$(BANK)/gate/bad.log \
		GATE_SDCS="tests/cases/gate_bad.sdc" \
		openroad -no_init -no_splash -exit flow/common/gate.tcl > $(BANK)/gate/bad.log 2>&1; then \
		echo "bank-gate-bad: the gate passed broken constraints"; exit 1; fi
	@grep -q "matches nothing\|not found" $(BANK)/gate/bad.log || { echo "bank-gate-bad: unmatched constraint not reported"; exit 1; }
	@grep -q "unconstrained in every mode" $(BANK)/gate/bad.log || { echo "bank-gate-bad: unconstrained endpoints not reported"; exit 1; }
	@echo "bank-gate-bad: the gate failed on broken constraints, as it must"

slice-early-synth: bank-abstract-early
	$(MAKE) --no-print-directory build/llc_slice_early/1_synth.v SLICE_BUILD=build/llc_slice_early SLICE_BANK_DIR=$(BANK_EARLY)
	signoff run signoff/llc_slice.toml --early build/llc_slice_early/1_synth.v -D bank=$(BANK_EARLY) --out build/signoff_early_slice

# Flat timing across both levels, one corner a session (scripts/flat_sta.tcl)
.PHONY: flat-sta
FLAT := build/flat
flat-sta: $(FLAT)/flat_ss.txt $(FLAT)/flat_ff.txt
	@cat $^
$(FLAT)/flat_%.txt: scripts/flat_sta.tcl build/llc_slice/6_final.v build/llc_slice/6_final.spef \
		$(BANK)/6_final.v $(BANK)/6_final.spef flow/llc_slice/func.sdc
	@mkdir -p $(FLAT)
	env FLAT_CORNER=$* FLAT_VT="RVT LVT SLVT" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		FLAT_SLICE_NETLIST=build/llc_slice/6_final.v FLAT_SLICE_SPEF=build/llc_slice/6_final.spef \
		FLAT_BANK_NETLIST=$(BANK)/6_final.v FLAT_BANK_SPEF=$(BANK)/6_final.spef \
		FLAT_SDC=flow/llc_slice/func.sdc FLAT_OUT=$(FLAT)/flat_$* \
		sta -no_init -no_splash -exit scripts/flat_sta.tcl > $(FLAT)/flat_$*.log 2>&1 \
		|| { tail -25 $(FLAT)/flat_$*.log; exit 1; }

# The benches of each level, as sign-off runs them
bench:
	signoff run signoff/llc_bank.toml --only design,bench
	signoff run signoff/llc_slice.toml --only design,bench

# Every level built, then sign-off of each, the bank first, since the slice uses its views
.PHONY: signoff-bank signoff-slice
signoff: signoff-bank signoff-slice
# The bank's sign-off holds the committed views equal to the hand-off's (rebuilt)
signoff-bank: bank-abstract $(HANDOFF_BANK_VIEWS) $(HANDOFF_VIEWS)/llc_bank.lef
	signoff run signoff/llc_bank.toml
# The slice's sign-off holds the committed views equal to the hand-off's too (rebuilt)
signoff-slice: slice-final $(HANDOFF_SLICE_VIEWS) $(HANDOFF_VIEWS)/llc_slice.lef
	signoff run signoff/llc_slice.toml

# Murphi models of the message ordering and the slot pipeline (outside CI; Debian package rumur)
include model/murphi/model.mk
