# PHYSICAL FLOW
# Each stage runs when the content of its inputs changes. The stamp name
# carries a hash of those inputs, so file dates play no part.

FLOW_ROOT    := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tcc/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_CORES   ?= 8
FLOW_VIEWS   ?= $(FLOW_ROOT)/build/views

# The macro models under rtl/macros are left out of synthesis
FLOW_RTL ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(FLOW_ROOT)/design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null))

# The platform overwrites DONT_USE_CELLS, so the flow sets it on the command
# line. DFFHQx4 has no scan twin, so synthesis must not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The build folder, the thread count and the checkout's own path are left
# out of the hashes, so that a copied build folder keeps its stages.
FLOW_ORFS_SETTINGS = $(subst $(FLOW_ROOT),.,$(filter-out WORK_HOME=% NUM_CORES=%,$(ORFS)))

# Settings of the named sections of config.mk, headed by comments in capitals
flow_settings = $(shell awk -v names='$(1)' 'BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1; keep = 1 } \
  /^# [A-Z ]+$$/ { keep = ($$2 in wanted) } keep' $(FLOW_ROOT)/flow/config.mk | sha256sum)
flow_hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

FLOW_SYNTH_INPUTS     := $(FLOW_RTL) $(FLOW_ROOT)/flow/scripts/synth.tcl $(FLOW_ROOT)/flow/constraints/tcc_func.sdc
FLOW_FLOORPLAN_INPUTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,floorplan_size.tcl floorplan.tcl scan_replace.tcl tapcell.tcl pdn.tcl)
FLOW_PLACE_INPUTS     := $(addprefix $(FLOW_ROOT)/flow/scripts/,scan_stitch.tcl place_connect.tcl clock_cluster.tcl place_region.tcl)
FLOW_CTS_INPUTS       := $(addprefix $(FLOW_ROOT)/flow/scripts/,clock_trunk.tcl clock_balance.tcl cts_repair.tcl shift_hold.tcl mode_report.tcl) $(FLOW_ROOT)/flow/constraints/tcc_shift.sdc
FLOW_ROUTE_INPUTS     := $(addprefix $(FLOW_ROOT)/flow/scripts/,route_layers.tcl clock_balance.tcl slew_split.tcl route_repair.tcl stage_report.tcl)
FLOW_ECO_INPUTS       := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco_extract.tcl eco_shift.tcl eco_clock.tcl eco_edit.tcl eco.tcl clock_balance.tcl slew_split.tcl route_layers.tcl) \
                         $(FLOW_ROOT)/flow/constraints/tcc_func.sdc $(FLOW_ROOT)/flow/constraints/tcc_shift.sdc
FLOW_PATCH_INPUTS     := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco_patch.tcl eco_patch_route.tcl route_nets.tcl eco_edit.tcl eco_clock.tcl clock_balance.tcl slew_split.tcl) \
                         $(FLOW_ROOT)/flow/constraints/tcc_func.sdc $(FLOW_ROOT)/flow/constraints/tcc_shift.sdc
FLOW_FINAL_INPUTS     := $(addprefix $(FLOW_ROOT)/flow/scripts/,final_layers.tcl stage_report.tcl) $(FLOW_ROOT)/flow/power/feeds.toml $(FLOW_ROOT)/signoff/tcc.limits.toml
FLOW_VIEWS_INPUTS     := $(FLOW_ROOT)/flow/scripts/views.tcl $(FLOW_ROOT)/scripts/clock_report.tcl

