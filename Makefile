# Montargis-DMAP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
export TMPDIR := /tmp

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/dmap/results
REPORTS := $(BUILD)/dmap/reports
LOGS := $(BUILD)/dmap/logs
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dmap/base

# Keep DFFHQx4 out of synthesis, since it has no scan twin, and allow the scan flops and clock gates that the platform bars.
# The list goes on make's command line because the platform's config.mk overwrites it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	DMAP_RESULTS=$(RESULTS) DMAP_REPORTS=$(REPORTS) DMAP_ROOT=$(CURDIR)
STAGE = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(2) LOG_DIR=$(LOGS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(filter-out constraints/dmap_stack%,$(wildcard constraints/*.sdc))
SETTINGS := flow/config.mk flow/load.tcl

# Stages depend on the content of their sources, not on their dates, so that a build folder brought back after a
# new checkout redoes only the stages whose inputs changed. Each source has a digest under build/hash that is
# rewritten only when the source's content differs from it.
HASH := $(CURDIR)/build/hash
src = $(patsubst %,$(HASH)/%.md5,$(1))
$(HASH)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@
.PRECIOUS: $(HASH)/%.md5
FORCE:


.PHONY: handoff all synth floorplan place global-place cts global-route route eco eco-route eco-region final gds views check-views check-abstract stack check-stack-flat scan-shift signoff check-floorplan check-targets pin-order ci stack-synth clean-flow picture
all: gds

# synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(call src,$(RTL) design.json flow/config.mk flow/synth_keep.tcl)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/dmap/base/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	python3 flow/unit_cells.py $(REPORTS)/1_synth_stat.txt | tee $(REPORTS)/1_synth_units.txt

# pin order
pin-order: flow/pin_order.cfg
flow/pin_order.cfg: $(call src,flow/pin_order.py)
	python3 flow/pin_order.py > $@

# floorplan: outline, macros, pins, taps and scan flops
floorplan: $(RESULTS)/2_2_pdn.odb
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v $(call src,flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.cfg $(SDC) $(SETTINGS))
	$(call STAGE,2_1_floorplan,floorplan.tcl)
$(RESULTS)/2_2_pdn.odb: $(RESULTS)/2_1_floorplan.odb $(call src,flow/pdn.tcl $(SETTINGS))
	$(call STAGE,2_2_pdn,pdn.tcl)

# placement: global, electrical repair, setup repair, legalization
global-place: $(RESULTS)/3_1_place_gp.odb
place: $(RESULTS)/3_4_place_dp.odb $(REPORTS)/3_4_place_dp.png
$(RESULTS)/3_1_place_gp.odb: $(RESULTS)/2_2_pdn.odb $(call src,flow/place_global.tcl $(SDC) $(SETTINGS))
	$(call STAGE,3_1_place_gp,place_global.tcl)
$(RESULTS)/3_2_place_resized.odb: $(RESULTS)/3_1_place_gp.odb $(call src,flow/place_resize.tcl flow/passthrough.tcl $(SDC) $(SETTINGS))
	$(call STAGE,3_2_place_resized,place_resize.tcl)
$(RESULTS)/3_3_place_timing.odb: $(RESULTS)/3_2_place_resized.odb $(call src,flow/place_timing.tcl $(SDC) $(SETTINGS))
	$(call STAGE,3_3_place_timing,place_timing.tcl)
$(RESULTS)/3_4_place_dp.odb: $(RESULTS)/3_3_place_timing.odb $(call src,flow/place_detail.tcl flow/timing_report.tcl flow/boxes.tcl $(SDC) $(SETTINGS))
	$(call STAGE,3_4_place_dp,place_detail.tcl)
$(REPORTS)/3_4_place_dp.png: $(RESULTS)/3_4_place_dp.odb $(call src,flow/placement_image.py)
	python3 flow/placement_image.py $(REPORTS)/3_4_place_dp_boxes.txt $@ 1.5

# clock trees, scan chains and the repair after them
cts: $(RESULTS)/4_3_shift_hold.odb
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_4_place_dp.odb $(call src,flow/cts.tcl flow/clock_tree.tcl flow/clock_gates.tcl $(SDC) $(SETTINGS))
	$(call STAGE,4_1_cts,cts.tcl)
$(RESULTS)/4_1_scan.odb: $(RESULTS)/4_1_cts.odb $(call src,flow/scan_chains.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl flow/tree_taps.tcl $(SDC) $(SETTINGS))
	$(call STAGE,4_1_scan,scan_chains.tcl)
$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_scan.odb $(call src,flow/cts_repair.tcl flow/timing_report.tcl $(SDC) $(SETTINGS))
	$(call STAGE,4_2_cts_repair,cts_repair.tcl)
$(RESULTS)/4_3_shift_hold.odb: $(RESULTS)/4_2_cts_repair.odb $(call src,flow/shift_hold.tcl $(SDC) $(SETTINGS))
	$(call STAGE,4_3_shift_hold,shift_hold.tcl)

# routing, fill and the layout
global-route: $(RESULTS)/5_1_grt_lift.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_4_eco_repair.odb
eco-route: $(RESULTS)/5_5_eco_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_3_shift_hold.odb $(call src,flow/global_route.tcl flow/ready_choice.tcl flow/input_hold.tcl flow/timing_report.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_1_grt,global_route.tcl)
$(RESULTS)/5_1_grt_lift.odb: $(RESULTS)/5_1_grt.odb $(call src,flow/grt_lift.tcl flow/passthrough_lift.tcl flow/timing_report.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_1_grt_lift,grt_lift.tcl)
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt_lift.odb $(call src,flow/route.tcl $(SETTINGS))
	$(call STAGE,5_2_route,route.tcl)
$(RESULTS)/5_3_route_eco.odb: $(RESULTS)/5_2_route.odb $(call src,flow/route_eco.tcl $(SETTINGS))
	$(call STAGE,5_3_route_eco,route_eco.tcl)
# The repair reads the extraction of a session of its own, since it saves the database (see vt-swap below).
$(RESULTS)/5_4_eco_repair.odb: $(RESULTS)/5_3_route_eco.odb $(RESULTS)/5_4_vt_before.spef $(call src,flow/eco.tcl flow/eco_repair_edits.tcl flow/ready_choice.tcl flow/input_hold.tcl flow/tree_taps.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_4_eco_repair,eco.tcl) DMAP_ECO_SPEF=$(RESULTS)/5_4_vt_before.spef
$(RESULTS)/5_5_eco_route.odb: $(RESULTS)/5_4_eco_repair.odb $(call src,flow/eco_route.tcl flow/passthrough_lift.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_5_eco_route,eco_route.tcl)
# Post-route repair without new wires: threshold-voltage swaps of footprint-equal cells on the routed block, timed on
# its extraction (flow/eco_vt.tcl). The extraction runs in a session of its own, because extract_parasitics drops the
# router's patches from the wires of the session's database.
vt-swap: $(RESULTS)/5_4_vt_swap.odb
$(RESULTS)/5_4_vt_before.spef: $(RESULTS)/5_3_route_eco.odb $(call src,scripts/extract_routed.sh scripts/extract_routed.tcl $(SETTINGS))
	scripts/extract_routed.sh $< $@
$(RESULTS)/5_4_vt_swap.odb: $(RESULTS)/5_3_route_eco.odb $(RESULTS)/5_4_vt_before.spef $(call src,flow/eco_vt.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_4_vt_swap,eco_vt.tcl) DMAP_ECO_SPEF=$(RESULTS)/5_4_vt_before.spef
# Post-route reroute with new wires, routed in place by the region route below: the pass-through paths within
# LANE_MARGIN of their limit at SS on the extraction go back onto their lanes (flow/passthrough_lanes.tcl), and each
# net over the slew limit gets a buffer beside its driver (flow/eco_slew_edits.tcl). The margin is the whole limit, so
# every path goes back: with the 26 paths within 20 ps alone, the paths left in place met the new wires beside them
# and one rose from 220.4 to 250.0 ps (runs/passthrough_lanes.rst). LANE_SPEF is an extraction of the routed block:
# the threshold-voltage stage's own, or one of the same wires.
LANE_SPEF ?= $(RESULTS)/5_4_vt_before.spef
LANE_MARGIN ?= 250
# the margin's value has a digest of its own, so that a new margin redoes the list
$(HASH)/lane_margin.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(LANE_MARGIN)" | cmp -s - $@ 2>/dev/null || echo "$(LANE_MARGIN)" > $@
$(RESULTS)/5_5_lane_paths.txt: $(RESULTS)/5_4_vt_swap.odb $(HASH)/lane_margin.txt $(call src,scripts/check_passthrough.tcl $(SDC) $(SETTINGS))
	rm -f $@ $(RESULTS)/5_5_lane_arcs.txt
	test -s $(LANE_SPEF)
	$(ORFS) run RUN_LOG_NAME_STEM=5_5_lane_arcs RUN_SCRIPT=$(CURDIR)/scripts/check_passthrough.tcl LOG_DIR=$(LOGS) \
		CHECK_DB=$< CHECK_SPEF=$(LANE_SPEF) CHECK_PASSTHROUGH_ARCS=$(RESULTS)/5_5_lane_arcs.txt || true
	test -s $(RESULTS)/5_5_lane_arcs.txt
	awk -v margin=$(LANE_MARGIN) '/^# limit/ {limit = $$3; next} limit == "" {exit 1} $$1 > limit - margin {print $$3}' \
		$(RESULTS)/5_5_lane_arcs.txt > $@.part
	echo "lanes: $$(wc -l < $@.part) of $$(grep -vc '^#' $(RESULTS)/5_5_lane_arcs.txt) pass-through paths within $(LANE_MARGIN) ps of the limit"
	mv $@.part $@
$(RESULTS)/5_5_lane_list.tcl: $(RESULTS)/5_4_vt_swap.odb $(call src,flow/eco_record_edits.tcl flow/eco_slew_edits.tcl $(SDC) $(SETTINGS))
	test -s $(LANE_SPEF)
	$(call STAGE,5_5_lane_list,eco_record_edits.tcl) DMAP_ECO_INPUT=5_4_vt_swap.odb \
		DMAP_ECO_EDITS=$(CURDIR)/flow/eco_slew_edits.tcl DMAP_ECO_LIST=$@.part DMAP_ECO_SPEF=$(LANE_SPEF) \
		DMAP_SLEW_NEAR=10 DMAP_SLEW_BUFFER=BUFx4_ASAP7_75t_SL
	mv $@.part $@
$(RESULTS)/5_5_lane_prep.odb: $(RESULTS)/5_5_lane_list.tcl $(RESULTS)/5_5_lane_paths.txt $(call src,flow/eco_incremental.tcl flow/passthrough_lanes.tcl $(SETTINGS))
	$(call STAGE,5_5_lane_prep,eco_incremental.tcl) DMAP_ECO_TIMING=0 DMAP_ECO_EDITS=$< DMAP_ECO_INPUT=5_4_vt_swap.odb \
		DMAP_ECO_LANES=$(RESULTS)/5_5_lane_paths.txt DMAP_ECO_LANE_NETS=$(RESULTS)/5_5_lane_nets.txt DMAP_ECO_OUTPUT=5_5_lane_prep.odb

# Post-route repair routed in place: the edits are chosen on the extraction and written as a list, replayed on the
# routed block without Liberty, and only their nets are routed again, each group in a scratch layout cut down to a
# window around it, with the wiring spliced back (runs/eco_incremental.rst).
ECO_LIST := $(RESULTS)/5_4_eco_list.tcl
ECO_SCRATCH := $(BUILD)/dmap/eco_region
$(ECO_LIST): $(RESULTS)/5_3_route_eco.odb $(call src,flow/eco_record_edits.tcl flow/eco_repair_edits.tcl flow/ready_choice.tcl flow/input_hold.tcl flow/tree_taps.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_4_eco_list,eco_record_edits.tcl) DMAP_ECO_EDITS=$(CURDIR)/flow/eco_repair_edits.tcl DMAP_ECO_LIST=$@.part
	mv $@.part $@
$(RESULTS)/5_4_eco_incremental.odb: $(ECO_LIST) $(call src,flow/eco_incremental.tcl $(SETTINGS))
	$(call STAGE,5_4_eco_incremental,eco_incremental.tcl) DMAP_ECO_TIMING=0 DMAP_ECO_EDITS=$(ECO_LIST) \
		DMAP_ECO_MARKERS=$(REPORTS)/5_3_route_eco_drc.rpt
eco-region: $(RESULTS)/5_5_eco_region.odb
# A scratch route that leaves markers keeps its wiring, and the spliced block goes to a marker round: the nets at
# each marker and every net with an M1 to M3 shape within 1 um of it lose their wires and are routed again in small
# windows of the spliced block (flow/eco_incremental.tcl with no edit), for up to ECO_ROUNDS rounds in all.
ECO_ROUNDS ?= 4
ECO_NO_EDITS := $(RESULTS)/5_5_eco_no_edits.tcl
# ECO_START = N resumes at round N on the spliced block and markers of round N - 1
ECO_START ?= 1
# ECO_REGION_FROM names the prepared database: 5_5_lane_prep (the lanes and slew buffers) or 5_4_eco_incremental
# (the repair's edit list).
ECO_REGION_FROM ?= 5_5_lane_prep
# The rounds of a region route: $(1) the prepared database, $(2) the prefix of each round's spliced database and
# markers, $(3) that of each marker round's prepared database, $(4) that of the scratch routes' logs.
define REGION_ROUNDS
	$(if $(filter 1,$(ECO_START)),rm -f $(RESULTS)/$(2)_r*.odb $(RESULTS)/$(2)_r*_markers.rpt $(RESULTS)/$(3)_r*.odb)
	echo "# a marker round: no edit, only the nets at and around the markers are routed again" > $(ECO_NO_EDITS)
	input=$(if $(filter 1,$(ECO_START)),$(1).odb,$(2)_r$(word $(ECO_START),0 1 2 3 4 5).odb); \
	for round in $(wordlist $(ECO_START),$(ECO_ROUNDS),1 2 3 4 5 6); do \
	  if [ $$round -gt 1 ]; then \
	    $(call STAGE,$(3)_r$$round,eco_incremental.tcl) DMAP_ECO_TIMING=0 DMAP_ECO_EDITS=$(ECO_NO_EDITS) \
	      DMAP_ECO_INPUT=$$input DMAP_ECO_MARKERS=$(RESULTS)/$(2)_r$$((round - 1))_markers.rpt \
	      DMAP_ECO_OUTPUT=$(3)_r$$round.odb || exit 1; \
	    input=$(3)_r$$round.odb; \
	  fi; \
	  rm -rf $(ECO_SCRATCH); \
	  $(call STAGE,$(2)_cut_r$$round,eco_region_route.tcl) DMAP_ECO_REGION_STEP=cut DMAP_ECO_SCRATCH=$(ECO_SCRATCH) \
	    DMAP_ECO_REGION_INPUT=$$input || exit 1; \
	  for folder in $(ECO_SCRATCH)/region_*; do \
	    $(call STAGE,$(4)_$$(basename $$folder)_r$$round,eco_region_scratch.tcl) DMAP_ECO_SCRATCH=$$folder \
	      DMAP_ECO_KEEP_MARKERS=1 || exit 1; \
	    python3 flow/eco_region_def.py wires $$folder || exit 1; \
	  done; \
	  $(call STAGE,$(2)_splice_r$$round,eco_region_route.tcl) DMAP_ECO_REGION_STEP=splice DMAP_ECO_SCRATCH=$(ECO_SCRATCH) \
	    DMAP_ECO_REGION_INPUT=$$input DMAP_ECO_REGION_OUTPUT=$(2)_r$$round.odb DMAP_ECO_KEEP_MARKERS=1 || exit 1; \
	  python3 flow/eco_region_def.py compare $(ECO_SCRATCH) || exit 1; \
	  cat $(ECO_SCRATCH)/region_*/region_drc.rpt $(ECO_SCRATCH)/region_opens.rpt > $(RESULTS)/$(2)_r$${round}_markers.rpt; \
	  input=$(2)_r$$round.odb; \
	  if ! grep -q "violation type" $(RESULTS)/$(2)_r$${round}_markers.rpt; then \
	    cp $(RESULTS)/$$input $@; exit 0; \
	  fi; \
	  echo "$(2): round $$round left $$(grep -c 'violation type' $(RESULTS)/$(2)_r$${round}_markers.rpt) markers"; \
	done; \
	echo "$(2): markers left after $(ECO_ROUNDS) rounds, see $(RESULTS)/$(2)_r$(ECO_ROUNDS)_markers.rpt"; exit 1
endef
$(RESULTS)/5_5_eco_region.odb: $(RESULTS)/$(ECO_REGION_FROM).odb $(call src,flow/eco_region_route.tcl flow/eco_region_scratch.tcl flow/eco_region_def.py flow/eco_incremental.tcl $(SETTINGS))
	$(call REGION_ROUNDS,$(ECO_REGION_FROM),5_5_eco_region,5_4_eco_marks,5_5_eco)
# Marker round on the final database's own routing markers, with hold at the column's inputs. The region route's
# scratch layouts hold the neighbouring nets as special wiring, which the router does not judge for corner spacing,
# so the lane stage's seams can leave corner-spacing markers that only signoff's routing check of the whole block
# finds (18 on M2 to M4 on the seventh layout, the one that the current RTL and flow make). SEAM_MARKERS is that
# check's list for the layout, made on 5_5_eco_region finished as 6_final and committed with the layout's run record
# (flow/markers/sixth_final_routing.txt is the sixth layout's, whose netlist came from an earlier RTL); its nets, and every net with an M1 to M3 shape within 1 um, are routed again in one more region route,
# together with delay cells for the inputs that hold less than INPUT_HOLD_MARGIN ps (flow/eco_input_hold_edits.tcl).
SEAM_MARKERS ?= flow/markers/seventh_final_routing.txt
INPUT_HOLD_MARGIN ?= 21
$(HASH)/input_hold_margin.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(INPUT_HOLD_MARGIN)" | cmp -s - $@ 2>/dev/null || echo "$(INPUT_HOLD_MARGIN)" > $@
$(RESULTS)/5_5_eco_region.spef: $(RESULTS)/5_5_eco_region.odb $(call src,scripts/extract_routed.sh scripts/extract_routed.tcl $(SETTINGS))
	scripts/extract_routed.sh $< $@
$(RESULTS)/5_6_seam_markers.rpt: $(call src,$(SEAM_MARKERS) flow/signoff_markers.py)
	python3 flow/signoff_markers.py $(SEAM_MARKERS) $@
$(RESULTS)/5_6_input_hold_list.tcl: $(RESULTS)/5_5_eco_region.odb $(RESULTS)/5_5_eco_region.spef $(HASH)/input_hold_margin.txt $(call src,flow/eco_record_edits.tcl flow/eco_input_hold_edits.tcl flow/input_hold.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_6_input_hold_list,eco_record_edits.tcl) DMAP_ECO_INPUT=5_5_eco_region.odb \
		DMAP_ECO_EDITS=$(CURDIR)/flow/eco_input_hold_edits.tcl DMAP_ECO_LIST=$@.part \
		DMAP_ECO_SPEF=$(RESULTS)/5_5_eco_region.spef DMAP_INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN)
	mv $@.part $@
$(RESULTS)/5_6_seam_prep.odb: $(RESULTS)/5_6_input_hold_list.tcl $(RESULTS)/5_6_seam_markers.rpt $(call src,flow/eco_incremental.tcl $(SETTINGS))
	$(call STAGE,5_6_seam_prep,eco_incremental.tcl) DMAP_ECO_TIMING=0 DMAP_ECO_EDITS=$< DMAP_ECO_INPUT=5_5_eco_region.odb \
		DMAP_ECO_MARKERS=$(RESULTS)/5_6_seam_markers.rpt DMAP_ECO_OUTPUT=5_6_seam_prep.odb
$(RESULTS)/5_6_seam_region.odb: $(RESULTS)/5_6_seam_prep.odb $(call src,flow/eco_region_route.tcl flow/eco_region_scratch.tcl flow/eco_region_def.py flow/eco_incremental.tcl $(SETTINGS))
	$(call REGION_ROUNDS,5_6_seam_prep,5_6_seam_region,5_6_seam_marks,5_6_seam)
# The same prepared block routed by the detailed router in the whole block (flow/seam_route.tcl), which judges
# corner spacing against every neighbour.
# SEAM_NETS: nets named by hand that lose their wires and are routed again too (none by default; the marker route
# below finds the nets on which the router stops with DRT-1231 by itself).
SEAM_NETS ?=
$(RESULTS)/5_6_seam_route.odb: $(RESULTS)/5_6_seam_prep.odb $(RESULTS)/5_6_input_hold_list.tcl $(call src,flow/seam_route.tcl $(SETTINGS))
	$(call STAGE,5_6_seam_route,seam_route.tcl) DMAP_ECO_EDITS=$(RESULTS)/5_6_input_hold_list.tcl DMAP_SEAM_NETS="$(SEAM_NETS)"
# The nets at signoff's routing markers alone (SEAM_MARKERS), routed again by the detailed router in the whole block
# on the lane stage's database, without new cells (flow/marker_route.tcl). The router holds some 40 GB on this block
# at eight threads; with glibc held to two allocation arenas (MALLOC_ARENA_MAX=2) it used four times the processor
# time and no less memory, so the arenas are left as they are. SEAM_NETS are routed again too.
# The router can stop in its first pass with DRT-1231 (a pin without access point) on a wired net that the stage did
# not touch. The stage is then run again with that net unwired as well, for up to MARKER_ROUTE_TRIES runs in all; the
# pins so found are listed in 5_6_marker_pins.txt, and a pin on which the router stops a second time ends the stage.
# The router's passes 0 to 2 leave only metal-spacing markers between clock nets with a non-default rule (double
# spacing) and the supply rails or other nets, which signoff's routing check holds to the LEF's spacing; its stubborn
# tiles pass on them was killed by the kernel at 46.9 GB, as in the marker round's route. So the stage stops after
# MARKER_ROUTE_ITERATIONS passes and writes the database with those markers in its report.
MARKER_ROUTE_ITERATIONS ?= 3
MARKER_ROUTE_TRIES ?= 6
MARKER_PINS := $(RESULTS)/5_6_marker_pins.txt
$(RESULTS)/5_6_marker_route.odb: $(RESULTS)/5_5_eco_region.odb $(RESULTS)/5_6_seam_markers.rpt $(call src,flow/marker_route.tcl $(SETTINGS))
	rm -f $(MARKER_PINS) $(LOGS)/5_6_marker_route_try*.log
	touch $(MARKER_PINS)
	for try in $$(seq 1 $(MARKER_ROUTE_TRIES)); do \
	  if $(call STAGE,5_6_marker_route,marker_route.tcl) DMAP_MARKER_INPUT=5_5_eco_region \
	      DMAP_MARKER_REPORT=$(RESULTS)/5_6_seam_markers.rpt DMAP_MARKER_OUTPUT=5_6_marker_route \
	      DMAP_MARKER_NETS="$(SEAM_NETS)" DMAP_MARKER_PINS=$(MARKER_PINS) \
	      DMAP_ROUTE_ITERATIONS=$(MARKER_ROUTE_ITERATIONS); then \
	    echo "marker route: routed on try $$try, $$(wc -l < $(MARKER_PINS)) nets unwired after DRT-1231"; exit 0; \
	  fi; \
	  cp $(LOGS)/5_6_marker_route.log $(LOGS)/5_6_marker_route_try$$try.log; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$$/\1/p' $(LOGS)/5_6_marker_route.log | sort -u); \
	  if [ -z "$$pins" ]; then echo "marker route: try $$try stopped without DRT-1231"; exit 1; fi; \
	  if printf '%s\n' "$$pins" | grep -qxFf $(MARKER_PINS); then \
	    echo "marker route: try $$try stopped with DRT-1231 again on a pin whose net was unwired: $$pins"; exit 1; \
	  fi; \
	  printf '%s\n' "$$pins" >> $(MARKER_PINS); \
	  echo "marker route: try $$try stopped with DRT-1231 on $$pins; its net is unwired in the next try"; \
	done; \
	echo "marker route: DRT-1231 on each of $(MARKER_ROUTE_TRIES) tries, see $(MARKER_PINS)"; exit 1
# Hold at the column's inputs without new wires (flow/eco_input_vt.tcl): the detector and pilot inputs timed
# INPUT_HOLD_MARGIN ps early, and the LVT and SLVT cells on their paths that hold less moved to RVT, where every pin
# of the cell has at least INPUT_VT_SETUP_GUARD ps of setup slack; timed on an extraction made in its own session.
INPUT_VT_SETUP_GUARD ?= 15
$(HASH)/input_vt_setup_guard.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(INPUT_VT_SETUP_GUARD)" | cmp -s - $@ 2>/dev/null || echo "$(INPUT_VT_SETUP_GUARD)" > $@
$(RESULTS)/5_6_marker_route.spef: $(RESULTS)/5_6_marker_route.odb $(call src,scripts/extract_routed.sh scripts/extract_routed.tcl $(SETTINGS))
	scripts/extract_routed.sh $< $@
$(RESULTS)/5_7_input_vt.odb: $(RESULTS)/5_6_marker_route.odb $(RESULTS)/5_6_marker_route.spef $(HASH)/input_hold_margin.txt $(HASH)/input_vt_setup_guard.txt $(call src,flow/eco_input_vt.tcl $(SDC) $(SETTINGS))
	$(call STAGE,5_7_input_vt,eco_input_vt.tcl) DMAP_VT_INPUT=5_6_marker_route DMAP_VT_OUTPUT=5_7_input_vt \
		DMAP_ECO_SPEF=$(RESULTS)/5_6_marker_route.spef DMAP_INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN) \
		DMAP_INPUT_VT_SETUP_GUARD=$(INPUT_VT_SETUP_GUARD)
# The final database comes from the input hold swaps (5_7_input_vt) after the whole-block route of the seam markers'
# nets (5_6_marker_route), after the lane stage's region route (5_5_eco_region) (runs/marker_route.rst). The marker
# round with delay cells (5_6_seam_region, 5_6_seam_route) did not end clean on the sixth layout and is not on the
# default path (runs/seam_round.rst).
# FINAL_SOURCE = 5_4_vt_swap finishes the block after the repair without new wires, 5_3_route_eco without any repair,
# and 5_5_eco_route after the repair with a second route; the run record says which source a final database came from.
FINAL_SOURCE ?= 5_7_input_vt
$(RESULTS)/6_final.odb: $(RESULTS)/$(FINAL_SOURCE).odb $(call src,flow/finish.tcl $(SETTINGS))
	$(call STAGE,6_final,finish.tcl) DMAP_FINAL_SOURCE=$(FINAL_SOURCE)
# KLayout draws a path's short last segment with that segment's extension alone, short of the database's metal:
# flow/stream_def.py writes those path ends again before the stream (26 on the sixth layout).
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call src,flow/stream_def.py)
	python3 flow/stream_def.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(RESULTS)/6_final_router.def $(RESULTS)/6_final.def
	$(ORFS) do-gds RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) OBJECTS_DIR=$(BUILD)/dmap/objects
	! grep -q "Joining path" $(LOGS)/6_1_merge.log
	test -s $@

