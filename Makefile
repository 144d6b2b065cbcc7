# Snowbrush-BRX implementation flow

DESIGN      := brx
BUILD_DIR   ?= build/$(DESIGN)
LOG_DIR     := $(BUILD_DIR)/logs
NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

export FLOW_HOME BUILD_DIR NUM_THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL          := rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(wildcard rtl/*.sv))
SETTINGS     := flow/settings.tcl
FLOW_COMMON  := $(SETTINGS) flow/common.tcl
CONSTRAINTS  := constraints/brx_flow.sdc constraints/brx_func.sdc

.PHONY: all synth floorplan pdn scan place ci-flow check-floorplan check-floorplan-bad clean
.DELETE_ON_ERROR:

all: place

# Run one stage, keep its log, its wall time and its peak memory
# run_stage_in takes the log folder first, run_stage logs to LOG_DIR.
define run_stage_in
@mkdir -p $(1)
@echo "== $(2)"
@start=$$(date +%s); \
if ! /usr/bin/time -f '%M' -o $(1)/$(2).rss env $(3) > $(1)/$(2).log 2>&1; then \
  tail -n 40 $(1)/$(2).log; echo "$(2) failed, see $(1)/$(2).log"; exit 1; \
fi; \
echo "$(2) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -n 1 $(1)/$(2).rss) / 1024 )) MB" | tee $(1)/$(2).time
endef

run_stage = $(call run_stage_in,$(LOG_DIR),$(1),$(2))

# stages
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/4_scan_swap.odb
place:     $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/1_synth.v: flow/1_synth.tcl $(SETTINGS) $(RTL)
	$(call run_stage,1_synth,$(YOSYS) -c flow/1_synth.tcl)

# Each OpenROAD stage reads the checkpoint before it
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(wildcard pins/*.pins)
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/4_scan_swap.odb: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_scan_swap.odb flow/report_place.tcl

$(BUILD_DIR)/%.odb: flow/%.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,$*,$(OPENROAD) flow/$*.tcl)

# checks
ci-flow: place check-floorplan

check-floorplan: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/2_floorplan.odb scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

# Prove that the check fails on a pin moved south, a wrong layer, a macro
# turned the wrong way and two pins out of order
PLACED_ODB ?= $(BUILD_DIR)/5_place.odb
BAD_DIR    ?= $(BUILD_DIR)/bad
check-floorplan-bad: $(PLACED_ODB) $(BUILD_DIR)/2_floorplan.odb scripts/check_floorplan.tcl
	@mkdir -p $(BAD_DIR)
	@echo "== moving gr_valid to the south edge"
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	  'place_pin -pin_name gr_valid -layer M5 -location {20 0} -force_to_die_boundary' \
	  'write_db $(BAD_DIR)/south_pin.odb' > $(BAD_DIR)/south_pin.tcl
	$(OPENROAD) $(BAD_DIR)/south_pin.tcl > $(BAD_DIR)/south_pin.log 2>&1
	if CHECK_DB=$(BAD_DIR)/south_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/south_check.log 2>&1; then \
	  echo "the check passed a pin on the south edge"; exit 1; fi
	grep '^FAIL south_edge' $(BAD_DIR)/south_check.log
	@echo "== raising the top signal layer to M8"
	sed 's/^set signal_layers .*/set signal_layers {M2 M8}/' $(SETTINGS) > $(BAD_DIR)/settings.tcl
	if CHECK_DB=$(PLACED_ODB) CHECK_SETTINGS=$(BAD_DIR)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/layer_check.log 2>&1; then \
	  echo "the check passed M8 as a signal layer"; exit 1; fi
	grep '^FAIL routing_layers' $(BAD_DIR)/layer_check.log
	@echo "== turning u_payload_low1's macro from R0 to MY in place"
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	  'set macro [[ord::get_db_block] findInst u_buffer.u_payload_low1.u_macro]' \
	  'set x [[$$macro getBBox] xMin]' \
	  'set y [[$$macro getBBox] yMin]' \
	  'set status [$$macro getPlacementStatus]' \
	  '$$macro setPlacementStatus PLACED' \
	  '$$macro setOrient MY' \
	  '$$macro setLocation $$x $$y' \
	  '$$macro setPlacementStatus $$status' \
	  'write_db $(BAD_DIR)/turned_macro.odb' > $(BAD_DIR)/turned_macro.tcl
	$(OPENROAD) $(BAD_DIR)/turned_macro.tcl > $(BAD_DIR)/turned_macro.log 2>&1
	if CHECK_DB=$(BAD_DIR)/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/turned_check.log 2>&1; then \
	  echo "the check passed a macro turned the wrong way"; exit 1; fi
	grep '^FAIL orientations: u_payload_low1 is MY' $(BAD_DIR)/turned_check.log
	grep '^FAIL macro_pins: u_payload_low1' $(BAD_DIR)/turned_check.log
	@echo "== swapping the pins of ho_tag[0] and ho_tag[1]"
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	  'set block [ord::get_db_block]' \
	  'set east [ord::dbu_to_microns [[$$block getDieArea] xMax]]' \
	  'set first [[$$block findBTerm {ho_tag[0]}] getBBox]' \
	  'set second [[$$block findBTerm {ho_tag[1]}] getBBox]' \
	  'place_pin -pin_name {ho_tag[0]} -layer M4 -location [list $$east [ord::dbu_to_microns [expr {([$$second yMin] + [$$second yMax]) / 2}]]] -force_to_die_boundary' \
	  'place_pin -pin_name {ho_tag[1]} -layer M4 -location [list $$east [ord::dbu_to_microns [expr {([$$first yMin] + [$$first yMax]) / 2}]]] -force_to_die_boundary' \
	  'write_db $(BAD_DIR)/swapped_pins.odb' > $(BAD_DIR)/swapped_pins.tcl
	$(OPENROAD) $(BAD_DIR)/swapped_pins.tcl > $(BAD_DIR)/swapped_pins.log 2>&1
	if CHECK_DB=$(BAD_DIR)/swapped_pins.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/swapped_check.log 2>&1; then \
	  echo "the check passed two pins out of order"; exit 1; fi
	grep '^FAIL pin_order: .*ho_tag\[1\] is not past ho_tag\[0\]' $(BAD_DIR)/swapped_check.log
	@echo "the floorplan check fails on every bad input, as it must"

clean:
	rm -rf $(BUILD_DIR)

# clock tree, routing and finishing
.PHONY: cts global route eco finish signoff check-clock check-clock-bad

cts:    $(BUILD_DIR)/6_cts.odb
global: $(BUILD_DIR)/7_global.odb
route:  $(BUILD_DIR)/7_route.odb
eco:    $(BUILD_DIR)/7_trim.odb
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb
$(BUILD_DIR)/7_global.odb: $(BUILD_DIR)/6_cts.odb
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_global.odb

# The repair of the routed design passes the database on unchanged when the
# extracted design meets its limits. Extraction runs in sessions of its own,
# before and after the repair, because it rewrites the wires it measures.
$(BUILD_DIR)/7_route.spef: $(BUILD_DIR)/7_route.odb flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,7_extract,ODB=$(BUILD_DIR)/7_route.odb SPEF=$@ TITLE=routed $(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/7_eco.odb: flow/7_eco.tcl flow/7_eco_route.tcl $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,7_eco,$(OPENROAD) flow/7_eco.tcl)
	$(call run_stage,7_eco_route,$(OPENROAD) flow/7_eco_route.tcl)
	$(call run_stage,7_eco_extract,ODB=$@ SPEF=$(BUILD_DIR)/7_eco.spef TITLE=repaired $(OPENROAD) flow/extract.tcl)

# The threshold trim swaps flavours on the repaired routes' last near
# misses, so it needs no routing and keeps the repaired parasitics.
$(BUILD_DIR)/7_trim.odb: flow/7_trim.tcl $(BUILD_DIR)/7_eco.odb $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,7_trim,$(OPENROAD) flow/7_trim.tcl)