FLOW_SYNTH_HASH     := $(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_ORFS_SETTINGS) $(call flow_settings,DESIGN SYNTHESIS TIMING))
FLOW_FLOORPLAN_HASH := $(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SYNTH_HASH) $(call flow_settings,FLOORPLAN ROUTING))
FLOW_PLACE_HASH     := $(call flow_hash,$(FLOW_PLACE_INPUTS),$(FLOW_FLOORPLAN_HASH) $(call flow_settings,PLACEMENT))
FLOW_CTS_HASH       := $(call flow_hash,$(FLOW_CTS_INPUTS),$(FLOW_PLACE_HASH) $(call flow_settings,CLOCK))
FLOW_ROUTE_HASH     := $(call flow_hash,$(FLOW_ROUTE_INPUTS),$(FLOW_CTS_HASH) $(call flow_settings,GLOBAL))
FLOW_ECO_HASH       := $(call flow_hash,$(FLOW_ECO_INPUTS),$(FLOW_ROUTE_HASH) $(call flow_settings,ECO))
FLOW_PATCH_HASH     := $(call flow_hash,$(FLOW_PATCH_INPUTS),$(FLOW_ECO_HASH) $(call flow_settings,PATCH))
FLOW_FINAL_HASH     := $(call flow_hash,$(FLOW_FINAL_INPUTS),$(FLOW_PATCH_HASH) $(call flow_settings,FINISH))
FLOW_VIEWS_HASH     := $(call flow_hash,$(FLOW_VIEWS_INPUTS),$(FLOW_FINAL_HASH) $(subst $(FLOW_ROOT),.,$(FLOW_VIEWS)))

FLOW_SYNTH_STAMP     := $(FLOW_STAMPS)/synth.$(FLOW_SYNTH_HASH)
FLOW_FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOW_FLOORPLAN_HASH)
FLOW_PLACE_STAMP     := $(FLOW_STAMPS)/place.$(FLOW_PLACE_HASH)
FLOW_CTS_STAMP       := $(FLOW_STAMPS)/cts.$(FLOW_CTS_HASH)
FLOW_ROUTE_STAMP     := $(FLOW_STAMPS)/route.$(FLOW_ROUTE_HASH)
FLOW_ECO_STAMP       := $(FLOW_STAMPS)/eco.$(FLOW_ECO_HASH)
FLOW_PATCH_STAMP     := $(FLOW_STAMPS)/patch.$(FLOW_PATCH_HASH)
FLOW_FINAL_STAMP     := $(FLOW_STAMPS)/final.$(FLOW_FINAL_HASH)
FLOW_VIEWS_STAMP     := $(FLOW_STAMPS)/views.$(FLOW_VIEWS_HASH)

# Each stage removes the stamps of the stages after it
FLOW_STAGES = synth floorplan place cts route eco patch final views
flow_later = $(foreach stage,$(wordlist $(1),$(words $(FLOW_STAGES)),$(FLOW_STAGES)),$(FLOW_STAMPS)/$(stage).*)

.PHONY: synth floorplan place cts route eco patch final views layout flow-check flow-rtl

flow-rtl:
	@test -n "$(strip $(FLOW_RTL))" || { echo "flow: no RTL files (design.json has no file list)"; exit 1; }
	@for file in $(FLOW_RTL); do test -f $$file || { echo "flow: missing $$file"; exit 1; }; done

# SYNTHESIS
synth: $(FLOW_SYNTH_STAMP)

$(FLOW_SYNTH_STAMP): | flow-rtl
	rm -f $(call flow_later,1)
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(FLOW_STAMPS) && touch $@

# FLOORPLAN
floorplan: $(FLOW_FLOORPLAN_STAMP)

$(FLOW_FLOORPLAN_STAMP): | $(FLOW_SYNTH_STAMP)
	rm -f $(call flow_later,2)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# PLACEMENT
place: $(FLOW_PLACE_STAMP)

$(FLOW_PLACE_STAMP): | $(FLOW_FLOORPLAN_STAMP)
	rm -f $(call flow_later,3)
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

# CLOCK TREE
cts: $(FLOW_CTS_STAMP)

$(FLOW_CTS_STAMP): | $(FLOW_PLACE_STAMP)
	rm -f $(call flow_later,4)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  TCC_SHIFT_SDC_FILE=$(FLOW_ROOT)/flow/constraints/tcc_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/mode_report.tcl RUN_LOG_NAME_STEM=4_3_func_report \
	  TCC_REPORT_STAGE=4_cts TCC_REPORT_SDC=$(FLOW_ROOT)/flow/constraints/tcc_func.sdc
	touch $@

# ROUTING
# Global route, antenna repair, detailed route and filler cells
route: $(FLOW_ROUTE_STAMP)