# block picture for the README; PICTURE_WINDOW (left bottom right top in um) also draws that window track by track
PICTURE_DB ?= $(RESULTS)/6_final.odb
PICTURE_WINDOW ?=
PYTHON_EXE ?= /opt/eda/bin/python3
picture: $(REPORTS)/block.png
$(REPORTS)/block.png: $(PICTURE_DB) $(call src,flow/block_picture.tcl flow/block_picture.py)
	mkdir -p $(REPORTS)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(REPORTS)/block_boxes.txt openroad -no_init -no_splash -exit -threads 1 flow/block_picture.tcl
	$(PYTHON_EXE) flow/block_picture.py $(REPORTS)/block_boxes.txt $@
	$(if $(PICTURE_WINDOW),$(PYTHON_EXE) flow/block_picture.py $(REPORTS)/block_boxes.txt $(REPORTS)/block_window.png 1600 "$(PICTURE_WINDOW)")

# floorplan and scan rules on the placed database
CHECK_PLACED ?= $(RESULTS)/3_4_place_dp.odb
CHECK_FLOORPLAN ?= $(RESULTS)/2_1_floorplan.odb
CHECK_SETTINGS ?= flow/config.mk
CHECK_LEGALIZED ?= 1
check-floorplan:
	CHECK_PLACED=$(CHECK_PLACED) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_LEGALIZED=$(CHECK_LEGALIZED) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# own target checks: pass-through, clock tree, threshold voltage and pin order