# The final views, the SPEF and the GDS come from one stage
$(BUILD_DIR)/final.gds: flow/8_finish.tcl flow/stream_gds.py $(BUILD_DIR)/7_trim.odb $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,8_finish,FINISH_START=7_trim $(OPENROAD) flow/8_finish.tcl)

# final views that the project's own checks read
FINAL_ODB  ?= $(BUILD_DIR)/final.odb
FINAL_SPEF ?= $(BUILD_DIR)/final.spef
FINAL_V    ?= $(BUILD_DIR)/final.v
REPORT_DIR := $(BUILD_DIR)/reports
SIGNOFF_OUT ?= build/signoff/brx
RECORD ?= 0
RELEASE ?= 0
SIGNOFF_JOBS ?= 8

# Run one own check, keep its log and record its outcome
# A check passes only if it exits with 0 and prints its pass line, so a
# crash or a silent stop counts as a failure.
define run_check
@echo "== $(1)"
@start=$$(date +%s); result=FAIL; \
if $(2) > $(REPORT_DIR)/$(1).log 2>&1 && grep -q '$(3)' $(REPORT_DIR)/$(1).log; then result=PASS; fi; \
echo "$(1) $$result $$(( $$(date +%s) - start ))" > $(REPORT_DIR)/$(1).status; \
grep -h 'FAIL' $(REPORT_DIR)/$(1).log | tail -n 3; \
echo "$(1) $$result"
endef

OWN_CHECKS := lane_slow lane_fast clock_slow clock_fast clock_typical cells xcheck scan_sim

# Hold buffer census of the final views
# Each corner and mode is timed in an OpenROAD session of its own, four at
# a time on 4 threads each. A change of the settings that matters here
# rebuilds the final views, so the settings are no prerequisite.
HOLD_CENSUS := $(foreach session,slow_func fast_func slow_shift fast_shift,$(REPORT_DIR)/hold_census_$(session).tsv)

.PHONY: hold-census
hold-census: $(HOLD_CENSUS)

$(REPORT_DIR)/hold_census_%.tsv: scripts/hold_census.tcl $(FINAL_ODB) $(FINAL_SPEF) constraints/brx_func.sdc \
    constraints/brx_shift.sdc
	$(call run_stage_in,$(REPORT_DIR),hold_census_$*,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) NUM_THREADS=4 \
	  CORNER=$(firstword $(subst _, ,$*)) MODE=$(lastword $(subst _, ,$*)) OUT=$@ $(OPENROAD) scripts/hold_census.tcl)

# The project's own checks on the final views, each run to the end
.PHONY: own-checks
own-checks: scripts/lane_report.tcl scripts/clock_report.tcl scripts/cell_report.tcl \
    scripts/xcheck.sh scripts/scan_sim.sh tests/xcheck/brx_xcheck_tb.v tests/scan/brx_scan_tb.v
	@mkdir -p $(REPORT_DIR)
	@rm -f $(foreach check,$(OWN_CHECKS),$(REPORT_DIR)/$(check).status)
	$(call run_check,lane_slow,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=slow $(OPENROAD) scripts/lane_report.tcl,^lane_report: PASS)
	$(call run_check,lane_fast,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=fast $(OPENROAD) scripts/lane_report.tcl,^lane_report: PASS)
	$(call run_check,clock_slow,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=slow $(OPENROAD) scripts/clock_report.tcl,^clock_report: PASS)
	$(call run_check,clock_fast,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=fast $(OPENROAD) scripts/clock_report.tcl,^clock_report: PASS)
	$(call run_check,clock_typical,ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=typical $(OPENROAD) scripts/clock_report.tcl,^clock_report: PASS)
	$(call run_check,cells,{ $(MAKE) --no-print-directory -j4 hold-census && ODB=$(FINAL_ODB) CENSUS_DIR=$(REPORT_DIR) $(OPENROAD) scripts/cell_report.tcl; },^cell_report: PASS)
	$(call run_check,xcheck,scripts/xcheck.sh $(FINAL_V),^xcheck: PASS)
	$(call run_check,scan_sim,scripts/scan_sim.sh $(FINAL_ODB),^scan_sim: PASS)
	@echo "== own checks"
	@failed=0; for check in $(OWN_CHECKS); do \
	  if test -f $(REPORT_DIR)/$$check.status; then read name result seconds < $(REPORT_DIR)/$$check.status; \
	  else result=FAIL; seconds=-; fi; \
	  printf '%-13s %-5s %6s s  %s\n' $$check $$result $$seconds $(REPORT_DIR)/$$check.log; \
	  test "$$result" = PASS || failed=$$((failed + 1)); \
	done; \
	if test $$failed -gt 0; then echo "own checks: FAIL, $$failed of $(words $(OWN_CHECKS)) failed"; exit 1; fi; \
	echo "own checks: PASS, all $(words $(OWN_CHECKS))"

# Break the sign-off's power down by group, floorplan band and instance
# The report reads the sign-off's instance table, so it runs after signoff.
.PHONY: power-report check-power-bad
POWER_TABLE      ?= $(SIGNOFF_OUT)/power/instances.tsv
FLOORPLAN_REPORT ?= $(REPORT_DIR)/2_floorplan.rpt
POWER_INPUTS     := scripts/power_report.tcl $(FINAL_ODB) $(FINAL_SPEF) $(POWER_TABLE) $(FLOORPLAN_REPORT) \
  signoff/brx.limits.toml $(FLOW_COMMON)
POWER_ENV        = ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FLOORPLAN_REPORT=$(FLOORPLAN_REPORT)
POWER_BAD_DIR    = $(BUILD_DIR)/bad/power

power-report: $(REPORT_DIR)/power_report.rpt

$(REPORT_DIR)/power_report.rpt: $(POWER_INPUTS)
	@mkdir -p $(REPORT_DIR)
	@echo "== power report"
	$(POWER_ENV) POWER_TABLE=$(POWER_TABLE) OUT=$@ $(OPENROAD) scripts/power_report.tcl > $(REPORT_DIR)/power_report.log 2>&1 \
	  || { tail -n 5 $(REPORT_DIR)/power_report.log; rm -f $@; exit 1; }
	grep '^power_report: PASS' $(REPORT_DIR)/power_report.log

