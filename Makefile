NUM_CORES ?= 4
THREADS ?= 8
BUILD ?= build/hpe
RTL := rtl/hpe_pkg.sv $(sort $(filter-out rtl/hpe_pkg.sv,$(wildcard rtl/*.sv)))
SEED ?= 1
TEST ?= workload

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: b1-cases-on-a0 b1-cases-on-a0-bad m1-vias m1-vias-bad extraction-agreement extraction-agreement-before b1-picture bench-b1 b1 b1-gds b1-views b1-src b1-synth b1-sim b1-bench-on-a0 spare-reach spare-reach-bad spares-picture synth floorplan place cts route gds views signoff pictures check-floorplan check-floorplan-bad \
  equivalence equivalence-placed equivalence-routed equivalence-b0 equivalence-b1 b0 b0-gds b0-views cell-classes cell-classes-bad eco-report eco-report-bad pictures-route b0-picture worst-paths sim versions model bench mutants early check-slvt check-slvt-bad \
 reset-x num-cores flow-table-tests ci scan-shift scan-shift-bad clock-report clock-report-bad check-route check-route-bad power-sources FORCE

# STAGES
synth: $(BUILD)/synth/hpe.v
floorplan: $(BUILD)/floorplan/hpe.odb
place: $(BUILD)/place/hpe.odb
cts: $(BUILD)/cts/hpe.odb
route: $(BUILD)/route/hpe.odb

# Whole sign-off runs of the three revisions and the own scripts, from the
# GDS and the views. SIGNOFF_FLAGS takes --record, which writes the figures to
# runs/signoff.csv, and --release, which applies the release bars. The
# sign-off runs may take more jobs (SIGNOFF_JOBS) than the layout's threads.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff: gds views b0-gds b0-views b1-gds b1-views b1-synth
	bash scripts/signoff.sh $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# CONTENT STAMPS
# Each stage keeps the checksums of its inputs and settings in a stamp that
# is rewritten only when they change, so stages rerun on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stages depend on the command lines of the tools, not on the rest of their
# make include.
SYNTH_COMMAND := $(shell printf '%s' '$(value synthesize)' | sha256sum | cut -c1-16)
LAYOUT_COMMAND := $(shell printf '%s' '$(value layout)' | sha256sum | cut -c1-16)

FLOOR_SCRIPTS = flow/settings.tcl flow/kit.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl
PLACE_SCRIPTS = flow/settings.tcl flow/kit.tcl flow/scan.tcl flow/spares.tcl flow/place.tcl flow/pins.tcl
CTS_SCRIPTS = tools/layout_options.tcl flow/settings.tcl flow/kit.tcl flow/scan.tcl flow/spares.tcl flow/cts.tcl
ROUTE_SCRIPTS = tools/layout_options.tcl flow/settings.tcl flow/kit.tcl flow/spares.tcl flow/extract.tcl flow/extract_def.tcl flow/route.tcl

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) constraints/hpe_func.sdc tools/synth.tcl,NUM_CORES=$(NUM_CORES) $(SYNTH_COMMAND))

$(BUILD)/synth/hpe.v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D))

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/hpe.v FORCE
	$(call stamp,$< constraints/hpe_func.sdc $(FLOOR_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/floorplan/hpe.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,floorplan)

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/hpe.odb FORCE
	$(call stamp,$< constraints/hpe_func.sdc $(PLACE_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/place/hpe.odb: $(BUILD)/place/inputs.sha
	$(call layout,place)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/hpe.odb FORCE
	$(call stamp,$< constraints/hpe_func.sdc $(CTS_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/cts/hpe.odb: $(BUILD)/cts/inputs.sha
	$(call layout,cts)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/hpe.odb FORCE
	$(call stamp,$< constraints/hpe_func.sdc $(ROUTE_SCRIPTS),$(LAYOUT_COMMAND))

# The routed DEF's parasitics, from OpenROAD's extraction as sign-off makes
# it, for the views, the change orders and the own timing scripts
EXTRACT = openroad -no_splash -no_init -threads 1 -exit flow/extract_def.tcl

$(BUILD)/route/hpe.odb: $(BUILD)/route/inputs.sha
	$(call layout,route)
	EXTRACT_DEF=$(BUILD)/route/hpe.def EXTRACT_SPEF=$(BUILD)/route/hpe.spef $(EXTRACT) > $(BUILD)/route/extract.log 2>&1

# GDS
# The routed DEF is streamed in KLayout with the kit's layer map and cell
# layouts. The memories have no layout in the kit and stay empty cells, as in
# its own flow, and gds.log names them. Any other cell without a layout, or a
# via of the DEF missing from the GDS, fails the step.
gds: $(BUILD)/final/hpe.gds

$(BUILD)/final/inputs.sha: $(BUILD)/route/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/route/hpe.def flow/gds.py)

$(BUILD)/final/hpe.gds: $(BUILD)/final/inputs.sha
	cp $(BUILD)/route/hpe.def $(@D)/hpe.def
	klayout -zz -r flow/gds.py -rd design=hpe -rd def_file=$(@D)/hpe.def -rd gds_file=$@ > $(@D)/gds.log 2>&1

# VIEWS
# Abstract LEF, netlist without fill, SDC, and a Liberty model for each of the
# kit's SS, TT and FF corners. Each model is written in a session that loads
# its corner alone (VIEW_CORNER), because with several corners loaded the fast
# model takes the slow corner's figures. The models are made from the function
# constraints without set_driving_cell. Parasitics are the routed run's one
# extraction (route/hpe.spef, from rcx_patterns.rules), read at every corner.
# The memories' typical Liberty stands in all three. The SPEF is copied last,
# so that it marks a complete set.
VIEW_CORNERS = SS TT FF
VIEWS_SCRIPTS = flow/settings.tcl flow/kit.tcl flow/views.tcl

views: $(BUILD)/views/hpe.spef

$(BUILD)/views/inputs.sha: $(BUILD)/route/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/route/hpe.spef constraints/hpe_func.sdc $(VIEWS_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/views/hpe.spef: $(BUILD)/views/inputs.sha
	VIEW_CORNER=none $(call layout,views)
	mv $(@D)/views.log $(@D)/views_none.log
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(call layout,views) && mv $(@D)/views.log $(@D)/views_$(corner).log && ) true
	cp $(BUILD)/route/hpe.spef $@

# SECOND REVISION
# The hold and slew change order on the first revision's routed database
# (eco/b0.tcl), with its own GDS, views and netlist under $(BUILD)/b0.
B0_SCRIPTS = tools/layout_options.tcl flow/settings.tcl flow/kit.tcl flow/spares.tcl flow/extract_def.tcl eco/margins.tcl eco/settings.tcl eco/b0.tcl eco/hpe_b0.sdc

b0: $(BUILD)/b0/hpe.odb
b0-gds: $(BUILD)/b0/hpe.gds
b0-views: $(BUILD)/b0/views/hpe.spef

$(BUILD)/b0/inputs.sha: $(BUILD)/route/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/route/hpe.spef constraints/hpe_func.sdc $(B0_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/b0/hpe.odb: $(BUILD)/b0/inputs.sha
	$(call layout_script,eco/b0.tcl,$(BUILD)/b0/b0.log)
	EXTRACT_DEF=$(BUILD)/b0/hpe.def EXTRACT_SPEF=$(BUILD)/b0/hpe.spef $(EXTRACT) > $(BUILD)/b0/extract.log 2>&1
	MARGINS_DB=$(BUILD)/b0/hpe.odb MARGINS_SPEF=$(BUILD)/b0/hpe.spef MARGINS_LABEL=b0 MARGINS_OUT=$(BUILD)/b0 \
	  $(call layout_script,eco/margins.tcl,$(BUILD)/b0/margins.log)
	grep -h "^b0" $(BUILD)/b0/b0.log $(BUILD)/b0/margins.log

$(BUILD)/b0/hpe.gds: $(BUILD)/b0/hpe.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=hpe -rd def_file=$(BUILD)/b0/hpe.def -rd gds_file=$@ > $(@D)/gds.log 2>&1

$(BUILD)/b0/views/inputs.sha: $(BUILD)/b0/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/b0/hpe.spef eco/hpe_b0.sdc constraints/hpe_func.sdc $(VIEWS_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/b0/views/hpe.spef: $(BUILD)/b0/views/inputs.sha
	mkdir -p $(@D)/logs
	VIEW_REVISION=b0 VIEW_CORNER=none $(call layout_script,flow/views.tcl,$(@D)/logs/views_none.log)
	$(foreach corner,$(VIEW_CORNERS),VIEW_REVISION=b0 VIEW_CORNER=$(corner) $(call layout_script,flow/views.tcl,$(@D)/logs/views_$(corner).log) && ) true
	cp $(BUILD)/b0/hpe.spef $@

# THIRD REVISION
# A change of function in metal on the second revision's routed database.
# The RTL, bench and model stay as they are, and B1's differences are
# patches that are applied to copies under $(B1_SRC), which
# eco/hpe_b1_design.json names.
B1_SRC = $(BUILD)/b1/src
B1_RTL = $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(RTL))
B1_BENCH = $(patsubst %,$(B1_SRC)/%,$(BENCH))

b1-src: $(B1_SRC)/patched

# The copies are made again only when the frozen files or the patches
# change, so that runs beside each other read the same copies.
$(B1_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(BENCH) eco/b1_rtl.patch eco/b1_bench.patch)

$(B1_SRC)/patched: $(B1_SRC)/inputs.sha
	rm -rf $(B1_SRC)/rtl $(B1_SRC)/tb $(B1_SRC)/model
	cp -r rtl tb model $(B1_SRC)/
	patch -s -p1 -d $(B1_SRC) < eco/b1_rtl.patch
	patch -s -p1 -d $(B1_SRC) < eco/b1_bench.patch
	touch $@

# B1's patched RTL, synthesized as the first revision's is, for the
# equivalence of its change order
B1_SYNTH_COMMAND := $(shell printf '%s' '$(value synthesize_files)' | sha256sum | cut -c1-16)

b1-synth: $(BUILD)/b1/synth/hpe.v

$(BUILD)/b1/synth/inputs.sha: $(B1_SRC)/patched FORCE
	$(call stamp,$(B1_RTL) constraints/hpe_func.sdc tools/synth.tcl,NUM_CORES=$(NUM_CORES) $(B1_SYNTH_COMMAND))

$(BUILD)/b1/synth/hpe.v: $(BUILD)/b1/synth/inputs.sha
	$(call synthesize_files,$(@D),$(B1_RTL))

# The change order on the second revision's routed database (eco/b1.tcl),
# with its own GDS, views and netlist under $(BUILD)/b1
B1_SCRIPTS = tools/layout_options.tcl flow/settings.tcl flow/kit.tcl flow/spares.tcl \
  eco/b1_settings.tcl eco/b1_patch.tcl eco/b1.tcl eco/b1_route.tcl eco/b1_wires.py eco/b1_final.tcl \
  flow/extract_def.tcl eco/margins.tcl eco/hpe_b0.sdc

b1: $(BUILD)/b1/hpe.odb
b1-gds: $(BUILD)/b1/hpe.gds
b1-views: $(BUILD)/b1/views/hpe.spef

$(BUILD)/b1/inputs.sha: $(BUILD)/b0/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/b0/hpe.spef constraints/hpe_func.sdc $(B1_SCRIPTS),$(LAYOUT_COMMAND))

# The order connects the spares and writes the patched layout. A scratch
# session routes the changed nets with every other wire held, and their
# routes are spliced into the patched layout, which OpenROAD extracts and a
# last session times.
B1_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(BUILD)/b1/hpe.odb: $(BUILD)/b1/inputs.sha
	$(call layout_script,eco/b1.tcl,$(BUILD)/b1/b1.log)
	python3 eco/b1_wires.py hold $(BUILD)/b1/patched.def $(BUILD)/b1/reroute.txt $(BUILD)/b1/branches.tsv \
	  $(B1_TECH_LEF) $(BUILD)/b1/scratch.def
	$(call layout_script,eco/b1_route.tcl,$(BUILD)/b1/route.log)
	python3 eco/b1_wires.py splice $(BUILD)/b1/patched.def $(BUILD)/b1/scratch_routed.def $(BUILD)/b1/branches.tsv \
	  $(BUILD)/b1/hpe.def
	$(call layout_script,eco/b1_final.tcl,$(BUILD)/b1/final.log)
	EXTRACT_DEF=$(BUILD)/b1/hpe.def EXTRACT_SPEF=$(BUILD)/b1/hpe.spef $(EXTRACT) > $(BUILD)/b1/extract.log 2>&1
	MARGINS_DB=$(BUILD)/b1/hpe.odb MARGINS_SPEF=$(BUILD)/b1/hpe.spef MARGINS_LABEL=b1 MARGINS_OUT=$(BUILD)/b1 \
	  $(call layout_script,eco/margins.tcl,$(BUILD)/b1/margins.log)
	grep -h "^b1" $(BUILD)/b1/b1.log $(BUILD)/b1/route.log $(BUILD)/b1/margins.log | grep -v "^b1: net "

$(BUILD)/b1/hpe.gds: $(BUILD)/b1/hpe.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=hpe -rd def_file=$(BUILD)/b1/hpe.def -rd gds_file=$@ > $(@D)/gds.log 2>&1

$(BUILD)/b1/views/inputs.sha: $(BUILD)/b1/hpe.odb FORCE
	$(call stamp,$< $(BUILD)/b1/hpe.spef eco/hpe_b0.sdc constraints/hpe_func.sdc $(VIEWS_SCRIPTS),$(LAYOUT_COMMAND))

$(BUILD)/b1/views/hpe.spef: $(BUILD)/b1/views/inputs.sha
	mkdir -p $(@D)/logs
	VIEW_REVISION=b1 VIEW_CORNER=none $(call layout_script,flow/views.tcl,$(@D)/logs/views_none.log)
	$(foreach corner,$(VIEW_CORNERS),VIEW_REVISION=b1 VIEW_CORNER=$(corner) $(call layout_script,flow/views.tcl,$(@D)/logs/views_$(corner).log) && ) true
	cp $(BUILD)/b1/hpe.spef $@

b1-sim: $(B1_SRC)/patched
	mkdir -p $(BUILD)/b1/sim
	printf '%s\n' $(B1_RTL) $(MODELS) $(B1_BENCH) > $(BUILD)/b1/sim/files.f
	$(call simulate,$(BUILD)/b1/sim/files.f,hpe_tb,$(SEED),+test=$(TEST),$(BUILD)/b1/sim/$(TEST).log)

# B1's bench on the first revision's RTL, where its new cases must fail
b1-bench-on-a0: $(B1_SRC)/patched
	mkdir -p $(BUILD)/b1/sim_a0
	printf '%s\n' $(RTL) $(MODELS) $(B1_BENCH) > $(BUILD)/b1/sim_a0/files.f
	$(call simulate,$(BUILD)/b1/sim_a0/files.f,hpe_tb,$(SEED),+test=$(TEST),$(BUILD)/b1/sim_a0/$(TEST).log)

# Each new case of B1's skip_parse run on the first revision's RTL, with the
# version that it has (+version=1): every case must fail there, and the
# failure that each reports is listed.
# b1-cases-on-a0-bad runs them on B1's own RTL, where they pass, so the
# check must fail.
B1_CASES = version read_back parse_errors between_headers in_flight clk_reset
CASES_RTL ?= $(RTL)
CASES_VERSION ?= 1
CASES_DIR ?= $(BUILD)/b1/cases_a0

b1-cases-on-a0: $(B1_SRC)/patched
	mkdir -p $(CASES_DIR)
	printf '%s\n' $(CASES_RTL) $(MODELS) $(B1_BENCH) > $(CASES_DIR)/files.f
	$(foreach case,$(B1_CASES),$(call simulate,$(CASES_DIR)/files.f,hpe_tb,1,+test=skip_parse +case=$(case) +version=$(CASES_VERSION),$(CASES_DIR)/$(case).log) ; ) true
	@failed=0; for case in $(B1_CASES); do \
	  if grep -q "BENCH PASS" $(CASES_DIR)/$$case.log || ! grep -q "FAIL\|ERROR\|Error" $(CASES_DIR)/$$case.log; then \
	    echo "FAIL b1 cases on A0: $$case did not fail"; failed=1; \
	  else echo "$$case fails: $$(grep -m1 "FAIL\|ERROR\|Error" $(CASES_DIR)/$$case.log)"; fi; \
	done; test $$failed -eq 0 && echo "PASS b1 cases on A0: all $(words $(B1_CASES)) cases fail on A0's RTL"

b1-cases-on-a0-bad: $(B1_SRC)/patched
	! $(MAKE) --no-print-directory b1-cases-on-a0 CASES_RTL="$(B1_RTL)" CASES_VERSION=2 CASES_DIR=$(BUILD)/b1/cases_b1 > $(BUILD)/b1/cases_bad.log 2>&1
	test "$$(grep -c '^FAIL b1 cases on A0: .* did not fail' $(BUILD)/b1/cases_bad.log)" -eq $(words $(B1_CASES))
	grep "^FAIL" $(BUILD)/b1/cases_bad.log

# PICTURES
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_settings -no_init

pictures: $(BUILD)/place/hpe.odb
	PICTURE_KIND=floorplan PICTURE_DEF=$(BUILD)/floorplan/hpe.def PICTURE_STEM=$(abspath $(BUILD))/floorplan \
	  $(OPENROAD_GUI) flow/pictures.tcl > $(BUILD)/pictures.log 2>&1
	PICTURE_KIND=place PICTURE_DEF=$(BUILD)/place/hpe.def PICTURE_STEM=$(abspath $(BUILD))/place \
	  $(OPENROAD_GUI) flow/pictures.tcl >> $(BUILD)/pictures.log 2>&1
	for picture in floorplan place; do convert $(BUILD)/$$picture.png -resize 900x -colors 32 PNG8:$(BUILD)/$$picture.png; done

# The routed layout, its last global route's congestion, its clock tree, and
# the cells that the second revision changed
pictures-route: $(BUILD)/route/hpe.odb
	PICTURE_KIND=route PICTURE_DEF=$(BUILD)/route/hpe.def PICTURE_STEM=$(abspath $(BUILD))/layout \
	  $(OPENROAD_GUI) flow/pictures.tcl > $(BUILD)/pictures_route.log 2>&1
	PICTURE_KIND=congestion PICTURE_DEF=$(BUILD)/route/hpe.def PICTURE_MARKERS=$(abspath $(BUILD))/route/congestion.rpt \
	  PICTURE_STEM=$(abspath $(BUILD))/congestion $(OPENROAD_GUI) flow/pictures.tcl >> $(BUILD)/pictures_route.log 2>&1
	PICTURE_KIND=clock PICTURE_DEF=$(BUILD)/route/hpe.def PICTURE_STEM=$(abspath $(BUILD))/clock_tree \
	  $(OPENROAD_GUI) flow/pictures.tcl >> $(BUILD)/pictures_route.log 2>&1
	for picture in layout congestion clock_tree; do convert $(BUILD)/$$picture.png -resize 900x -colors 32 PNG8:$(BUILD)/$$picture.png; done

spares-picture: $(BUILD)/route/hpe.odb
	PICTURE_KIND=spares PICTURE_DEF=$(BUILD)/route/hpe.def PICTURE_STEM=$(abspath $(BUILD))/spares \
	  $(OPENROAD_GUI) flow/pictures.tcl > $(BUILD)/pictures_spares.log 2>&1
	convert $(BUILD)/spares.png -resize 900x -colors 32 PNG8:$(BUILD)/spares.png

b0-picture: $(BUILD)/b0/hpe.odb
	python3 scripts/changed_cells.py $(BUILD)/route/hpe.def $(BUILD)/b0/hpe.def $(BUILD)/b0/changed.rpt
	PICTURE_KIND=changes PICTURE_DEF=$(BUILD)/b0/hpe.def PICTURE_MARKERS=$(abspath $(BUILD))/b0/changed.rpt \
	  PICTURE_STEM=$(abspath $(BUILD))/b0/changes $(OPENROAD_GUI) flow/pictures.tcl > $(BUILD)/b0/pictures.log 2>&1
	convert $(BUILD)/b0/changes.png -resize 900x -colors 32 PNG8:$(BUILD)/b0/changes.png

# The nets that B1's order routes again and the spares that it uses
b1-picture: $(BUILD)/b1/hpe.odb
	cut -f1 $(BUILD)/b1/branches.tsv | cat $(BUILD)/b1/reroute.txt - | sed '/^$$/d' > $(BUILD)/b1/picture_nets.txt
	sed -n 's/^b1: spare \([^ ]*\) (.*) is .*$$/\1/p' $(BUILD)/b1/b1.log > $(BUILD)/b1/picture_insts.txt
	PICTURE_KIND=nets PICTURE_DEF=$(BUILD)/b1/hpe.def PICTURE_NETS=$(abspath $(BUILD))/b1/picture_nets.txt \
	  PICTURE_INSTS=$(abspath $(BUILD))/b1/picture_insts.txt PICTURE_STEM=$(abspath $(BUILD))/b1/changes \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_settings -no_init flow/pictures.tcl > $(BUILD)/b1/pictures.log 2>&1
	convert $(BUILD)/b1/changes.png -resize 900x -colors 32 PNG8:$(BUILD)/b1/changes.png

# WORST PATHS
# Five worst setup ends at SS in func, five worst hold ends at FF in each
# mode, the port groups' margins and the worst transition, on the parasitics
# of a whole sign-off run (PATHS_RUN, by default the first revision's).
PATHS_RUN ?= build/signoff/hpe
PATHS_DATABASE ?= $(BUILD)/route/hpe.odb
PATHS_DIR ?= $(BUILD)/paths
PATHS_EXTRA ?=

worst-paths:
	mkdir -p $(PATHS_DIR)
	$(foreach run,func:SS:slow:setup func:FF:fast:hold shift:FF:fast:hold,\
	  PATHS_DB=$(PATHS_DATABASE) PATHS_SPEF=$(PATHS_RUN)/parasitics/$(word 2,$(subst :, ,$(run))).spef \
	  PATHS_MODE=$(word 1,$(subst :, ,$(run))) PATHS_CORNER=$(word 3,$(subst :, ,$(run))) \
	  PATHS_CHECKS=$(word 4,$(subst :, ,$(run))) PATHS_EXTRA_SDC=$(PATHS_EXTRA) \
	  PATHS_OUT=$(PATHS_DIR)/$(subst :,_,$(run)).tsv \
	  $(call layout_script,scripts/worst_paths.tcl,$(PATHS_DIR)/$(subst :,_,$(run)).log) && ) true
	cat $(PATHS_DIR)/*.tsv

# CHECKS
CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/hpe.odb
	CHECK_DEF=$(BUILD)/place/hpe.def $(CHECK_FLOORPLAN)

# A small floorplan with a memory turned R180 and the ingress and egress pins
# on swapped edges must fail on both.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! CHECK_DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN) > $(BUILD)/check_bad.log 2>&1
	@grep -q "^FAIL macros: .* orientation: R180" $(BUILD)/check_bad.log
	@grep -q "^FAIL pins: in_tvalid side" $(BUILD)/check_bad.log
	@grep -q "^FAIL pins: out_tvalid side" $(BUILD)/check_bad.log
	@grep "^FAIL" $(BUILD)/check_bad.log

# EQUIVALENCE
equivalence: $(BUILD)/synth/hpe.v
	$(call equivalence,$(realpath $(BUILD))/equivalence,$(abspath $(BUILD)/synth/hpe.v),$(abspath $(BUILD)/synth/hints))

# SIMULATION
MODELS = $(wildcard macros/*.v) $(wildcard tests/models/*.v)
BENCH = model/hpe_model_pkg.sv tb/hpe_tb_pkg.sv tb/hpe_tb_ring.sv tb/hpe_tb.sv

# The placed netlist carries the stitched chains: its scan outputs are taken
# off both sides and scan_en is held low.
equivalence-placed: $(BUILD)/place/hpe.odb
	mkdir -p $(BUILD)/equivalence_placed
	python3 scripts/drop_scan_outputs.py $(BUILD)/place/hpe.v $(BUILD)/equivalence_placed/net.v
	$(call equivalence,$(realpath $(BUILD))/equivalence_placed/work,$(abspath $(BUILD)/equivalence_placed/net.v),$(abspath $(BUILD)/synth/hints),--remove-port scan_out)

# The routed netlists of both revisions, the same way
equivalence-b0: $(BUILD)/b0/hpe.odb
	mkdir -p $(BUILD)/equivalence_b0
	python3 scripts/drop_scan_outputs.py $(BUILD)/b0/hpe.v $(BUILD)/equivalence_b0/net.v
	$(call equivalence,$(realpath $(BUILD))/equivalence_b0/work,$(abspath $(BUILD)/equivalence_b0/net.v),$(abspath $(BUILD)/synth/hints),--remove-port scan_out)

# The third revision's netlist against its patched RTL, with the hints of
# that RTL's synthesis. The checker pairs registers by the nets that they
# drive, and the patched RTL's synthesis numbers its nets apart from the
# first one's, whose names the netlist keeps, so the netlist's register
# outputs take the patched synthesis's names first.
equivalence-b1: $(BUILD)/b1/hpe.odb $(BUILD)/b1/synth/hpe.v
	mkdir -p $(BUILD)/equivalence_b1
	python3 scripts/drop_scan_outputs.py $(BUILD)/b1/hpe.v $(BUILD)/equivalence_b1/scan_free.v
	python3 scripts/match_register_nets.py $(BUILD)/b1/synth/hpe.v $(BUILD)/equivalence_b1/scan_free.v \
	  $(BUILD)/equivalence_b1/net.v
	$(call equivalence,$(realpath $(BUILD))/equivalence_b1/work,$(abspath $(BUILD)/equivalence_b1/net.v),$(abspath $(BUILD)/b1/synth/hints),--remove-port scan_out,$(B1_RTL))

equivalence-routed: $(BUILD)/route/hpe.odb
	mkdir -p $(BUILD)/equivalence_routed
	python3 scripts/drop_scan_outputs.py $(BUILD)/route/hpe.v $(BUILD)/equivalence_routed/net.v
	$(call equivalence,$(realpath $(BUILD))/equivalence_routed/work,$(abspath $(BUILD)/equivalence_routed/net.v),$(abspath $(BUILD)/synth/hints),--remove-port scan_out)

sim:
	mkdir -p $(BUILD)/sim
	printf '%s\n' $(RTL) $(MODELS) $(BENCH) > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,hpe_tb,$(SEED),+test=$(TEST),$(BUILD)/sim/$(TEST).log)

# SCAN SHIFT
# Every chain of a layout netlist is traced and then flushed in shift mode.
NETLIST ?= $(BUILD)/route/hpe.v
SCAN_SHIFT ?= $(BUILD)/scan_shift
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(foreach vt,R L SL,$(SCAN_SHIFT)/cells_$(vt).v)
SCAN_BENCH = tests/scan_shift/hpe_scan_shift_tb.sv

# The kit models every cell as RVT only, so each threshold gets a renamed copy,
# less the clock gate that the project models itself. The scan flops get 50 ps
# from clock to QN. Without it, a simulator may let a flop deep in the clock
# tree take its neighbour's new value, and a chain would look one stage short.
$(SCAN_SHIFT)/cells_%.v: $(wildcard $(CELL_MODELS)/*.v)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
	  -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $@

scan-shift: $(NETLIST) $(SCAN_CELLS)
	python3 scripts/scan_chains.py $(NETLIST) $(SCAN_SHIFT)/hpe_scan_chains_pkg.sv
	printf '%s\n' $(SCAN_CELLS) $(MODELS) $(NETLIST) $(SCAN_SHIFT)/hpe_scan_chains_pkg.sv $(SCAN_BENCH) > $(SCAN_SHIFT)/files.f
	$(call simulate,$(SCAN_SHIFT)/files.f,hpe_scan_shift_tb,$(SEED),$(GATE_OPTIONS),$(SCAN_SHIFT)/run.log)
	grep "^PASS chain\|^FAIL chain\|^SCAN SHIFT" $(SCAN_SHIFT)/run.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT)/run.log

# One flop of the placed netlist loses its stitch (tests/cases/scan_shift_bad.sed).
# The trace must stop at it, and the shift, with the chains of the good netlist,
# must fail on one chain.
scan-shift-bad: $(BUILD)/place/hpe.v $(SCAN_CELLS)
	mkdir -p $(SCAN_SHIFT)/bad
	sed -f tests/cases/scan_shift_bad.sed $< > $(SCAN_SHIFT)/bad/hpe.v
	! cmp -s $< $(SCAN_SHIFT)/bad/hpe.v
	! python3 scripts/scan_chains.py $(SCAN_SHIFT)/bad/hpe.v > $(SCAN_SHIFT)/bad/chains.log
	grep "^FAIL scan chains: chain [0-7] stops after [0-9]* flops" $(SCAN_SHIFT)/bad/chains.log
	python3 scripts/scan_chains.py $< $(SCAN_SHIFT)/bad/hpe_scan_chains_pkg.sv > /dev/null
	printf '%s\n' $(SCAN_CELLS) $(MODELS) $(SCAN_SHIFT)/bad/hpe.v $(SCAN_SHIFT)/bad/hpe_scan_chains_pkg.sv \
	  $(SCAN_BENCH) > $(SCAN_SHIFT)/bad/files.f
	! $(call simulate,$(SCAN_SHIFT)/bad/files.f,hpe_scan_shift_tb,$(SEED),$(GATE_OPTIONS),$(SCAN_SHIFT)/bad/run.log)
	! grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT)/bad/run.log
	test "$$(grep -c '^FAIL chain' $(SCAN_SHIFT)/bad/run.log)" -eq 1
	grep "^FAIL chain" $(SCAN_SHIFT)/bad/run.log

# VERSIONS
versions:
	@$(TOOL_VERSIONS)

# LOCK-PROTOCOL MODELS
# Outside CI: each model runs for a few minutes.
model:
	$(MAKE) -C murphi run

# SIGN-OFF GROUPS FOR CI
bench:
	signoff run signoff/hpe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# B1's bench on its patched RTL and bench
bench-b1: $(B1_SRC)/patched
	signoff run signoff/hpe_b1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_b1

early: $(BUILD)/place/hpe.odb
	signoff run signoff/hpe.toml --early $(BUILD)/place/hpe.def --out build/signoff/early

# OWN CHECKS
check-slvt: $(BUILD)/route/hpe.odb
	python3 scripts/check_slvt.py $(BUILD)/route/hpe.def

check-slvt-bad:
	@! python3 scripts/check_slvt.py tests/cases/slvt_bad.def
	@python3 scripts/check_slvt.py tests/cases/slvt_bad.def | grep -q "^FAIL slvt: 2 of 3 cells"

# CLOCK REPORT
# Insertion delay at the port registers, the memories and all registers of
# each clock, one corner to a session.
ROUTED_CLOCKS = CLOCK_DB=$(BUILD)/route/hpe.odb CLOCK_SPEF=$(BUILD)/route/hpe.spef CLOCK_OUT=$(BUILD)/clock_report

clock-report: $(BUILD)/route/hpe.odb
	mkdir -p $(BUILD)/clock_report
	CLOCK_CORNER=slow $(ROUTED_CLOCKS) $(call layout_script,scripts/clock_report.tcl,$(BUILD)/clock_report/slow.log) \
	  || { grep "^FAIL" $(BUILD)/clock_report/slow.log; false; }
	CLOCK_CORNER=typical $(ROUTED_CLOCKS) $(call layout_script,scripts/clock_report.tcl,$(BUILD)/clock_report/typical.log) \
	  || { grep "^FAIL" $(BUILD)/clock_report/typical.log; false; }
	CLOCK_CORNER=fast $(ROUTED_CLOCKS) $(call layout_script,scripts/clock_report.tcl,$(BUILD)/clock_report/fast.log) \
	  || { grep "^FAIL" $(BUILD)/clock_report/fast.log; false; }
	grep -h "^PASS" $(BUILD)/clock_report/slow.log $(BUILD)/clock_report/typical.log $(BUILD)/clock_report/fast.log

# A skew bound of 1 ps on the placed tree and a missing SPEF must each fail.
clock-report-bad: $(BUILD)/cts/hpe.odb
	@mkdir -p $(BUILD)/clock_report_bad
	@! CLOCK_CORNER=slow CLOCK_MAX_SKEW=1 CLOCK_DB=$(BUILD)/cts/hpe.odb CLOCK_OUT=$(BUILD)/clock_report_bad \
	  $(call layout_script,scripts/clock_report.tcl,$(BUILD)/clock_report_bad/skew.log)
	@grep -q "^FAIL skew: clk port registers .* over 1 ps at slow" $(BUILD)/clock_report_bad/skew.log
	@! CLOCK_CORNER=slow CLOCK_DB=$(BUILD)/cts/hpe.odb CLOCK_SPEF=$(BUILD)/clock_report_bad/none.spef \
	  CLOCK_OUT=$(BUILD)/clock_report_bad $(call layout_script,scripts/clock_report.tcl,$(BUILD)/clock_report_bad/spef.log)
	@grep -q "^FAIL inputs: .*none.spef missing" $(BUILD)/clock_report_bad/spef.log
	@grep -h "^FAIL" $(BUILD)/clock_report_bad/skew.log $(BUILD)/clock_report_bad/spef.log

# Flow checks on the routed database: every endpoint constrained and every
# constraint matched in both modes, legal macros, connected supplies, routed
# nets, and router violations or negative slack only where signoff/pending
# lists them.
check-route: $(BUILD)/route/hpe.odb
	mkdir -p $(BUILD)/check_route
	CHECK_MODE=func $(call layout_script,scripts/check_route.tcl,$(BUILD)/check_route/func.log)
	CHECK_MODE=shift $(call layout_script,scripts/check_route.tcl,$(BUILD)/check_route/shift.log)
	python3 scripts/check_route.py signoff/pending $(BUILD)/check_route/func.log $(BUILD)/check_route/shift.log

# A log with an unmatched port, an unconstrained output, router violations,
# negative setup slack and a missing hold figure must fail on each.
check-route-bad:
	@mkdir -p $(BUILD)
	@! python3 scripts/check_route.py /dev/null tests/cases/route_checks_bad.log > $(BUILD)/check_route_bad.log
	@grep -q "^FAIL func unconstrained: 1" $(BUILD)/check_route_bad.log
	@grep -q "^FAIL func sdc_unmatched: 1" $(BUILD)/check_route_bad.log
	@grep -q "^FAIL func router_violations: 3" $(BUILD)/check_route_bad.log
	@grep -q "^FAIL func setup_slack_slow: -4.2" $(BUILD)/check_route_bad.log
	@grep -q "^FAIL func hold_slack_slow: no figure" $(BUILD)/check_route_bad.log
	@grep "^FAIL" $(BUILD)/check_route_bad.log

# CELL CLASSES
# Instances of the routed database by class, against the synthesized netlist
cell-classes: $(BUILD)/route/hpe.odb
	python3 scripts/cell_classes.py $(BUILD)/route/hpe.def --netlist $(BUILD)/synth/hpe.v

# A component that no rule names must fail.
cell-classes-bad:
	@! python3 scripts/cell_classes.py tests/cases/cell_classes_bad.def
	@python3 scripts/cell_classes.py tests/cases/cell_classes_bad.def | grep -q "^FAIL cell classes: no class for spare_buffer_1 (BUFx2_ASAP7_75t_R)"

# SPARE REACH
# Every standard cell of the routed database within 25 um of a whole spare
# group, and a cell 52 um from the only group of a small case must fail.
spare-reach: $(BUILD)/route/hpe.odb
	python3 scripts/spare_reach.py $(BUILD)/route/hpe.def --max 25

spare-reach-bad:
	@! python3 scripts/spare_reach.py tests/cases/spare_reach_bad.def --max 25 > $(BUILD)/spare_reach_bad.log
	@grep -q "^FAIL spare reach: .* is 51.6 um from the nearest whole group, limit 25 um" $(BUILD)/spare_reach_bad.log
	@grep "^FAIL" $(BUILD)/spare_reach_bad.log

# M1 MASK
# Every M1-M2 via that the third revision adds or removes lies inside its
# net's pin shapes on M1, so the M1 mask is unchanged. A via that reaches
# past its pin in a small case must fail.
m1-vias: $(BUILD)/b1/hpe.odb
	python3 scripts/m1_vias.py $(BUILD)/b0/hpe.def $(BUILD)/b1/hpe.def

m1-vias-bad:
	@mkdir -p $(BUILD)
	@! python3 scripts/m1_vias.py tests/cases/m1_vias_start.def tests/cases/m1_vias_final.def > $(BUILD)/m1_vias_bad.log
	@grep -q "^m1 vias: 2 added and 0 removed" $(BUILD)/m1_vias_bad.log
	@test "$$(grep -c '^FAIL m1 vias: n1: added VIA12 at (10.060, 10.135) reaches past' $(BUILD)/m1_vias_bad.log)" -eq 1
	@grep -q '^FAIL m1 vias: 1 signal routing parts added or removed on V6' $(BUILD)/m1_vias_bad.log
	@grep -q '^FAIL m1 vias: 1 signal routing parts added or removed on M7' $(BUILD)/m1_vias_bad.log
	@grep "^FAIL" $(BUILD)/m1_vias_bad.log

# EXTRACTION AGREEMENT
# Hold at FF behind the cells that an order adds (B0) or the spares that it
# uses (B1), on the order's own extraction against a whole sign-off run's,
# within 1 ps. It needs the sign-off run's parasitics.
AGREE_RUN ?= build/signoff
AGREE = AGREE_LIMIT=1.0 AGREE_SDC=constraints/hpe_func.sdc,eco/hpe_b0.sdc

extraction-agreement:
	mkdir -p $(BUILD)/agreement
	$(AGREE) AGREE_DB=$(BUILD)/b0/hpe.odb AGREE_START_DEF=$(BUILD)/route/hpe.def AGREE_OWN=$(BUILD)/b0/hpe.spef \
	  AGREE_REFERENCE=$(AGREE_RUN)/hpe_b0/parasitics/SS.spef AGREE_OUT=$(BUILD)/agreement/b0.tsv \
	  $(call layout_script,scripts/extraction_agreement.tcl,$(BUILD)/agreement/b0.log) \
	  || { grep "^FAIL" $(BUILD)/agreement/b0.log; false; }
	$(AGREE) AGREE_DB=$(BUILD)/b1/hpe.odb AGREE_START_DEF=$(BUILD)/b0/hpe.def AGREE_OWN=$(BUILD)/b1/hpe.spef \
	  AGREE_REFERENCE=$(AGREE_RUN)/hpe_b1/parasitics/SS.spef AGREE_OUT=$(BUILD)/agreement/b1.tsv AGREE_CELLS=spares \
	  $(call layout_script,scripts/extraction_agreement.tcl,$(BUILD)/agreement/b1.log) \
	  || { grep "^FAIL" $(BUILD)/agreement/b1.log; false; }
	grep -h "^extraction agreement\|^PASS" $(BUILD)/agreement/b0.log $(BUILD)/agreement/b1.log

# Before: the router's own extraction of B0, which the orders read up to
# release 1.1, misses the 1 ps limit against sign-off's. The agreement
# script must fail on it.
extraction-agreement-before:
	mkdir -p $(BUILD)/agreement
	EXTRACT_DB=$(BUILD)/b0/hpe.odb EXTRACT_SPEF=$(abspath $(BUILD))/agreement/b0_router.spef \
	  $(call layout_script,scripts/extract_router.tcl,$(BUILD)/agreement/b0_router_extract.log)
	! $(AGREE) AGREE_DB=$(BUILD)/b0/hpe.odb AGREE_START_DEF=$(BUILD)/route/hpe.def AGREE_OWN=$(BUILD)/agreement/b0_router.spef \
	  AGREE_REFERENCE=$(AGREE_RUN)/hpe_b0/parasitics/SS.spef AGREE_OUT=$(BUILD)/agreement/b0_router.tsv \
	  $(call layout_script,scripts/extraction_agreement.tcl,$(BUILD)/agreement/b0_router.log)
	grep -h "^extraction agreement\|^FAIL extraction agreement" $(BUILD)/agreement/b0_router.log

# Cells that the second revision adds, resizes and moves, by type, with its
# hold-buffer and SLVT shares, against the limits of the change order
eco-report: $(BUILD)/b0/hpe.odb
	python3 scripts/eco_changes.py $(BUILD)/route/hpe.def $(BUILD)/b0/hpe.def --max-changed 2500 \
	  --max-hold-share 7 --max-slvt-share 35

# Too many changes, too large a hold-buffer or SLVT share, a moved clock
# buffer and a moved memory must each fail.
ECO_BAD = python3 scripts/eco_changes.py tests/cases/eco_changes_start.def tests/cases/eco_changes_final.def \
  --max-changed 2 --max-hold-share 7 --max-slvt-share 10

eco-report-bad:
	@! $(ECO_BAD)
	@$(ECO_BAD) | grep -q "^FAIL eco changes: 4 cells added or resized, limit 2"
	@$(ECO_BAD) | grep -q "^FAIL eco changes: hold buffers .* of standard-cell area, limit 7%"
	@$(ECO_BAD) | grep -q "^FAIL eco changes: SLVT .* of standard cells, limit 10%"
	@$(ECO_BAD) | grep -q "^FAIL eco changes: clock tree cell moved: clkbuf_0_clk "
	@$(ECO_BAD) | grep -q "^FAIL eco changes: macro moved: u_flow_table"
	@$(ECO_BAD) | grep "^FAIL"

# Feed points of the drop analysis, where the top's M8 straps cross the
# block's M7 straps (pitch and offset as in doc/integration.rst)
power-sources: $(BUILD)/route/hpe.odb
	python3 scripts/power_sources.py $(BUILD)/route/hpe.def signoff/hpe_power.toml --pitch 21.6 --offset 3.2

reset-x:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(RTL) macros/*.v tests/models/*.v tests/reset_x/hpe_reset_x_tb.sv > $(BUILD)/reset_x/files.f
	$(call simulate,$(BUILD)/reset_x/files.f,hpe_reset_x_tb,1,,$(BUILD)/reset_x/run.log)
	grep -q "RESET X CHECK PASS" $(BUILD)/reset_x/run.log

# Lock-protocol scenarios of the flow table, from the models' counterexamples,
# and random traffic at every core count
FLOW_TABLE_CASES = release_after_request wait_across_deadline grant_at_deadline pass_at_deadline \
  age_order same_cycle refuse pass_then_reuse plain_write_in_lock
FLOW_TABLE_FILES = rtl/hpe_pkg.sv rtl/hpe_flow_table.sv rtl/hpe_flow_table_bank.sv rtl/hpe_flow_table_xbar.sv \
  rtl/hpe_sram_256x128.sv macros/fakeram_256x128.v tests/flow_table/hpe_flow_table_tb.sv

flow-table-tests:
	mkdir -p $(BUILD)/flow_table
	printf '%s\n' $(FLOW_TABLE_FILES) > $(BUILD)/flow_table/files.f
	$(foreach case,$(FLOW_TABLE_CASES),$(call simulate,$(BUILD)/flow_table/files.f,hpe_flow_table_tb,1,+test=$(case),$(BUILD)/flow_table/$(case).log) && grep -q "^PASS" $(BUILD)/flow_table/$(case).log && ) true
	$(foreach cores,2 3 4 5,$(call simulate,$(BUILD)/flow_table/files.f,hpe_flow_table_tb,1,-G NC=$(cores) +test=random +headers=1000,$(BUILD)/flow_table/random_$(cores).log) && grep -q "^PASS" $(BUILD)/flow_table/random_$(cores).log && ) true

# Core counts that the sign-off bench can't set
num-cores:
	BUILD=$(BUILD)/num_cores bash tests/num_cores/run.sh

ci:
	bash scripts/ci.sh $(THREADS)