CHECK_DB ?= $(RESULTS)/6_final.odb
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
check-targets:
	CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_SETTINGS=$(CHECK_SETTINGS) \
		CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
		scripts/run_checks.sh $(CHECK_DB)

# block views: abstract LEF, parasitics, one Liberty model per corner and the constraints of each mode, each in a session of its own
VIEWS := $(CURDIR)/build/views
VIEW_SOURCE ?= $(RESULTS)/6_final.odb
VIEW = $(ORFS) run RUN_LOG_NAME_STEM=views_$(1) RUN_SCRIPT=$(CURDIR)/flow/views.tcl LOG_DIR=$(LOGS) \
	DMAP_VIEW=$(1) DMAP_VIEW_SOURCE=$(VIEW_SOURCE) DMAP_VIEWS=$(VIEWS)
views: $(VIEWS)/dmap_ss.lib $(VIEWS)/dmap_tt.lib $(VIEWS)/dmap_ff.lib $(VIEWS)/dmap_func.sdc $(VIEWS)/dmap_shift.sdc
$(VIEWS)/dmap.lef $(VIEWS)/dmap.spef &: $(VIEW_SOURCE) $(call src,flow/views.tcl flow/abstract.tcl scripts/check_abstract.tcl $(SETTINGS))
	$(call VIEW,abstract)