# Prove that the power report fails on a table without its first row, with
# a garbled line, with a row of no instance and empty, on parasitics without
# the clock nets, and when its groups miss the logic cells
check-power-bad: $(POWER_INPUTS) tests/cases/power_report_lost_group.patch
	@mkdir -p $(POWER_BAD_DIR)
	@echo "== leaving the first row out of the table"
	sed 2d $(POWER_TABLE) > $(POWER_BAD_DIR)/short.tsv
	if $(POWER_ENV) POWER_TABLE=$(POWER_BAD_DIR)/short.tsv OUT=$(POWER_BAD_DIR)/short.rpt \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_BAD_DIR)/short.log 2>&1; then \
	  echo "the power report passed a table without a row"; exit 1; fi
	grep "^power_report: FAIL, the table has no row for 1 of the database's instances" $(POWER_BAD_DIR)/short.log
	@echo "== garbling the total of line 1000"
	sed '1000s/\t[^\t]*$$/\tgarbled/' $(POWER_TABLE) > $(POWER_BAD_DIR)/garbled.tsv
	if $(POWER_ENV) POWER_TABLE=$(POWER_BAD_DIR)/garbled.tsv OUT=$(POWER_BAD_DIR)/garbled.rpt \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_BAD_DIR)/garbled.log 2>&1; then \
	  echo "the power report passed a garbled line"; exit 1; fi
	grep '^power_report: FAIL, line 1000 of .* does not parse' $(POWER_BAD_DIR)/garbled.log
	@echo "== adding a row of an instance that the database does not hold"
	{ cat $(POWER_TABLE); printf 'ghost_buffer\tBUFx2_ASAP7_75t_L\t0\t0\t0\t0\n'; } > $(POWER_BAD_DIR)/extra.tsv
	if $(POWER_ENV) POWER_TABLE=$(POWER_BAD_DIR)/extra.tsv OUT=$(POWER_BAD_DIR)/extra.rpt \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_BAD_DIR)/extra.log 2>&1; then \
	  echo "the power report passed a row of no instance"; exit 1; fi
	grep "^power_report: FAIL, the database has no instance for 1 of the table's rows, one is ghost_buffer" $(POWER_BAD_DIR)/extra.log
	@echo "== reading an empty table"
	: > $(POWER_BAD_DIR)/empty.tsv
	if $(POWER_ENV) POWER_TABLE=$(POWER_BAD_DIR)/empty.tsv OUT=$(POWER_BAD_DIR)/empty.rpt \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_BAD_DIR)/empty.log 2>&1; then \
	  echo "the power report passed an empty table"; exit 1; fi
	grep '^power_report: FAIL, .*empty.tsv is empty' $(POWER_BAD_DIR)/empty.log
	@echo "== reading parasitics of scan_en alone"
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "brx"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '*D_NET scan_en 1.0' '*END' \
	  > $(POWER_BAD_DIR)/scan_en.spef
	if $(POWER_ENV) SPEF=$(POWER_BAD_DIR)/scan_en.spef POWER_TABLE=$(POWER_TABLE) OUT=$(POWER_BAD_DIR)/scan_en.rpt \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_BAD_DIR)/scan_en.log 2>&1; then \
	  echo "the power report passed parasitics without the clock nets"; exit 1; fi
	grep '^power_report: FAIL, .*scan_en.spef leaves [0-9]* clock nets unannotated' $(POWER_BAD_DIR)/scan_en.log
	@echo "== leaving the logic cells out of the groups"
	cp scripts/power_report.tcl $(POWER_BAD_DIR)/power_report.tcl
	patch --batch --fuzz=0 $(POWER_BAD_DIR)/power_report.tcl tests/cases/power_report_lost_group.patch
	if $(POWER_ENV) POWER_TABLE=$(POWER_TABLE) OUT=$(POWER_BAD_DIR)/lost_group.rpt \
	    $(OPENROAD) $(POWER_BAD_DIR)/power_report.tcl > $(POWER_BAD_DIR)/lost_group.log 2>&1; then \
	  echo "the power report passed groups without the logic cells"; exit 1; fi
	grep '^power_report: FAIL, the groups add up to [0-9.]* mW, the table to [0-9.]* mW$$' $(POWER_BAD_DIR)/lost_group.log
	@echo "the power report fails on every bad input, as it must"

# Sign off one configuration, then run the own checks on its final views
# $(1) is the configuration, $(2) its output folder and $(3) its build
# folder. Every report is produced before the exit status is decided. The
# verdict must be PASS or OPEN, and OPEN leaves only the pending list open.
define signoff_run
@mkdir -p $(3)/reports
@echo "== signoff run $(1)"
@signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(if $(filter 1,$(RECORD)),--record) \
  $(if $(filter 1,$(RELEASE)),--release) 2>&1 \
  | tee $(3)/reports/signoff.log || true
@failed=0; \
FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb $(MAKE) --no-print-directory own-checks BUILD_DIR=$(3) || failed=1; \
verdict=$$(grep '^SIGNOFF ' $(3)/reports/signoff.log | tail -n 1); \
case "$$verdict" in \
  "SIGNOFF PASS"|"SIGNOFF PASS "*|"SIGNOFF OPEN"|"SIGNOFF OPEN "*) echo "signoff run $(1): $$verdict" ;; \
  *) echo "signoff run $(1): FAIL, verdict '$${verdict:-none}', see $(3)/reports/signoff.log"; failed=1 ;; \
esac; \
exit $$failed
endef

# Sign off the design, then run the own checks on its final views
signoff: $(BUILD_DIR)/final.gds base-views
	$(call signoff_run,signoff/brx.toml,$(SIGNOFF_OUT),$(BUILD_DIR))

# Compare this build with another one of the same commit, stage by stage
# through COMPARE_LAST, and print the first difference of each stage
.PHONY: compare-builds
COMPARE_LAST ?= 7_global
compare-builds: scripts/compare_builds.sh scripts/db_snapshot.tcl
	@test -n "$(OTHER)" || { echo "compare-builds: name the other build folder, OTHER=path"; exit 1; }
	scripts/compare_builds.sh $(BUILD_DIR) $(OTHER) $(COMPARE_LAST)

# Check the clock targets after the tree at both corners, and the clock
# gate slew at TT
check-clock: $(BUILD_DIR)/6_cts.odb scripts/clock_report.tcl
	ODB=$(BUILD_DIR)/6_cts.odb SPEF= CORNER=slow $(OPENROAD) scripts/clock_report.tcl
	ODB=$(BUILD_DIR)/6_cts.odb SPEF= CORNER=fast $(OPENROAD) scripts/clock_report.tcl
	ODB=$(BUILD_DIR)/6_cts.odb SPEF= CORNER=typical $(OPENROAD) scripts/clock_report.tcl

# Prove that the clock report fails on a placement without a tree, on the
# tree with its feed buffers taken out again, so that the delimiter search
# gates hang on their long feeds, and on parasitics of the scan enable alone
check-clock-bad: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/6_cts.odb scripts/clock_report.tcl
	@mkdir -p $(BUILD_DIR)/bad/clock
	@echo "== reporting the clocks of the placed design"
	if ODB=$(BUILD_DIR)/5_place.odb SPEF= CORNER=slow OUT=$(BUILD_DIR)/bad/clock_unbuilt.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/bad/clock_unbuilt.log 2>&1; then \
	  echo "the clock report passed a design without a clock tree"; exit 1; fi
	grep '^clock_report: FAIL' $(BUILD_DIR)/bad/clock_unbuilt.log
	@echo "== taking the feed buffers out of the tree"
	printf '%s\n' 'read_db $(BUILD_DIR)/6_cts.odb' \
	  'set block [ord::get_db_block]' \
	  'set feed_buffers {}' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[regexp {_feed[0-9]+$$} [$$inst getName]]} {' \
	  '    lappend feed_buffers $$inst' \
	  '  }' \
	  '}' \
	  'if {[llength $$feed_buffers] == 0} {' \
	  '  error "found no clock feed buffer"' \
	  '}' \
	  'foreach buffer $$feed_buffers {' \
	  '  set feed [[$$buffer findITerm A] getNet]' \
	  '  set branch [[$$buffer findITerm Y] getNet]' \
	  '  foreach iterm [$$branch getITerms] {' \
	  '    if {[$$iterm isInputSignal]} {' \
	  '      $$iterm disconnect' \
	  '      $$iterm connect $$feed' \
	  '    }' \
	  '  }' \
	  '  odb::dbInst_destroy $$buffer' \
	  '  odb::dbNet_destroy $$branch' \
	  '}' \
	  'puts "removed [llength $$feed_buffers] clock feed buffers"' \
	  'write_db $(BUILD_DIR)/bad/clock/unfed.odb' > $(BUILD_DIR)/bad/clock/unfed.tcl
	$(OPENROAD) $(BUILD_DIR)/bad/clock/unfed.tcl > $(BUILD_DIR)/bad/clock/unfed.log 2>&1
	grep '^removed' $(BUILD_DIR)/bad/clock/unfed.log
	if ODB=$(BUILD_DIR)/bad/clock/unfed.odb SPEF= CORNER=typical OUT=$(BUILD_DIR)/bad/clock/unfed.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/bad/clock/unfed_check.log 2>&1; then \
	  echo "the clock report passed clock gates on long feeds"; exit 1; fi
	grep '^clock_report: g_port.*u_stage_gate.* FAIL$$' $(BUILD_DIR)/bad/clock/unfed_check.log
	grep '^clock_report: clock gates .* FAIL ' $(BUILD_DIR)/bad/clock/unfed_check.log
	grep '^clock_report: FAIL' $(BUILD_DIR)/bad/clock/unfed_check.log
	@echo "== reporting the tree at TT on parasitics of scan_en alone"
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "brx"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '*D_NET scan_en 1.0' '*END' \
	  > $(BUILD_DIR)/bad/clock/scan_en.spef
	if ODB=$(BUILD_DIR)/6_cts.odb SPEF=$(BUILD_DIR)/bad/clock/scan_en.spef CORNER=typical OUT=$(BUILD_DIR)/bad/clock/scan_en.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/bad/clock/scan_en_check.log 2>&1; then \
	  echo "the clock report passed clock gates without parasitics"; exit 1; fi
	grep -m 3 '^clock_report: .*/CLK .* not annotated$$' $(BUILD_DIR)/bad/clock/scan_en_check.log
	grep '^clock_report: FAIL' $(BUILD_DIR)/bad/clock/scan_en_check.log
	@echo "the clock report fails on every bad input, as it must"