$(FLOW_ROUTE_STAMP): | $(FLOW_CTS_STAMP)
	rm -f $(call flow_later,5)
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# ECO
# The last misses are repaired on the routed database with its extracted
# parasitics: the shift alignment of the configuration and DAQ roots
# (eco_shift.tcl, at the fast corner alone), then two passes (eco.tcl):
# threshold-voltage swaps, and where
# swaps cannot mend a miss, new cells and a new detailed route; then swaps
# again on a new extraction. The step reads the router's database and
# replaces the stage's result. Should it fail, the router's database goes
# on, and the own checks report the failed ECO.
FLOW_ECO_FAILED := $(FLOW_WORK)/eco_failed

eco: $(FLOW_ECO_STAMP)

$(FLOW_ECO_STAMP): | $(FLOW_ROUTE_STAMP)
	rm -f $(call flow_later,6) $(FLOW_ECO_FAILED) $(FLOW_RESULTS)/5_4_eco_* $(FLOW_RESULTS)/5_5_eco*
	{ TCC_ECO_PASS=1 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift CORNERS=fast \
	       TCC_SHIFT_SDC_FILE=$(FLOW_ROOT)/flow/constraints/tcc_shift.sdc \
	  && TCC_ECO_PASS=1 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && TCC_ECO_PASS=2 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	  && TCC_ECO_PASS=2 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco; } \
	  || { cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; touch $(FLOW_ECO_FAILED); \
	       echo "eco: failed, the router's database goes on"; }
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_eco.odb
	touch $@

# PATCH
# What stands after the ECO is mended with few edits (drive strengths,
# buffers, clock copies, delay cells, and delay cells on AXI inputs chosen
# with the shift constraints at the slow corner alone) and a route of the
# touched nets only, in up to TCC_PATCH_PASSES passes, each on a new
# extraction of the database before it. Pass 1 reads the ECO's database
# (5_5_eco.odb, which the stage never writes; a build folder from before
# this stage has only the ECO's 5_route.odb, copied once). The passes stop
# when one finds nothing to patch. In each pass eco_patch.tcl makes the
# edits and their global route and writes them to a database of their own
# (5_6_patch_N_edit.odb), and eco_patch_route.tcl routes that database in
# detail in sessions of its own. A session whose detailed route stops on a
# pin without an access point (DRT-1231) ends with the line "route again in
# a new session", and the next session starts from the edited database
# again, because a route after the stop in the same session began from the
# stopped route's shapes (R40). A pass makes TCC_PATCH_ROUTE_TRIES detailed
# routes at most. Should a pass fail, the database before it goes on, and
# the own checks report the failed patch.
FLOW_PATCH_FAILED := $(FLOW_WORK)/patch_failed
FLOW_PATCH_PASSES := $(shell awk '$$1 == "export" && $$2 == "TCC_PATCH_PASSES" { print $$4 }' $(FLOW_ROOT)/flow/config.mk)
FLOW_PATCH_TRIES  := $(shell awk '$$1 == "export" && $$2 == "TCC_PATCH_ROUTE_TRIES" { print $$4 }' $(FLOW_ROOT)/flow/config.mk)
FLOW_PATCH_RUN     = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_patch.tcl
FLOW_PATCH_ROUTE   = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_patch_route.tcl
FLOW_PATCH_LOGS   := $(FLOW_WORK)/logs/asap7/tcc/base

patch: $(FLOW_PATCH_STAMP)