$(VIEWS)/dmap_ss.lib: $(VIEWS)/dmap.spef $(call src,$(SDC) $(SETTINGS) flow/early_arcs.py flow/spef_without.py)
	$(call VIEW,slow)
$(VIEWS)/dmap_tt.lib: $(VIEWS)/dmap.spef $(call src,$(SDC) $(SETTINGS) flow/early_arcs.py flow/spef_without.py)
	$(call VIEW,typical)
$(VIEWS)/dmap_ff.lib: $(VIEWS)/dmap.spef $(call src,$(SDC) $(SETTINGS) flow/early_arcs.py flow/spef_without.py)
	$(call VIEW,fast)
$(VIEWS)/dmap_func.sdc $(VIEWS)/dmap_shift.sdc: $(VIEWS)/dmap_%.sdc: $(VIEWS)/dmap.spef $(call src,$(SDC) $(SETTINGS) scripts/check_sdc.sh scripts/check_sdc.tcl)
	$(call VIEW,sdc_$*)
	CHECK_MODES=$* CHECK_VIEWS=$(VIEWS) scripts/check_sdc.sh $(VIEW_SOURCE) $(VIEWS)/dmap.spef || { rm -f $@; exit 1; }
check-views: views
	scripts/check_views.sh $(VIEW_SOURCE) $(VIEWS)/dmap.spef