# Prove that the lane report fails after the tree when the clock of one
# capture flop in lane 0 passes through four buffers more than its
# neighbours' clocks, and when the parasitics file is missing
.PHONY: check-lane-bad
check-lane-bad: $(BUILD_DIR)/6_cts.odb scripts/lane_report.tcl
	@mkdir -p $(BUILD_DIR)/bad/lane
	@echo "== delaying the clock of the capture flop of rx_data0[20]"
	printf '%s\n' 'read_db $(BUILD_DIR)/6_cts.odb' \
	  'set block [ord::get_db_block]' \
	  'set found {}' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[string match {g_port?0?.u_lane.capture_data?20?$$*} [string map {\\ ""} [$$inst getName]]]} {' \
	  '    lappend found $$inst' \
	  '  }' \
	  '}' \
	  'if {[llength $$found] != 1} {' \
	  '  error "expected one capture flop of rx_data0\[20\], found [llength $$found]"' \
	  '}' \
	  'set flop [lindex $$found 0]' \
	  'set clock_pin [$$flop findITerm CLK]' \
	  'set net [$$clock_pin getNet]' \
	  '$$clock_pin disconnect' \
	  'set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]' \
	  'for {set index 0} {$$index < 4} {incr index} {' \
	  '  set buffer [odb::dbInst_create $$block $$master late_clock_buffer$$index]' \
	  '  $$buffer setLocation [[$$flop getBBox] xMin] [[$$flop getBBox] yMin]' \
	  '  $$buffer setPlacementStatus PLACED' \
	  '  [$$buffer findITerm A] connect $$net' \
	  '  set net [odb::dbNet_create $$block late_clock$$index]' \
	  '  [$$buffer findITerm Y] connect $$net' \
	  '}' \
	  '$$clock_pin connect $$net' \
	  'puts "delayed the clock of [$$flop getName] by four buffers"' \
	  'write_db $(BUILD_DIR)/bad/lane/late_clock.odb' > $(BUILD_DIR)/bad/lane/late_clock.tcl
	$(OPENROAD) $(BUILD_DIR)/bad/lane/late_clock.tcl > $(BUILD_DIR)/bad/lane/late_clock.log 2>&1
	grep '^delayed' $(BUILD_DIR)/bad/lane/late_clock.log
	if ODB=$(BUILD_DIR)/bad/lane/late_clock.odb SPEF= CORNER=slow OUT=$(BUILD_DIR)/bad/lane/late_clock.rpt \
	    $(OPENROAD) scripts/lane_report.tcl > $(BUILD_DIR)/bad/lane/late_clock_check.log 2>&1; then \
	  echo "the lane report passed a capture flop on a late clock"; exit 1; fi
	grep '^lane_report: 0 .* FAIL .*spread' $(BUILD_DIR)/bad/lane/late_clock_check.log
	grep '^lane_report: FAIL' $(BUILD_DIR)/bad/lane/late_clock_check.log
	@echo "== reporting with a missing parasitics file"
	if ODB=$(BUILD_DIR)/6_cts.odb SPEF=$(BUILD_DIR)/bad/lane/missing.spef CORNER=slow OUT=$(BUILD_DIR)/bad/lane/missing.rpt \
	    $(OPENROAD) scripts/lane_report.tcl > $(BUILD_DIR)/bad/lane/missing_check.log 2>&1; then \
	  echo "the lane report passed without its parasitics"; exit 1; fi
	grep '^lane_report: FAIL, missing' $(BUILD_DIR)/bad/lane/missing_check.log
	@echo "the lane report fails on both bad inputs, as it must"

# Scan shift simulation of the placed netlist
.PHONY: check-scan check-scan-bad

check-scan: $(BUILD_DIR)/5_place.odb tests/scan/brx_scan_tb.v scripts/scan_sim.sh
	scripts/scan_sim.sh $(BUILD_DIR)/5_place.odb

# Prove that the simulation fails when the first and last flops of chain 0
# swap their scan inputs, which leaves a chain of one flop
check-scan-bad: $(BUILD_DIR)/5_place.odb tests/scan/brx_scan_tb.v scripts/scan_sim.sh
	@mkdir -p $(BUILD_DIR)/bad/scan/reports
	cp $(BUILD_DIR)/reports/5_scan_chains.rpt $(BUILD_DIR)/bad/scan/reports/
	printf '%s\n' 'read_db $(BUILD_DIR)/5_place.odb' \
	  'set block [ord::get_db_block]' \
	  'set report [open $(BUILD_DIR)/reports/5_scan_chains.rpt]' \
	  'regexp {^chain 0 .* first (\S+)  last (\S+)} [gets $$report] -> first last' \
	  'set first_si [[$$block findInst $$first] findITerm SI]' \
	  'set last_si [[$$block findInst $$last] findITerm SI]' \
	  'set first_net [$$first_si getNet]' \
	  'set last_net [$$last_si getNet]' \
	  '$$first_si disconnect' \
	  '$$last_si disconnect' \
	  '$$first_si connect $$last_net' \
	  '$$last_si connect $$first_net' \
	  'puts "swapped the scan inputs of $$first and $$last"' \
	  'write_db $(BUILD_DIR)/bad/scan/5_place.odb' > $(BUILD_DIR)/bad/scan/swap_si.tcl
	$(OPENROAD) $(BUILD_DIR)/bad/scan/swap_si.tcl > $(BUILD_DIR)/bad/scan/swap_si.log 2>&1
	grep '^swapped' $(BUILD_DIR)/bad/scan/swap_si.log
	@echo "== simulating the netlist with swapped scan inputs"
	if SCAN_SIM_DIR=$(BUILD_DIR)/bad/scan/sim scripts/scan_sim.sh $(BUILD_DIR)/bad/scan/5_place.odb \
	    > $(BUILD_DIR)/bad/scan/scan_sim.log 2>&1; then \
	  echo "the scan simulation passed a chain with swapped scan inputs"; exit 1; fi
	grep '^scan: chain 0 .*FAIL, stitching report has' $(BUILD_DIR)/bad/scan/scan_sim.log
	grep '^scan_sim: FAIL' $(BUILD_DIR)/bad/scan/scan_sim.log
	@echo "the scan simulation fails on swapped scan inputs, as it must"