$(FLOW_PATCH_STAMP): | $(FLOW_ECO_STAMP)
	rm -f $(call flow_later,7) $(FLOW_PATCH_FAILED) $(FLOW_RESULTS)/5_6_patch_* $(FLOW_PATCH_LOGS)/5_6_patch_*
	test -f $(FLOW_RESULTS)/5_5_eco.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_eco.odb
	cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb
	for pass in $(shell seq 1 $(FLOW_PATCH_PASSES)); do \
	  { $(FLOW_PATCH_RUN) TCC_PATCH_PASS=$$pass TCC_PATCH_STEP=extract RUN_LOG_NAME_STEM=5_6_patch_$${pass}_extract \
	    && $(FLOW_PATCH_RUN) TCC_PATCH_PASS=$$pass TCC_PATCH_STEP=shift RUN_LOG_NAME_STEM=5_6_patch_$${pass}_shift CORNERS=slow \
	         TCC_SHIFT_SDC_FILE=$(FLOW_ROOT)/flow/constraints/tcc_shift.sdc \
	    && $(FLOW_PATCH_RUN) TCC_PATCH_PASS=$$pass TCC_PATCH_STEP=patch RUN_LOG_NAME_STEM=5_6_patch_$$pass \
	    && { grep -q "^PATCH: pass $$pass, nothing to patch" $(FLOW_PATCH_LOGS)/5_6_patch_$$pass.log || { \
	         routed=0; \
	         for session in $(shell seq 1 $(FLOW_PATCH_TRIES)); do \
	           $(FLOW_PATCH_ROUTE) TCC_PATCH_PASS=$$pass RUN_LOG_NAME_STEM=5_6_patch_$${pass}_route_$$session \
	             && { routed=1; break; }; \
	           grep -q "^PATCH: pass $$pass, route again in a new session$$" \
	             $(FLOW_PATCH_LOGS)/5_6_patch_$${pass}_route_$$session.log || break; \
	         done; \
	         test $$routed = 1; }; } \
	    && cp $(FLOW_RESULTS)/5_6_patch_$$pass.odb $(FLOW_RESULTS)/5_route.odb; } \
	  || { touch $(FLOW_PATCH_FAILED); echo "patch: pass $$pass failed, the database before it goes on"; break; }; \
	  grep -q "^PATCH: pass $$pass, nothing to patch" $(FLOW_PATCH_LOGS)/5_6_patch_$$pass.log && break; \
	done; true
	touch $@

# FINISH
# Metal fill, the final report and the GDS
final: $(FLOW_FINAL_STAMP)

$(FLOW_FINAL_STAMP): | $(FLOW_PATCH_STAMP)
	rm -f $(call flow_later,8)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# FEED POINTS
# The bump landing points are regenerated from the floorplan whenever the
# outline or the M9 straps change; the final report fails on a stale list.
.PHONY: feeds
feeds: $(FLOW_FLOORPLAN_STAMP)
	cd $(FLOW_ROOT) && openroad -python -exit flow/power/feeds.py $(FLOW_RESULTS)/2_floorplan.odb flow/power/feeds.toml

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, because
# with several corners loaded the fast model takes the slow clock arrivals.
# So is each mode's flat SDC, since the port budgets count from the
# register nearest the mean clock arrival of the corner loaded. The nine
# sessions run side by side (about 3 GB each), each into its own log.
# The kit has one set of extraction rules, so every corner's SPEF is the
# final stage's extraction. The clock report goes into the same folder and
# is an input of the views.
FLOW_VIEWS_RUN     = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl TCC_VIEWS_DIR=$(FLOW_VIEWS)

views: $(FLOW_VIEWS_STAMP)

# A clock report that misses a limit still belongs in the folder. The step
# fails only when the report could not be made.
$(FLOW_VIEWS_STAMP): | $(FLOW_FINAL_STAMP)
	rm -f $(call flow_later,9)
	rm -rf $(FLOW_VIEWS) && mkdir -p $(FLOW_VIEWS)
	pids=""; \
	for corner in slow typ fast; do \
	  $(FLOW_VIEWS_RUN) CORNERS=$$corner TCC_VIEWS_TASK=model RUN_LOG_NAME_STEM=views_$$corner > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	  for mode in func shift; do \
	    $(FLOW_VIEWS_RUN) CORNERS=$$corner TCC_VIEWS_TASK=$$mode RUN_LOG_NAME_STEM=views_$${mode}_$$corner > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then echo "views: a session failed, see $(FLOW_PATCH_LOGS)/views_*.log"; exit 1; fi
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/tcc_top.gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/tcc_top_ss.spef
	ln $(FLOW_VIEWS)/tcc_top_ss.spef $(FLOW_VIEWS)/tcc_top_tt.spef
	ln $(FLOW_VIEWS)/tcc_top_ss.spef $(FLOW_VIEWS)/tcc_top_ff.spef
	$(MAKE) --no-print-directory clock-report FLOW_CLOCK_OUT=$(FLOW_VIEWS)/tcc_top_clock_report.txt \
	  || grep -q "^clock-report: .* over their limits$$" $(FLOW_VIEWS)/tcc_top_clock_report.txt
	touch $@