# signal pins of an abstract LEF against its obstructions
CHECK_ABSTRACT ?= $(VIEWS)/dmap.lef
check-abstract:
	CHECK_ABSTRACT=$(CHECK_ABSTRACT) TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		openroad -no_init -no_splash -exit scripts/check_abstract.tcl

# stack layout: three blocks abutted, joined by their pins
STACK := $(CURDIR)/build/stack
STACK_STAGE = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(2) LOG_DIR=$(STACK)/logs \
	DMAP_STACK_RESULTS=$(STACK)/results DMAP_STACK_REPORTS=$(STACK)/reports DMAP_VIEWS=$(VIEWS)
stack: $(STACK)/results/6_final.gds
$(STACK)/results/2_floorplan.odb: build/stack/results/1_synth.v $(VIEWS)/dmap.lef $(call src,flow/stack_floorplan.tcl)
	$(call STACK_STAGE,2_floorplan,stack_floorplan.tcl)
$(STACK)/results/6_final.odb: $(STACK)/results/2_floorplan.odb $(call src,flow/stack_route.tcl)
	$(call STACK_STAGE,6_final,stack_route.tcl)
$(STACK)/results/6_final.gds: $(STACK)/results/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(STACK)/logs
	$(ORFS) do-gds DESIGN_NAME=dmap_stack RESULTS_DIR=$(STACK)/results LOG_DIR=$(STACK)/logs \
		OBJECTS_DIR=$(STACK)/objects ADDITIONAL_LEFS=$(VIEWS)/dmap.lef GDS_FILES=$(RESULTS)/6_final.gds
	test -s $@