# Report on a copy of the hold census that one command spoils
# $(1) names the case, $(2) spoils the copy and $(3) is the failure that
# the report must give.
define bad_census
@echo "== reporting on a hold census with $(1)"
rm -rf $(BUILD_DIR)/bad/cells/census_$(1)
mkdir -p $(BUILD_DIR)/bad/cells/census_$(1)
cp $(HOLD_CENSUS) $(BUILD_DIR)/bad/cells/census_$(1)/
cd $(BUILD_DIR)/bad/cells/census_$(1) && $(2)
if ODB=$(FINAL_ODB) CENSUS_DIR=$(BUILD_DIR)/bad/cells/census_$(1) OUT=$(BUILD_DIR)/bad/cells/census_$(1).rpt \
    $(OPENROAD) scripts/cell_report.tcl > $(BUILD_DIR)/bad/cells/census_$(1).log 2>&1; then \
  echo "the cell report passed a hold census with $(1)"; exit 1; fi
grep '^cell_report: census: FAIL, $(3)' $(BUILD_DIR)/bad/cells/census_$(1).log
grep '^cell_report: hold_buffers .*FAIL$$' $(BUILD_DIR)/bad/cells/census_$(1).log
endef

# Prove that the cell report fails when every cell with an SLVT twin is
# swapped to it, when the floorplan database is missing, and on a hold
# census with a file missing or empty, with a line it can't parse, with an
# instance that is no hold buffer in place of a chain, and with a chain left
# out
.PHONY: check-cells-bad
check-cells-bad: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/2_floorplan.odb scripts/cell_report.tcl $(FINAL_ODB) $(HOLD_CENSUS)
	@mkdir -p $(BUILD_DIR)/bad/cells
	@echo "== swapping LVT cells to SLVT"
	printf '%s\n' 'read_db $(BUILD_DIR)/5_place.odb' \
	  'set db [ord::get_db]' \
	  'set swapped 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]' \
	  '      && [$$db findMaster $$twin] ne "NULL"} {' \
	  '    $$inst swapMaster [$$db findMaster $$twin]' \
	  '    incr swapped' \
	  '  }' \
	  '}' \
	  'puts "swapped $$swapped cells to SLVT"' \
	  'write_db $(BUILD_DIR)/bad/cells/slvt.odb' > $(BUILD_DIR)/bad/cells/swap_slvt.tcl
	$(OPENROAD) $(BUILD_DIR)/bad/cells/swap_slvt.tcl > $(BUILD_DIR)/bad/cells/swap_slvt.log 2>&1
	grep '^swapped' $(BUILD_DIR)/bad/cells/swap_slvt.log
	if ODB=$(BUILD_DIR)/bad/cells/slvt.odb OUT=$(BUILD_DIR)/bad/cells/slvt.rpt \
	    $(OPENROAD) scripts/cell_report.tcl > $(BUILD_DIR)/bad/cells/slvt_check.log 2>&1; then \
	  echo "the cell report passed a design of SLVT cells"; exit 1; fi
	grep '^cell_report: slvt_share_pct .*FAIL$$' $(BUILD_DIR)/bad/cells/slvt_check.log
	grep '^cell_report: FAIL' $(BUILD_DIR)/bad/cells/slvt_check.log
	@echo "== reporting without the floorplan database"
	if ODB=$(BUILD_DIR)/5_place.odb FLOORPLAN_ODB=$(BUILD_DIR)/bad/cells/missing.odb OUT=$(BUILD_DIR)/bad/cells/missing.rpt \
	    $(OPENROAD) scripts/cell_report.tcl > $(BUILD_DIR)/bad/cells/missing_check.log 2>&1; then \
	  echo "the cell report passed without a floorplan database"; exit 1; fi
	grep '^cell_report: FAIL, missing database' $(BUILD_DIR)/bad/cells/missing_check.log
	$(call bad_census,missing_file,rm hold_census_fast_shift.tsv,hold_census_fast_shift.tsv is missing)
	$(call bad_census,empty_file,: > hold_census_slow_shift.tsv,hold_census_slow_shift.tsv is empty)
	$(call bad_census,unparsed_line,sed -i '3s/\t/ /' hold_census_fast_func.tsv,hold_census_fast_func.tsv line 3 is not a census line)
	$(call bad_census,foreign_instance,sed -i -E '3s/^[^\t]+\t[^\t]+\t/core_clk_pin_buffer\tcore_clk_pin_buffer\t/' hold_census_slow_func.tsv,hold_census_slow_func.tsv line 3 names core_clk_pin_buffer. which is not a hold buffer)
	$(call bad_census,missed_chain,sed -i 3d hold_census_slow_func.tsv,hold_census_slow_func.tsv misses [0-9]* of the [0-9]* hold buffers)
	@echo "the cell report fails on every bad input, as it must"

# Prove that the reset check fails when the flop behind mk_valid[0] feeds
# its own output back to its input, so that it never leaves its power-up
# unknown, as a control flop without its reset would
.PHONY: check-xcheck-bad
check-xcheck-bad: $(BUILD_DIR)/5_place.odb tests/xcheck/brx_xcheck_tb.v scripts/xcheck.sh
	@mkdir -p $(BUILD_DIR)/bad/xcheck
	printf '%s\n' 'read_db $(BUILD_DIR)/5_place.odb' \
	  'set found {}' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match {g_port?0?.mark_valid_east$$*} [string map {\\ ""} [$$inst getName]]]} {' \
	  '    lappend found $$inst' \
	  '  }' \
	  '}' \
	  'if {[llength $$found] != 1} {' \
	  '  error "expected one mark_valid_east flop in port 0, found [llength $$found]"' \
	  '}' \
	  'set flop [lindex $$found 0]' \
	  'set data [$$flop findITerm D]' \
	  '$$data disconnect' \
	  '$$data connect [[$$flop findITerm QN] getNet]' \
	  'puts "fed [$$flop getName] from its own output"' \
	  'write_verilog $(BUILD_DIR)/bad/xcheck/brx_unreset.v' > $(BUILD_DIR)/bad/xcheck/unreset.tcl
	$(OPENROAD) $(BUILD_DIR)/bad/xcheck/unreset.tcl > $(BUILD_DIR)/bad/xcheck/unreset.log 2>&1
	grep '^fed' $(BUILD_DIR)/bad/xcheck/unreset.log
	@echo "== simulating the netlist with an unreset mark flop"
	if scripts/xcheck.sh $(BUILD_DIR)/bad/xcheck/brx_unreset.v $(BUILD_DIR)/bad/xcheck/sim \
	    > $(BUILD_DIR)/bad/xcheck/xcheck.log 2>&1; then \
	  echo "the reset check passed a mark flop without reset"; exit 1; fi
	grep -m 3 '^xcheck: unknown control output at .*mk_valid 000x' $(BUILD_DIR)/bad/xcheck/xcheck.log
	grep '^xcheck: FAIL' $(BUILD_DIR)/bad/xcheck/xcheck.log
	@echo "the reset check fails on an unreset mark flop, as it must"

# Layout pictures for the README and the run records
.PHONY: picture picture-route
PLACE_PICTURE ?= runs/place.png
ROUTE_PICTURE ?= runs/route.png
picture: $(BUILD_DIR)/5_place.odb
	convert $(BUILD_DIR)/reports/5_place.png -resize 800x -colors 64 $(PLACE_PICTURE)

picture-route: $(BUILD_DIR)/final.gds flow/report_route.tcl
	$(OPENROAD) flow/report_route.tcl
	convert $(BUILD_DIR)/reports/final.png -resize 800x -colors 64 $(ROUTE_PICTURE)