layout: views

# CLOCK REPORT
# On the final database with its parasitics by default. Limits can be
# tightened through the environment (TCC_LIMIT_GATE_SPREAD and the like).
FLOW_CLOCK_DB   ?= $(FLOW_RESULTS)/6_final.odb
FLOW_CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FLOW_CLOCK_OUT  ?=

.PHONY: clock-report clock-report-check

clock-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  TCC_REPORT_DB=$(FLOW_CLOCK_DB) TCC_REPORT_SPEF=$(FLOW_CLOCK_SPEF) TCC_REPORT_OUT=$(FLOW_CLOCK_OUT)

# The report must fail on a gate spread limit of zero, naming that line, and
# on a database that cannot be read. Neither may print the pass line.
FLOW_CLOCK_CHECK_LOG = $(FLOW_WORK)/logs/clock_report_check.log

clock-report-check:
	! TCC_LIMIT_GATE_SPREAD=0 $(MAKE) --no-print-directory clock-report FLOW_CLOCK_OUT= > $(FLOW_CLOCK_CHECK_LOG) 2>&1
	grep -E "^clock-report (func|shift) (SS|FF) gate_output_spread .* FAIL$$" $(FLOW_CLOCK_CHECK_LOG)
	! grep "^clock-report: .*all limits met" $(FLOW_CLOCK_CHECK_LOG)
	! $(MAKE) --no-print-directory clock-report FLOW_CLOCK_DB=$(FLOW_WORK)/missing.odb FLOW_CLOCK_OUT= > $(FLOW_CLOCK_CHECK_LOG) 2>&1
	grep "^clock-report: incomplete" $(FLOW_CLOCK_CHECK_LOG)
	! grep "^clock-report: .*all limits met" $(FLOW_CLOCK_CHECK_LOG)

# CHECKS
FLOW_CHECK_DIR := $(FLOW_WORK)/check

# All three checks run, and the target fails if any of them fails
flow-check: $(FLOW_PLACE_STAMP)
	rm -rf $(FLOW_CHECK_DIR) && mkdir -p $(FLOW_CHECK_DIR)
	@cd $(FLOW_ROOT); failed=""; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/flow_check.tcl TCC_CHECK_DIR=$(FLOW_CHECK_DIR) \
	  TCC_CHECK_DB=$(FLOW_RESULTS)/3_place.odb TCC_CHECK_SDC=$(FLOW_ROOT)/flow/constraints/tcc_func.sdc \
	  TCC_CHECK_SHIFT_SDC=$(FLOW_ROOT)/flow/constraints/tcc_shift.sdc \
	  > $(FLOW_CHECK_DIR)/flow_check.log 2>&1 || failed="$$failed flow_check"; \
	grep "^flow-check" $(FLOW_CHECK_DIR)/flow_check.log; \
	grep -q "^flow-check: passed" $(FLOW_CHECK_DIR)/flow_check.log || failed="$$failed flow_check"; \
	signoff run signoff/tcc.toml --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_CHECK_DIR)/signoff -j $(FLOW_CORES) \
	  || failed="$$failed signoff_early"; \
	openroad -no_init -exit -threads $(FLOW_CORES) scripts/check_floorplan.tcl \
	  > $(FLOW_CHECK_DIR)/check_floorplan.log 2>&1; \
	grep -E "^(PASS|FAIL)|^check_floorplan|^Error" $(FLOW_CHECK_DIR)/check_floorplan.log; \
	grep -q "^check_floorplan: all items met" $(FLOW_CHECK_DIR)/check_floorplan.log; \
	scripts/pending.sh floorplan $$? $(FLOW_CHECK_DIR)/check_floorplan.log || failed="$$failed check_floorplan"; \
	if [ -n "$$failed" ]; then echo "flow-check failed:$$(echo $$failed | tr " " "\n" | sort -u | tr "\n" " ")"; exit 1; fi