check-stack-flat: $(STACK)/results/6_final.odb views
	scripts/stack_flat_timing.sh $(RESULTS)/6_final.v $(VIEWS)/dmap.spef

# scan shift simulation of the final netlist through every chain
scan-shift: $(RESULTS)/6_final.odb
	tests/scan/run_scan_shift.sh $(RESULTS)/6_final.v $(REPORTS)/scan_chains.rpt

# pin table of the abstract
$(VIEWS)/dmap_pins.txt: $(VIEWS)/dmap.lef $(RESULTS)/6_final.odb $(call src,flow/pin_table.py flow/pin_order.cfg)
	python3 flow/pin_table.py $(VIEWS)/dmap.lef $(RESULTS)/6_final.v $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
		--order flow/pin_order.cfg --output $@

# hand-off files for chip integration
HANDOFF := $(CURDIR)/build/handoff
handoff: gds views stack $(VIEWS)/dmap_pins.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp $(RESULTS)/6_final.gds $(HANDOFF)/dmap.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/dmap.v
	cp $(VIEWS)/dmap.lef $(VIEWS)/dmap.spef $(VIEWS)/dmap_ss.lib $(VIEWS)/dmap_tt.lib $(VIEWS)/dmap_ff.lib $(HANDOFF)/
	cp $(VIEWS)/dmap_func.sdc $(VIEWS)/dmap_shift.sdc $(VIEWS)/dmap_pins.txt $(HANDOFF)/
	cp flow/pin_order.cfg $(HANDOFF)/dmap_pin_order.cfg
	cp $(SDC) $(HANDOFF)/constraints/
	cp $(STACK)/results/6_final.gds $(HANDOFF)/dmap_stack.gds
	ls -l $(HANDOFF) $(HANDOFF)/constraints

# sign-off of both levels, then the own checks of the targets that it does not measure
signoff: handoff stack stack-synth
	signoff run signoff/dmap.toml
	signoff run signoff/dmap_stack.toml
	$(MAKE) check-targets CHECK_DB=$(RESULTS)/6_final.odb
	$(MAKE) check-views scan-shift check-stack-flat

# stack netlist with the three blocks as black boxes
stack-synth: build/stack/results/1_synth.v
build/stack/results/1_synth.v: $(call src,$(RTL) rtl/dmap_stack.sv designs/dmap_stack.json flow/stack_synth.tcl)
	yosys -q -c flow/stack_synth.tcl

# continuous integration: the test command
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)/dmap $(ORFS_WORK)