# Continuous integration: the RTL and bench sign-off beside the flow
# through global placement, the floorplan check with its bad inputs and the
# early sign-off of the placed design.
# The flow runs on one core but for global placement, so the sign-off gets
# most of the 15 cores. Make keeps going after a failure, so that every
# part reports before CI fails.
CI_PLACED       := $(BUILD_DIR)/5_global_place.odb
CI_THREADS      ?= 4
CI_SIGNOFF_JOBS ?= 10
CI_EARLY_JOBS   ?= 4

.PHONY: ci ci-signoff ci-checks ci-floorplan ci-floorplan-bad ci-early
ci:
	$(MAKE) -k -j4 NUM_THREADS=$(CI_THREADS) ci-signoff ci-checks

ci-signoff:
	signoff run signoff/brx.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci

ci-checks: ci-floorplan ci-floorplan-bad ci-early

# Place globally, stitch and legalize, without the repair of the full stage
$(CI_PLACED): flow/5_place.tcl $(BUILD_DIR)/4_scan_swap.odb $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage,5_global_place,PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/5_place.tcl)

ci-floorplan: $(CI_PLACED) $(BUILD_DIR)/2_floorplan.odb scripts/check_floorplan.tcl
	CHECK_DB=$(CI_PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Prove on the same database that the check fails on every bad input
ci-floorplan-bad: $(CI_PLACED) $(BUILD_DIR)/2_floorplan.odb scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-bad PLACED_ODB=$(CI_PLACED) BAD_DIR=$(BUILD_DIR)/bad/global

ci-early: $(CI_PLACED)
	signoff run signoff/brx.toml --early $(CI_PLACED) -j $(CI_EARLY_JOBS) --out build/signoff/ci-early

# hand-off views
.PHONY: views base-views check-views-bad

views: base-views

base-views: $(BUILD_DIR)/views/brx_slow.lib $(BUILD_DIR)/views/brx_fast.lib \
    $(BUILD_DIR)/views/brx_lane_slow.rpt $(BUILD_DIR)/views/brx_lane_fast.rpt

# Write the lane capture report of each corner with the views
# The report fails on a missed budget or a missing input, and an empty
# report fails the target.
$(BUILD_DIR)/views/brx_lane_%.rpt: scripts/lane_report.tcl $(BUILD_DIR)/final.gds
	@mkdir -p $(BUILD_DIR)/views
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$* OUT=$@ $(OPENROAD) scripts/lane_report.tcl > $(BUILD_DIR)/views/brx_lane_$*.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/views/brx_lane_$*.log; rm -f $@; exit 1; }
	test -s $@

# Write each corner's model in an OpenROAD session of its own
# The slow session also writes the abstract and copies the netlist, the SPEF
# and both modes' constraints.
$(BUILD_DIR)/views/brx_%.lib: flow/9_views.tcl $(BUILD_DIR)/final.gds $(FLOW_COMMON) $(CONSTRAINTS) constraints/brx_shift.sdc
	$(call run_stage,9_views_$*,CORNER=$* $(OPENROAD) flow/9_views.tcl)

# Prove that the views refuse constraints with a driving cell on core_clk
check-views-bad: $(BUILD_DIR)/final.gds flow/9_views.tcl
	@mkdir -p $(BUILD_DIR)/bad/views
	printf '%s\n' 'source constraints/brx_func.sdc' \
	  'set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]' > $(BUILD_DIR)/bad/views/driven.sdc
	@echo "== writing the slow views with a driving cell on core_clk"
	if VIEWS_SDC=$(BUILD_DIR)/bad/views/driven.sdc VIEWS_DIR=$(BUILD_DIR)/bad/views CORNER=slow \
	    $(OPENROAD) flow/9_views.tcl > $(BUILD_DIR)/bad/views/driven.log 2>&1; then \
	  echo "the views were written from a driven clock port"; exit 1; fi
	grep '^9_views: FAIL .* set_driving_cell' $(BUILD_DIR)/bad/views/driven.log
	@echo "the views refuse a driven input, as they must"

# ECO on the routed database
# The ECO's patch is applied to a copy of the sources, which is synthesized
# with the base's own script. Its changed cones are found against the base's
# netlist and copied into the base's final database, and the finishing stage
# fills and streams the result (eco/README.rst).
ECO_NAME        ?= eco2
ECO_PATCH       ?=
ECO_SINKS       ?=
ECO_DIR         ?= build/$(ECO_NAME)
ECO_START       ?= $(BUILD_DIR)/final.odb
ECO_CONFIG      ?= signoff/brx_$(ECO_NAME).toml
ECO_HINTS       ?=
ECO_REROUTE     ?=
ECO_ROUNDS      ?= 8
ECO_FIRST_ROUND ?= 1
ECO_SIGNOFF_OUT ?= build/signoff/brx_$(ECO_NAME)
ECO_PICTURE     ?= runs/$(ECO_NAME)

ECO_TARGETS := eco-src eco-cones eco-place eco-route eco-build eco-views signoff-eco picture-eco \
  check-eco-cones-bad check-eco-splice-bad check-eco-hold-bad
.PHONY: $(ECO_TARGETS)

# Stop an ECO target at once when its inputs are not given
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error ECO: no ECO_PATCH given. Name the ECO's patch and the pins that it changes, for example make $(firstword $(filter $(ECO_TARGETS),$(MAKECMDGOALS))) ECO_NAME=$(ECO_NAME) ECO_PATCH=eco/$(ECO_NAME).patch ECO_SINKS=eco/$(ECO_NAME).sinks)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error ECO: ECO_PATCH $(ECO_PATCH) does not exist)
endif
ifeq ($(strip $(ECO_SINKS)),)
$(error ECO: no ECO_SINKS given. Name the file of the register pins that $(ECO_PATCH) changes)
endif
ifeq ($(wildcard $(ECO_SINKS)),)
$(error ECO: ECO_SINKS $(ECO_SINKS) does not exist)
endif
ifneq ($(shell printf '%s\n' '$(ECO_NAME)' | grep -xE '[a-z][a-z0-9]*'),$(ECO_NAME))
$(error ECO: ECO_NAME $(ECO_NAME) must be lower-case letters and digits, since it prefixes the new cells)
endif
ifneq ($(strip $(ECO_HINTS)),)
ifeq ($(wildcard $(ECO_HINTS)/eco_shown_nets.txt),)
$(error ECO: the hints folder ECO_HINTS $(ECO_HINTS) has no eco_shown_nets.txt)
endif
endif
ifneq ($(strip $(ECO_REROUTE)),)
ifeq ($(wildcard $(ECO_REROUTE)),)
$(error ECO: ECO_REROUTE $(ECO_REROUTE) does not exist)
endif
endif
ifneq ($(filter signoff-eco,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error ECO: the sign-off configuration ECO_CONFIG $(ECO_CONFIG) does not exist)
endif
endif
endif

# Apply the patch to a copy of the sources
# The copy's design.json names the files inside the copy, so that a sign-off
# configuration can read it from the project's root. A file target named
# without an ECO goal meets the same stop here.
ECO_SRC  := $(ECO_DIR)/src
ECO_COPY := rtl model tb flow constraints design.json

eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCH) $(RTL) $(wildcard model/* tb/* flow/* constraints/*) design.json
	@test -n "$(ECO_PATCH)" && test -f "$(ECO_PATCH)" || { echo "eco-src: FAIL, no ECO patch, give ECO_PATCH=file"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_DIR)/design.json
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPY) $(ECO_SRC)/
	@echo "== applying $(ECO_PATCH) to $(ECO_SRC)"
	patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH) \
	  || { rm -rf $(ECO_SRC); echo "eco-src: FAIL, $(ECO_PATCH) does not apply cleanly"; exit 1; }
	sed -E 's#"(rtl|model|tb|flow|constraints)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $(ECO_DIR)/design.json.tmp
	python3 -m json.tool $(ECO_DIR)/design.json.tmp > /dev/null
	mv $(ECO_DIR)/design.json.tmp $(ECO_DIR)/design.json
	@echo "eco-src: $(ECO_SRC) and $(ECO_DIR)/design.json written"

# Synthesize the copy and write both netlists for the comparison
$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/design.json
	$(call run_stage_in,$(ECO_DIR)/logs,eco_synth,sh -c 'cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO_DIR))/synth $(YOSYS) -c flow/1_synth.tcl')

$(ECO_DIR)/json/base.json: $(BUILD_DIR)/1_synth.v eco/netlist_json.tcl
	@mkdir -p $(ECO_DIR)/json
	$(call run_stage_in,$(ECO_DIR)/logs,eco_base_json,NETLIST=$< JSON=$@ $(YOSYS) -c eco/netlist_json.tcl)

$(ECO_DIR)/json/patched.json: $(ECO_DIR)/synth/1_synth.v eco/netlist_json.tcl
	@mkdir -p $(ECO_DIR)/json
	$(call run_stage_in,$(ECO_DIR)/logs,eco_patched_json,NETLIST=$< JSON=$@ $(YOSYS) -c eco/netlist_json.tcl)

$(ECO_DIR)/start_nets.txt: $(ECO_START) eco/start_nets.tcl
	$(call run_stage_in,$(ECO_DIR)/logs,eco_start_nets,ECO_START=$(ECO_START) NETS=$@ $(OPENROAD) eco/start_nets.tcl)

# Find the changed cones
# The comparison stops unless exactly the pins that ECO_SINKS names changed.
ECO_CONE_INPUTS := $(ECO_DIR)/json/base.json $(ECO_DIR)/json/patched.json $(ECO_DIR)/start_nets.txt
ECO_CONE_ARGS    = $(ECO_DIR)/json/base.json $(ECO_DIR)/json/patched.json \
  --liberty $(ECO_DIR)/json/base.json.libs --start-nets $(ECO_DIR)/start_nets.txt

eco-cones: $(ECO_DIR)/cones.tcl

$(ECO_DIR)/cones.tcl: eco/cone_diff.py $(ECO_SINKS) $(ECO_CONE_INPUTS)
	@test -n "$(ECO_SINKS)" && test -f "$(ECO_SINKS)" || { echo "eco-cones: FAIL, no list of changed pins, give ECO_SINKS=file"; exit 1; }
	@mkdir -p $(ECO_DIR)/reports
	$(call run_stage_in,$(ECO_DIR)/logs,eco_cones,python3 eco/cone_diff.py $(ECO_CONE_ARGS) \
	  --expect $(ECO_SINKS) --tcl $@ --report $(ECO_DIR)/reports/eco_cones.rpt)

# Prove that the comparison stops when the changed pins are not the
# expected ones: the expectation leaves out the last pin of ECO_SINKS
check-eco-cones-bad: eco/cone_diff.py $(ECO_SINKS) $(ECO_DIR)/cones.tcl
	rm -rf $(ECO_DIR)/bad_cones
	mkdir -p $(ECO_DIR)/bad_cones
	awk '!/^#/ && NF {$$1 = $$1; print}' $(ECO_SINKS) > $(ECO_DIR)/bad_cones/all.sinks
	@test -s $(ECO_DIR)/bad_cones/all.sinks || { echo "check-eco-cones-bad: FAIL, $(ECO_SINKS) names no pin"; exit 1; }
	sed '$$d' $(ECO_DIR)/bad_cones/all.sinks > $(ECO_DIR)/bad_cones/short.sinks
	@echo "== comparing with an expectation without $$(tail -n 1 $(ECO_DIR)/bad_cones/all.sinks)"
	if python3 eco/cone_diff.py $(ECO_CONE_ARGS) --expect $(ECO_DIR)/bad_cones/short.sinks \
	    --tcl $(ECO_DIR)/bad_cones/cones.tcl --report $(ECO_DIR)/bad_cones/cones.rpt > $(ECO_DIR)/bad_cones/cones.log 2>&1; then \
	  echo "the cone comparison passed a change it did not expect"; exit 1; fi
	grep -F "cone_diff: FAIL, the changed pins are not the expected ones: unexpected ['$$(tail -n 1 $(ECO_DIR)/bad_cones/all.sinks)'], missing []" \
	  $(ECO_DIR)/bad_cones/cones.log
	@echo "the cone comparison stops on an unexpected change, as it must"

# Copy the cones, place them and route the changed nets globally
eco-place: $(ECO_DIR)/eco_global.odb

$(ECO_DIR)/eco_global.odb: eco/eco_copy.tcl $(ECO_REROUTE) $(ECO_DIR)/cones.tcl $(ECO_START) $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage_in,$(ECO_DIR)/logs,eco_place,ECO_NAME=$(ECO_NAME) ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl \
	  ECO_DIR=$(ECO_DIR) ECO_REROUTE=$(ECO_REROUTE) BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/eco_copy.tcl)

# Route the changed nets in detail with every other wire held
# Each round copies the new wires into the ECO database and checks them with
# the router's own checker against the start database, and the next round
# shows the router the held nets that the check named. ECO_FIRST_ROUND
# restarts at a later round, and ECO_HINTS seeds round 1 with lists that an
# earlier run on the same base named.
eco-route: $(ECO_DIR)/7_eco.odb

$(ECO_DIR)/7_eco.odb: eco/eco_route.sh eco/eco_hold.py eco/eco_splice.py eco/eco_check.py \
    $(if $(ECO_HINTS),$(wildcard $(ECO_HINTS)/*.txt)) $(ECO_DIR)/eco_global.odb $(ECO_START) flow/settings.tcl
	sh eco/eco_route.sh $(ECO_NAME) $(ECO_DIR) $(ECO_START) $(ECO_ROUNDS) $(ECO_FIRST_ROUND) $(ECO_HINTS)

# Prove that the splice stops on a copy that differs from the held route's
# wire: a copier that drops the patches runs on the real databases in a
# folder of its own. Then prove that it stops on a rerouted wire outside the
# box of the guides, with a box 20 um narrower on every side.
check-eco-splice-bad: eco/eco_splice.py tests/cases/eco_splice_no_patches.patch \
    tests/cases/eco_splice_small_box.patch $(ECO_DIR)/7_eco.odb
	rm -rf $(ECO_DIR)/bad_splice
	mkdir -p $(ECO_DIR)/bad_splice/reports
	ln -s $(abspath $(ECO_DIR))/eco_global.odb $(abspath $(ECO_DIR))/eco_held.odb $(ECO_DIR)/bad_splice/
	cp $(ECO_DIR)/reports/eco_routed_nets.txt $(ECO_DIR)/bad_splice/reports/
	cp eco/eco_splice.py $(ECO_DIR)/bad_splice/
	patch --batch --fuzz=0 $(ECO_DIR)/bad_splice/eco_splice.py tests/cases/eco_splice_no_patches.patch
	@echo "== splicing with a copier that drops the patches"
	if ECO_DIR=$(ECO_DIR)/bad_splice openroad -python -exit $(ECO_DIR)/bad_splice/eco_splice.py \
	    > $(ECO_DIR)/bad_splice/splice.log 2>&1; then \
	  echo "the splice passed a copy without the patches"; exit 1; fi
	grep '^eco_splice: FAIL, the copy of .* has [0-9]* codes' $(ECO_DIR)/bad_splice/splice.log
	test ! -e $(ECO_DIR)/bad_splice/7_eco.odb
	cp eco/eco_splice.py $(ECO_DIR)/bad_splice/
	patch --batch --fuzz=0 $(ECO_DIR)/bad_splice/eco_splice.py tests/cases/eco_splice_small_box.patch
	@echo "== splicing with a box 20 um narrower on every side"
	if ECO_DIR=$(ECO_DIR)/bad_splice openroad -python -exit $(ECO_DIR)/bad_splice/eco_splice.py \
	    > $(ECO_DIR)/bad_splice/splice_box.log 2>&1; then \
	  echo "the splice passed a wire outside the box"; exit 1; fi
	grep '^eco_splice: FAIL, a wire point of .* lies outside the box of the guides' $(ECO_DIR)/bad_splice/splice_box.log
	test ! -e $(ECO_DIR)/bad_splice/7_eco.odb
	@echo "the splice stops on a copy that differs from its source and on a wire outside its box, as it must"

# Prove that the held route stops when a shown net's fixed route is not as
# it was, and that it holds a shown net as special and stops when the router
# stops with DRT-1231 on that net's pin. Both bad copies skip the route
# itself and run on round 1's inputs. The shown nets are those of ECO_HINTS,
# or else one held net that the bad copy picks.
check-eco-hold-bad: eco/eco_hold.py tests/cases/eco_hold_fixed_route_taken.patch \
    tests/cases/eco_hold_no_access.patch $(ECO_DIR)/eco_global.odb
	rm -rf $(ECO_DIR)/bad_hold
	mkdir -p $(ECO_DIR)/bad_hold/reports
	ln -s $(abspath $(ECO_DIR))/eco_global.odb $(abspath $(ECO_DIR))/eco_global.def $(ECO_DIR)/bad_hold/
	cp $(ECO_DIR)/reports/eco_nets.txt $(ECO_DIR)/bad_hold/reports/
	$(if $(ECO_HINTS),grep -v '^#' $(ECO_HINTS)/eco_shown_nets.txt > $(ECO_DIR)/bad_hold/reports/eco_shown_nets.txt || true)
	cp eco/eco_hold.py $(ECO_DIR)/bad_hold/
	patch --batch --fuzz=0 $(ECO_DIR)/bad_hold/eco_hold.py tests/cases/eco_hold_fixed_route_taken.patch
	@echo "== holding with a shown net's fixed route taken away"
	if ECO_NAME=$(ECO_NAME) ECO_DIR=$(ECO_DIR)/bad_hold openroad -python -exit $(ECO_DIR)/bad_hold/eco_hold.py \
	    > $(ECO_DIR)/bad_hold/taken.log 2>&1; then \
	  echo "the held route passed a fixed route that was taken away"; exit 1; fi
	grep '^eco_hold: FAIL, detailed routing changed the fixed route of ' $(ECO_DIR)/bad_hold/taken.log
	test ! -e $(ECO_DIR)/bad_hold/eco_held.odb
	cp eco/eco_hold.py $(ECO_DIR)/bad_hold/
	patch --batch --fuzz=0 $(ECO_DIR)/bad_hold/eco_hold.py tests/cases/eco_hold_no_access.patch
	@echo "== holding with a stop on a shown net's pin without access point"
	if ECO_NAME=$(ECO_NAME) ECO_DIR=$(ECO_DIR)/bad_hold openroad -python -exit $(ECO_DIR)/bad_hold/eco_hold.py \
	    > $(ECO_DIR)/bad_hold/access.log 2>&1; then \
	  echo "the held route passed a stop on a pin without access point"; exit 1; fi
	grep '^eco_hold: FAIL, detailed routing stopped on pin .* without access point, with 1 more nets held as special' \
	  $(ECO_DIR)/bad_hold/access.log
	net=$$(sed -n 's/^eco_hold: FAIL, .* held as special (\(.*\))$$/\1/p' $(ECO_DIR)/bad_hold/access.log); \
	  test -n "$$net" && grep -qxF "$$net" $(ECO_DIR)/bad_hold/reports/eco_special_nets.txt
	@echo "== eco/eco_route.sh takes this stop for one that a next round can clear"
	grep -q 'eco_hold: FAIL, detailed routing .*, with [0-9]* more' $(ECO_DIR)/bad_hold/access.log
	test ! -e $(ECO_DIR)/bad_hold/eco_held.odb
	@echo "the held route stops on a changed fixed route and holds a net without access point as special, as it must"

# Fill, write and stream the changed design with the base's finishing stage
eco-build: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: flow/8_finish.tcl flow/stream_gds.py $(ECO_DIR)/7_eco.odb $(FLOW_COMMON) $(CONSTRAINTS)
	$(call run_stage_in,$(ECO_DIR)/logs,eco_finish,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/8_finish.tcl)

# Write the hand-off views of the changed design
eco-views: $(ECO_DIR)/views/brx_slow.lib $(ECO_DIR)/views/brx_fast.lib \
    $(ECO_DIR)/views/brx_lane_slow.rpt $(ECO_DIR)/views/brx_lane_fast.rpt

$(ECO_DIR)/views/brx_lane_%.rpt: scripts/lane_report.tcl $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/views
	BUILD_DIR=$(ECO_DIR) ODB=$(ECO_DIR)/final.odb SPEF=$(ECO_DIR)/final.spef CORNER=$* OUT=$@ \
	  $(OPENROAD) scripts/lane_report.tcl > $(ECO_DIR)/views/brx_lane_$*.log 2>&1 \
	  || { tail -n 5 $(ECO_DIR)/views/brx_lane_$*.log; rm -f $@; exit 1; }
	test -s $@

$(ECO_DIR)/views/brx_%.lib: flow/9_views.tcl $(ECO_DIR)/final.gds $(FLOW_COMMON) $(CONSTRAINTS) constraints/brx_shift.sdc
	$(call run_stage_in,$(ECO_DIR)/logs,eco_views_$*,BUILD_DIR=$(ECO_DIR) CORNER=$* $(OPENROAD) flow/9_views.tcl)

# Sign off the changed design against its own configuration
# The scan chains are the base's, so the scan simulation reads the base's
# stitching report.
signoff-eco: $(ECO_DIR)/final.gds eco-views $(ECO_CONFIG)
	@mkdir -p $(ECO_DIR)/reports
	cp $(BUILD_DIR)/reports/5_scan_chains.rpt $(ECO_DIR)/reports/
	$(call signoff_run,$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_DIR))

# Draw the changed area, with the new cells highlighted
# An error that the script does not catch leaves the GUI waiting, so the
# session has a time limit, and only its pass line and both pictures count.
picture-eco: $(ECO_DIR)/final.gds eco/eco_picture.tcl
	@mkdir -p $(ECO_DIR)/reports
	rm -f $(ECO_DIR)/reports/eco_area.png $(ECO_DIR)/reports/eco_zoom.png
	BUILD_DIR=$(ECO_DIR) ECO_NAME=$(ECO_NAME) timeout 3600 openroad -gui -no_init eco/eco_picture.tcl \
	  > $(ECO_DIR)/reports/eco_picture.log 2>&1 || true
	grep '^eco_picture: ' $(ECO_DIR)/reports/eco_picture.log
	grep -q '^eco_picture: PASS' $(ECO_DIR)/reports/eco_picture.log
	test -s $(ECO_DIR)/reports/eco_area.png && test -s $(ECO_DIR)/reports/eco_zoom.png
	convert $(ECO_DIR)/reports/eco_area.png -resize 800x -colors 64 $(ECO_PICTURE)_area.png
	convert $(ECO_DIR)/reports/eco_zoom.png -resize 800x -colors 64 $(ECO_PICTURE)_zoom.png
