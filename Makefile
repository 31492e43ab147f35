# diaspore_spmm: synthesis and layout

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export LANES ?= 2
PYTHON ?= python3

SYNTH_DIR := build/synth
PD := build/pd
NETLIST := $(SYNTH_DIR)/diaspore_spmm.v
RTL := $(sort $(wildcard rtl/*.sv))


.PHONY: all synth floorplan place check_floorplan check_sdc image cts route finish layout views read_views read_views_bad crossing_slack signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds a hash of those inputs and of the settings below, and is
# rewritten only when that hash changes.
STAMP_SETTINGS = LANES=$(LANES) SYNTH=$(SYNTH) PNR=$(PNR)
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(update_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/report.txt

# South pin order, written from the bus widths of the package
flow/pin_order.txt: rtl/diaspore_pkg.sv scripts/write_pin_order.py
	$(PYTHON) scripts/write_pin_order.py $@

# Layout stages
# Each stage reads the database of the one before and writes its own
# database and DEF into build/pd/STAGE/.
LAYOUT_COMMON := flow/setup.tcl constraints/func.sdc

# $(call layout_stage,STAGE,PREVIOUS,EXTRA_INPUTS)
define layout_stage
$(PD)/$(1)/inputs.sha: flow/$(1).tcl $(LAYOUT_COMMON) $(3) $(if $(2),$(PD)/$(2)/inputs.sha) FORCE
	$$(update_stamp)

$(PD)/$(1)/diaspore_spmm.odb: $(PD)/$(1)/inputs.sha | $(if $(2),$(PD)/$(2)/diaspore_spmm.odb)
	$$(PNR) flow/$(1).tcl > $(PD)/$(1)/$(1).log 2>&1 || { tail -20 $(PD)/$(1)/$(1).log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(PD)/$(1)/$(1).log; then echo "$(1): a constraint names nothing"; exit 1; fi
	@grep -E '^(floorplan|macros|scan_swap|scan_stitch|place):|^(wns|tns|worst slack) ' $(PD)/$(1)/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,,$(NETLIST)))
$(eval $(call layout_stage,macros,floorplan,flow/pin_order.txt))
$(eval $(call layout_stage,pins,macros,flow/pin_order.txt))
$(eval $(call layout_stage,pdn,pins))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,global_place,scan_swap))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,place,scan_stitch))

# floorplan runs up to the scan swap, place up to legal placement.
floorplan: $(PD)/scan_swap/diaspore_spmm.odb

place: $(PD)/place/diaspore_spmm.odb

# Checks of the placed design
check_floorplan: $(PD)/place/diaspore_spmm.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PD)/floorplan/diaspore_spmm.def --placed $(PD)/place/diaspore_spmm.def

check_sdc: $(PD)/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    MODE=$$mode $(PNR) flow/check_sdc.tcl > $(PD)/place/check_sdc_$$mode.log 2>&1 || { tail -5 $(PD)/place/check_sdc_$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(PD)/place/check_sdc_$$mode.log; then echo "check_sdc: $$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(PD)/place/check_sdc_$$mode.log; \
	done

image: $(PD)/place/diaspore_spmm.odb
	QT_QPA_PLATFORM=offscreen STAGE=place $(VIEWER) flow/image.tcl > $(PD)/place/image.log 2>&1 || { tail $(PD)/place/image.log; exit 1; }

# The README's picture of the final layout
picture: $(PD)/final/diaspore_spmm.def
	QT_QPA_PLATFORM=offscreen STAGE=final IMAGE_WIDTH=640 IMAGE_OUT=doc/images/diaspore_spmm.png $(VIEWER) flow/image.tcl > build/picture.log 2>&1 || { tail build/picture.log; exit 1; }

# Clock trees, routing and fill
$(eval $(call layout_stage,cts,place))
$(eval $(call layout_stage,global_route,cts))
$(eval $(call layout_stage,route,global_route))
$(eval $(call layout_stage,finish,route))

cts: $(PD)/cts/diaspore_spmm.odb

route: $(PD)/route/diaspore_spmm.odb

# The finish stage writes the final DEF, netlist and parasitics into
# build/pd/final, and the GDS is streamed from that DEF with the kit's
# cell layouts. The kit has no layout for the SRAM macros, which stay
# empty cells.
FINAL := $(PD)/final
PLATFORM := $(FLOW_HOME)/platforms/asap7
X_MACRO := $(if $(filter 2,$(LANES)),fakeram_256x64,fakeram7_256x32)

$(addprefix $(FINAL)/diaspore_spmm,.def .v _ss.spef _ff.spef): $(PD)/finish/diaspore_spmm.odb
	@test -s $@

$(FINAL)/gds_inputs.sha: flow/merge_gds.py $(PD)/finish/inputs.sha FORCE
	$(update_stamp)

# $(call merge_gds,FINAL_DIR): the GDS of the DEF in that folder
define merge_gds
	$(PYTHON) flow/merge_gds.py --top diaspore_spmm --def $(1)/diaspore_spmm.def \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --lef $(PLATFORM)/lef/$(X_MACRO).lef \
	    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeregfile_128x64|$(X_MACRO)' \
	    --out $(1)/diaspore_spmm.gds > $(1)/merge_gds.log 2>&1 || { tail -20 $(1)/merge_gds.log; exit 1; }
	@tail -1 $(1)/merge_gds.log
endef

$(FINAL)/diaspore_spmm.gds: $(FINAL)/gds_inputs.sha | $(FINAL)/diaspore_spmm.def
	$(call merge_gds,$(FINAL))

finish: $(FINAL)/diaspore_spmm.gds

layout: finish

# Hand-off views
# Liberty is written in one session for each corner and the LEF at ss.
# Each mode's SDC is written in a session of its own.
# The models are made from a copy of the constraints without
# set_driving_cell.
VIEWS := build/views

$(VIEWS)/inputs.sha: flow/views.tcl $(LAYOUT_COMMON) $(PD)/finish/inputs.sha FORCE
	$(update_stamp)

$(VIEWS)/model.sdc: $(VIEWS)/inputs.sha
	grep -v '^set_driving_cell' constraints/func.sdc > $@

$(VIEWS)/diaspore_spmm_%.lib: $(VIEWS)/model.sdc | $(FINAL)/diaspore_spmm.gds
	CORNER=$* $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -20 $(VIEWS)/views_$*.log; exit 1; }

$(VIEWS)/diaspore_spmm.lef: $(VIEWS)/diaspore_spmm_ss.lib
	@test -s $@

$(VIEWS)/diaspore_spmm_%.sdc: constraints/%.sdc flow/views_sdc.tcl $(VIEWS)/inputs.sha | $(FINAL)/diaspore_spmm.gds
	MODE=$* $(PNR) flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(VIEWS)/sdc_$*.log; then echo "views: a constraint names nothing"; exit 1; fi
	@test -s $@

$(VIEWS)/diaspore_spmm.gds $(VIEWS)/diaspore_spmm.v: $(VIEWS)/diaspore_spmm.%: $(FINAL)/diaspore_spmm.% $(VIEWS)/inputs.sha
	cp $< $@

$(VIEWS)/diaspore_spmm_%.spef: $(FINAL)/diaspore_spmm_%.spef $(VIEWS)/inputs.sha
	cp $< $@

views: $(addprefix $(VIEWS)/diaspore_spmm,.gds .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef) $(VIEWS)/pin_order.txt

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The views read back in fresh sessions: the abstract beside the routed
# DEF, then the netlist with both models and each mode's SDC, then the
# models' port timing by interface.
READ_VIEWS := build/views/read

read_views: views
	@mkdir -p $(READ_VIEWS)
	@status=0; \
	for step in abstract func shift; do \
	    STEP=$$step $(PNR) scripts/read_views.tcl > $(READ_VIEWS)/$$step.log 2>&1 || status=1; \
	    grep -E '^read_views' $(READ_VIEWS)/$$step.log || status=1; \
	    if grep -E 'STA-[0-9]+\] .* not found|ERROR' $(READ_VIEWS)/$$step.log; then status=1; fi; \
	done; \
	$(PYTHON) scripts/liberty_table.py --lib ss=$(VIEWS)/diaspore_spmm_ss.lib --lib ff=$(VIEWS)/diaspore_spmm_ff.lib \
	    --sdc constraints/func.sdc --config signoff/diaspore_spmm.toml > $(READ_VIEWS)/liberty_table.txt 2>&1 || status=1; \
	cat $(READ_VIEWS)/liberty_table.txt; \
	exit $$status

# Crossing slack against the pin skew budget of the integration notes,
# one corner per session
crossing_slack: layout
	@mkdir -p build/checks
	@status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner $(PNR) scripts/crossing_slack.tcl > build/checks/crossing_slack_$$corner.log 2>&1 || status=1; \
	    grep -E '^crossing_slack' build/checks/crossing_slack_$$corner.log || status=1; \
	done; \
	exit $$status

# The same reads on damaged copies of the views, each of which must fail
read_views_bad: views
	@mkdir -p build/checks/views_bad
	$(PYTHON) scripts/damage_views.py --views $(VIEWS) --out build/checks/views_bad
	$(call must_fail,views_swapped_pins,do not follow the pin-order file,STEP=abstract VIEWS=build/checks/views_bad REPORT_DIR=build/checks/views_bad/read $(PNR) scripts/read_views.tcl)
	$(call must_fail,views_stray_port,name a missing object,STEP=func SDC=build/checks/views_bad/diaspore_spmm_func.sdc $(PNR) scripts/read_views.tcl)
	$(call must_fail,views_lost_arc,has no timing arc,$(PYTHON) scripts/liberty_table.py --lib ss=build/checks/views_bad/diaspore_spmm_ss.lib --sdc constraints/func.sdc --config signoff/diaspore_spmm.toml)

# Sign-off
# The whole run judges the final layout, then the project's own checks
# cover what it does not measure. Every check runs even after a failure.
FINAL_NETLIST := $(FINAL)/diaspore_spmm.v

# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

# Release 1.0 is signed off on its rebuilt database first, then ECO 1
# on the ECO's layout, each with its own checks.
signoff: layout views eco1 eco1_views
	@status=0; \
	signoff run signoff/diaspore_spmm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory read_views || status=1; \
	$(MAKE) --no-print-directory final_checks || status=1; \
	signoff run signoff/diaspore_spmm_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1_read_views || status=1; \
	$(MAKE) --no-print-directory eco1_final_checks || status=1; \
	exit $$status

final_checks: layout
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PD)/floorplan/diaspore_spmm.def --placed $(FINAL)/diaspore_spmm.def || status=1; \
	$(PYTHON) scripts/vt_mix.py $(FINAL)/diaspore_spmm.def || status=1; \
	$(PYTHON) scripts/scan_flush.py --netlist $(FINAL_NETLIST) --chains $(PD)/scan_stitch/chains.txt || status=1; \
	$(PYTHON) scripts/reset_xcheck.py --netlist $(FINAL_NETLIST) || status=1; \
	for corner in SS FF; do \
	    CORNER=$$corner DEF=$(FINAL)/diaspore_spmm.def SPEF=$(FINAL)/diaspore_spmm_$$(echo $$corner | tr A-Z a-z).spef \
	        $(VIEWER) scripts/clock_skew.tcl > build/checks/clock_skew_$$corner.log 2>&1 || status=1; \
	    grep -E '^clock_skew' build/checks/clock_skew_$$corner.log || status=1; \
	done; \
	$(MAKE) --no-print-directory ir_drop || status=1; \
	exit $$status

# Static IR drop at the workload's activity
# The workload runs twice on the final netlist. The first run finds the
# window of the back-to-back stream, and the second dumps the block over
# that window. The kit models RVT cells only, and the other Vt flavours
# have the same function, so the netlist copy names the RVT cells.
IR := build/ir
IR_SIM = $(subst {filelist},$(IR)/files.f,$(subst {top},ir_drop_tb,$(SIM_GATES))) +test=workload +case=workload
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v

$(IR)/workload.vcd: $(FINAL_NETLIST) tb/diaspore_spmm_tb.sv scripts/ir_drop_tb.sv $(wildcard sim/*.v tests/cases/workload/*)
	@mkdir -p $(IR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(FINAL_NETLIST) > $(IR)/netlist.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(wildcard sim/*.v) $(IR)/netlist.v tb/diaspore_spmm_tb.sv scripts/ir_drop_tb.sv) > $(IR)/files.f
	$(IR_SIM) > $(IR)/window.log 2>&1 || { tail -5 $(IR)/window.log; exit 1; }
	@grep -q '^BENCH PASS' $(IR)/window.log || { echo "ir_drop: the workload run failed"; tail -5 $(IR)/window.log; exit 1; }
	from=$$(sed -n 's/^FIGURE stream_start_ns //p' $(IR)/window.log); \
	to=$$(sed -n 's/^FIGURE stream_end_ns //p' $(IR)/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "ir_drop: no stream window in $(IR)/window.log"; exit 1; }; \
	$(IR_SIM) +vcd=$@ +from_ns=$$from +to_ns=$$to > $(IR)/dump.log 2>&1 || { tail -5 $(IR)/dump.log; exit 1; }; \
	grep '^ir_drop_tb: VCD from' $(IR)/dump.log || { echo "ir_drop: no VCD written"; exit 1; }

.PHONY: ir_drop
ir_drop: $(IR)/workload.vcd $(FINAL)/diaspore_spmm.def $(FINAL)/diaspore_spmm_ss.spef
	@$(VIEWER) scripts/ir_drop.tcl > $(IR)/ir_drop.log 2>&1; status=$$?; \
	grep '^ir_drop' $(IR)/ir_drop.log; \
	test $$status -eq 0 && grep -q '^ir_drop: PASS' $(IR)/ir_drop.log

# ECO 1 sources
# The released RTL and testbench stay as they are. The ECO's changes are
# patches that are applied to a copy of both under build/eco1/src.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

$(ECO1_SRC)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(ECO1_PATCHES) FORCE
	$(update_stamp)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo $(ECO1_PATCHES) > $@

.PHONY: eco1_src eco1_synth
eco1_src: $(ECO1_SRC)/applied

# The patched RTL is synthesized with the same script as the release.
# The file list is read in the recipe, once the patches have been applied.
ECO1_RTL = $(ECO1_SRC)/rtl/diaspore_pkg.sv $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v /diaspore_pkg.sv)
ECO1_NETLIST := $(ECO1)/synth/diaspore_spmm.v

$(ECO1)/synth/inputs.sha: $(RTL) eco/eco1/rtl.patch tools/synth.tcl constraints/func.sdc FORCE
	$(update_stamp)

$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha | $(ECO1_SRC)/applied
	SYNTH_DIR=$(ECO1)/synth $(SYNTH) tools/synth.tcl $(ECO1_RTL) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@cat $(ECO1)/synth/report.txt

eco1_synth: $(ECO1_NETLIST)

# ECO 1 on the routed release database
# The cones of the new and changed registers are found by comparing the
# release's final netlist with the patched synthesis. The ECO stage edits
# the release's filled database, places and routes the new cells, and the
# finish stage fills, extracts and writes the final files.
ECO1_CELL_LIBS := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
    OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,\
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))

$(ECO1)/cones/inputs.sha: flow/eco_cones.py eco/eco1/changed_registers.txt $(ECO1)/synth/inputs.sha $(PD)/finish/inputs.sha FORCE
	$(update_stamp)

$(ECO1)/cones/edits.tsv: $(ECO1)/cones/inputs.sha | $(ECO1_NETLIST) $(FINAL)/diaspore_spmm.v
	$(PYTHON) flow/eco_cones.py --old $(FINAL)/diaspore_spmm.v --new $(ECO1_NETLIST) \
	    $(addprefix --lib ,$(ECO1_CELL_LIBS)) --expect eco/eco1/changed_registers.txt --out $@.new > $(ECO1)/cones/cones.log 2>&1 \
	    || { tail -5 $(ECO1)/cones/cones.log; exit 1; }
	@mv $@.new $@
	@grep -v ': changed ' $(ECO1)/cones/cones.log

$(ECO1)/route/inputs.sha: flow/eco1.tcl $(LAYOUT_COMMON) $(ECO1)/cones/inputs.sha FORCE
	$(update_stamp)

$(ECO1)/route/diaspore_spmm.odb: $(ECO1)/route/inputs.sha | $(ECO1)/cones/edits.tsv $(PD)/finish/diaspore_spmm.odb
	$(PNR) flow/eco1.tcl > $(ECO1)/route/eco1.log 2>&1 || { tail -20 $(ECO1)/route/eco1.log; exit 1; }
	@grep -E '^eco1: [0-9u]' $(ECO1)/route/eco1.log

$(ECO1)/finish/inputs.sha: flow/eco1_finish.tcl $(LAYOUT_COMMON) $(ECO1)/route/inputs.sha FORCE
	$(update_stamp)

$(ECO1)/finish/diaspore_spmm.odb: $(ECO1)/finish/inputs.sha | $(ECO1)/route/diaspore_spmm.odb
	$(PNR) flow/eco1_finish.tcl > $(ECO1)/finish/finish.log 2>&1 || { tail -20 $(ECO1)/finish/finish.log; exit 1; }
	@grep -E '^eco1_finish' $(ECO1)/finish/finish.log

ECO1_FINAL := $(ECO1)/final

$(addprefix $(ECO1_FINAL)/diaspore_spmm,.def .v _ss.spef _ff.spef): $(ECO1)/finish/diaspore_spmm.odb
	@test -s $@

$(ECO1_FINAL)/gds_inputs.sha: flow/merge_gds.py $(ECO1)/finish/inputs.sha FORCE
	$(update_stamp)

$(ECO1_FINAL)/diaspore_spmm.gds: $(ECO1_FINAL)/gds_inputs.sha | $(ECO1_FINAL)/diaspore_spmm.def
	$(call merge_gds,$(ECO1_FINAL))

.PHONY: eco1 eco1_views eco1_read_views eco1_picture
eco1: $(ECO1_FINAL)/diaspore_spmm.gds

# The picture of the 1.1 layout
eco1_picture: $(ECO1)/final/diaspore_spmm.def
	QT_QPA_PLATFORM=offscreen STAGE=final DEF=$< IMAGE_WIDTH=640 IMAGE_OUT=doc/images/diaspore_spmm_eco1.png $(VIEWER) flow/image.tcl > build/eco1/picture.log 2>&1 || { tail build/eco1/picture.log; exit 1; }

# Hand-off views of release 1.1, written by the release's view scripts
# from the ECO's final layout
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW_ENV = LAYOUT=$(ECO1)/finish/diaspore_spmm.odb FINAL=$(ECO1_FINAL) VIEWS=$(ECO1_VIEWS)

$(ECO1_VIEWS)/inputs.sha: flow/views.tcl flow/views_sdc.tcl $(LAYOUT_COMMON) $(ECO1)/finish/inputs.sha FORCE
	$(update_stamp)

$(ECO1_VIEWS)/model.sdc: $(ECO1_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' constraints/func.sdc > $@

$(ECO1_VIEWS)/diaspore_spmm_%.lib: $(ECO1_VIEWS)/model.sdc | $(ECO1_FINAL)/diaspore_spmm.gds
	$(ECO1_VIEW_ENV) CORNER=$* $(PNR) flow/views.tcl > $(ECO1_VIEWS)/views_$*.log 2>&1 || { tail -20 $(ECO1_VIEWS)/views_$*.log; exit 1; }

$(ECO1_VIEWS)/diaspore_spmm.lef: $(ECO1_VIEWS)/diaspore_spmm_ss.lib
	@test -s $@

$(ECO1_VIEWS)/diaspore_spmm_%.sdc: constraints/%.sdc flow/views_sdc.tcl $(ECO1_VIEWS)/inputs.sha | $(ECO1_FINAL)/diaspore_spmm.gds
	$(ECO1_VIEW_ENV) MODE=$* $(PNR) flow/views_sdc.tcl > $(ECO1_VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(ECO1_VIEWS)/sdc_$*.log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(ECO1_VIEWS)/sdc_$*.log; then echo "views: a constraint names nothing"; exit 1; fi
	@test -s $@

$(ECO1_VIEWS)/diaspore_spmm.gds $(ECO1_VIEWS)/diaspore_spmm.v: $(ECO1_VIEWS)/diaspore_spmm.%: $(ECO1_FINAL)/diaspore_spmm.% $(ECO1_VIEWS)/inputs.sha
	cp $< $@

$(ECO1_VIEWS)/diaspore_spmm_%.spef: $(ECO1_FINAL)/diaspore_spmm_%.spef $(ECO1_VIEWS)/inputs.sha
	cp $< $@

$(ECO1_VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

eco1_views: $(addprefix $(ECO1_VIEWS)/diaspore_spmm,.gds .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef) $(ECO1_VIEWS)/pin_order.txt

# The 1.1 views read back as the release's are, and held to the release:
# the same LEF and pin order, and no port that the 1.0 models lack.
LIBERTY_PORTS = sed -n 's/^ *pin *( *"*\([^")]*\)"* *).*/\1/p;s/^ *bus *( *"*\([^")]*\)"* *).*/\1/p' $(1) | sort

eco1_read_views: eco1_views views
	@mkdir -p $(ECO1_VIEWS)/read
	@status=0; \
	for step in abstract func shift; do \
	    STEP=$$step VIEWS=$(ECO1_VIEWS) DEF=$(ECO1_FINAL)/diaspore_spmm.def REPORT_DIR=$(ECO1_VIEWS)/read \
	        $(PNR) scripts/read_views.tcl > $(ECO1_VIEWS)/read/$$step.log 2>&1 || status=1; \
	    grep -E '^read_views' $(ECO1_VIEWS)/read/$$step.log || status=1; \
	    if grep -E 'STA-[0-9]+\] .* not found|ERROR' $(ECO1_VIEWS)/read/$$step.log; then status=1; fi; \
	done; \
	$(PYTHON) scripts/liberty_table.py --lib ss=$(ECO1_VIEWS)/diaspore_spmm_ss.lib --lib ff=$(ECO1_VIEWS)/diaspore_spmm_ff.lib \
	    --sdc constraints/func.sdc --config signoff/diaspore_spmm_eco1.toml > $(ECO1_VIEWS)/read/liberty_table.txt 2>&1 || status=1; \
	cat $(ECO1_VIEWS)/read/liberty_table.txt; \
	$(MAKE) --no-print-directory eco1_views_match || status=1; \
	exit $$status

# 1.1's LEF and pin order equal 1.0's, and its Liberty models have 1.0's
# ports. MATCH_VIEWS names the views to hold to 1.0.
MATCH_VIEWS ?= $(ECO1_VIEWS)

.PHONY: eco1_views_match eco1_views_match_bad
eco1_views_match:
	@status=0; \
	mkdir -p $(MATCH_VIEWS)/read; \
	if cmp -s $(VIEWS)/diaspore_spmm.lef $(MATCH_VIEWS)/diaspore_spmm.lef; then echo "eco1_views: LEF equals 1.0's"; \
	else echo "eco1_views: FAIL: LEF differs from 1.0's"; status=1; fi; \
	if cmp -s $(VIEWS)/pin_order.txt $(MATCH_VIEWS)/pin_order.txt; then echo "eco1_views: pin order equals 1.0's"; \
	else echo "eco1_views: FAIL: pin order differs from 1.0's"; status=1; fi; \
	for corner in ss ff; do \
	    $(call LIBERTY_PORTS,$(VIEWS)/diaspore_spmm_$$corner.lib) > $(MATCH_VIEWS)/read/ports_10_$$corner.txt; \
	    $(call LIBERTY_PORTS,$(MATCH_VIEWS)/diaspore_spmm_$$corner.lib) > $(MATCH_VIEWS)/read/ports_11_$$corner.txt; \
	    if test -s $(MATCH_VIEWS)/read/ports_11_$$corner.txt && cmp -s $(MATCH_VIEWS)/read/ports_10_$$corner.txt $(MATCH_VIEWS)/read/ports_11_$$corner.txt; \
	    then echo "eco1_views: $$corner Liberty has 1.0's $$(wc -l < $(MATCH_VIEWS)/read/ports_11_$$corner.txt) pins and buses"; \
	    else echo "eco1_views: FAIL: $$corner Liberty ports differ from 1.0's"; status=1; fi; \
	done; \
	exit $$status

# The same match on damaged copies of the 1.1 views, each of which must fail
ECO1_BAD := build/checks/eco1_views_bad
eco1_views_match_bad: eco1_views views
	@rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)/lef $(ECO1_BAD)/order $(ECO1_BAD)/lib
	@for dir in lef order lib; do cp $(ECO1_VIEWS)/diaspore_spmm.lef $(ECO1_VIEWS)/pin_order.txt $(ECO1_VIEWS)/diaspore_spmm_ss.lib $(ECO1_VIEWS)/diaspore_spmm_ff.lib $(ECO1_BAD)/$$dir/; done
	@sed -i '0,/^ *PIN /s//  PIN extra_pin\n  END extra_pin\n&/' $(ECO1_BAD)/lef/diaspore_spmm.lef
	@awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' $(ECO1_VIEWS)/pin_order.txt > $(ECO1_BAD)/order/pin_order.txt
	@sed -i '0,/^ *pin *(/s//    pin (extra_port) { direction : input; }\n&/' $(ECO1_BAD)/lib/diaspore_spmm_ss.lib
	$(call must_fail,eco1_views_lef,LEF differs,$(MAKE) --no-print-directory eco1_views_match MATCH_VIEWS=$(ECO1_BAD)/lef)
	$(call must_fail,eco1_views_order,pin order differs,$(MAKE) --no-print-directory eco1_views_match MATCH_VIEWS=$(ECO1_BAD)/order)
	$(call must_fail,eco1_views_port,ss Liberty ports differ,$(MAKE) --no-print-directory eco1_views_match MATCH_VIEWS=$(ECO1_BAD)/lib)

# The cone script must stop when a register changes that the list does not
# expect: here irq is left off the list.
.PHONY: eco1_cones_bad
eco1_cones_bad: $(ECO1)/cones/edits.tsv
	@mkdir -p build/checks
	grep -v 'irq_q' eco/eco1/changed_registers.txt > build/checks/changed_registers_short.txt
	$(call must_fail,eco1_cones_unexpected,does not expect: u_cfg_regs.irq_q,$(PYTHON) flow/eco_cones.py --old $(FINAL)/diaspore_spmm.v --new $(ECO1_NETLIST) $(addprefix --lib ,$(ECO1_CELL_LIBS)) --expect build/checks/changed_registers_short.txt --out build/checks/edits_bad.tsv)

# Own checks of the ECO's final layout
# The release's checks on the 1.1 layout, with the chains of the ECO, the
# patched testbench for the workload's activity, and the crossing slack
# against the pin skew budget of the integration notes.
ECO1_IR := $(ECO1)/ir
ECO1_IR_SIM = $(subst {filelist},$(ECO1_IR)/files.f,$(subst {top},ir_drop_tb,$(SIM_GATES))) +test=workload +case=workload

$(ECO1_IR)/workload.vcd: $(ECO1_FINAL)/diaspore_spmm.v $(ECO1_SRC)/applied scripts/ir_drop_tb.sv $(wildcard sim/*.v tests/cases/workload/*)
	@mkdir -p $(ECO1_IR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(ECO1_FINAL)/diaspore_spmm.v > $(ECO1_IR)/netlist.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(wildcard sim/*.v) $(ECO1_IR)/netlist.v $(ECO1_SRC)/tb/diaspore_spmm_tb.sv scripts/ir_drop_tb.sv) > $(ECO1_IR)/files.f
	$(ECO1_IR_SIM) > $(ECO1_IR)/window.log 2>&1 || { tail -5 $(ECO1_IR)/window.log; exit 1; }
	@grep -q '^BENCH PASS' $(ECO1_IR)/window.log || { echo "ir_drop: the workload run failed"; tail -5 $(ECO1_IR)/window.log; exit 1; }
	from=$$(sed -n 's/^FIGURE stream_start_ns //p' $(ECO1_IR)/window.log); \
	to=$$(sed -n 's/^FIGURE stream_end_ns //p' $(ECO1_IR)/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "ir_drop: no stream window in $(ECO1_IR)/window.log"; exit 1; }; \
	$(ECO1_IR_SIM) +vcd=$@ +from_ns=$$from +to_ns=$$to > $(ECO1_IR)/dump.log 2>&1 || { tail -5 $(ECO1_IR)/dump.log; exit 1; }; \
	grep '^ir_drop_tb: VCD from' $(ECO1_IR)/dump.log || { echo "ir_drop: no VCD written"; exit 1; }

.PHONY: eco1_ir_drop eco1_final_checks
eco1_ir_drop: $(ECO1_IR)/workload.vcd $(ECO1_FINAL)/diaspore_spmm.def $(ECO1_FINAL)/diaspore_spmm_ss.spef
	@DEF=$(ECO1_FINAL)/diaspore_spmm.def SPEF=$(ECO1_FINAL)/diaspore_spmm_ss.spef VCD=$(ECO1_IR)/workload.vcd OUT=$(ECO1_IR) \
	    $(VIEWER) scripts/ir_drop.tcl > $(ECO1_IR)/ir_drop.log 2>&1; status=$$?; \
	grep '^ir_drop' $(ECO1_IR)/ir_drop.log; \
	test $$status -eq 0 && grep -q '^ir_drop: PASS' $(ECO1_IR)/ir_drop.log

eco1_final_checks: eco1
	@mkdir -p $(ECO1)/checks
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PD)/floorplan/diaspore_spmm.def --placed $(ECO1_FINAL)/diaspore_spmm.def || status=1; \
	$(PYTHON) scripts/vt_mix.py $(ECO1_FINAL)/diaspore_spmm.def || status=1; \
	$(PYTHON) scripts/scan_flush.py --netlist $(ECO1_FINAL)/diaspore_spmm.v --chains $(ECO1)/chains.txt --work $(ECO1)/checks/scan_flush || status=1; \
	$(PYTHON) scripts/reset_xcheck.py --netlist $(ECO1_FINAL)/diaspore_spmm.v --work $(ECO1)/checks/reset_xcheck || status=1; \
	for corner in SS FF; do \
	    spef=$(ECO1_FINAL)/diaspore_spmm_$$(echo $$corner | tr A-Z a-z).spef; \
	    CORNER=$$corner DEF=$(ECO1_FINAL)/diaspore_spmm.def SPEF=$$spef \
	        $(VIEWER) scripts/clock_skew.tcl > $(ECO1)/checks/clock_skew_$$corner.log 2>&1 || status=1; \
	    grep -E '^clock_skew' $(ECO1)/checks/clock_skew_$$corner.log || status=1; \
	    CORNER=$$corner ODB=$(ECO1)/finish/diaspore_spmm.odb SPEF=$$spef \
	        $(PNR) scripts/crossing_slack.tcl > $(ECO1)/checks/crossing_slack_$$corner.log 2>&1 || status=1; \
	    grep -E '^crossing_slack' $(ECO1)/checks/crossing_slack_$$corner.log || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1_ir_drop || status=1; \
	exit $$status

# Continuous integration
# Function checks on the RTL, the flow through placement with its own
# checks, equivalence of the placed netlist, and the early sign-off on the
# placed DEF. Each own check is also run on a bad input and must fail there.
ci: model_tests check_scripts ci_function ci_eco1_function place check_sdc check_floorplan check_floorplan_bad equiv ci_early
	@echo "ci: all steps passed"

model_tests:
	$(PYTHON) model/test_model.py

ci_function:
	signoff run signoff/diaspore_spmm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# The patched RTL and testbench of ECO 1
ci_eco1_function: eco1_src
	signoff run signoff/diaspore_spmm_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-eco1-function

# The floorplan check must fail when two south pins trade places.
check_floorplan_bad: $(PD)/place/diaspore_spmm.odb
	@mkdir -p build/checks
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/pin_order.txt > build/checks/pin_order_swapped.txt
	$(call must_fail,floorplan_swapped,the pin-order file says,$(PYTHON) scripts/check_floorplan.py --floorplan $(PD)/floorplan/diaspore_spmm.def --placed $(PD)/place/diaspore_spmm.def --pin-order build/checks/pin_order_swapped.txt)

ci_early: $(PD)/place/diaspore_spmm.odb
	signoff run signoff/diaspore_spmm.toml --early $(PD)/place/diaspore_spmm.def --out build/signoff/ci-early

# Own checks on their good and bad inputs
# $(call must_fail,NAME,MESSAGE,COMMAND): the command must fail, and for the
# reason named, so that a crash or a missing tool does not count.
define must_fail
@if $(3) > build/checks/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
grep -q '$(2)' build/checks/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 build/checks/$(1).log; exit 1; }; \
echo "$(1): failed as it should"
endef

CHECKS := tests/cases/checks

check_scripts:
	@mkdir -p build/checks
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECKS)/scan_pair.v --chains $(CHECKS)/scan_pair.chains --top scan_pair --count 2 --work build/checks/scan_good
	$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS)/reset_clean.v --top reset_clean --work build/checks/reset_clean
	$(call must_fail,scan_broken,chain 1,$(PYTHON) scripts/scan_flush.py --netlist $(CHECKS)/scan_pair_broken.v --chains $(CHECKS)/scan_pair.chains --top scan_pair --count 2 --work build/checks/scan_broken)
	$(call must_fail,reset_unreset,fill_ready is x,$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS)/reset_unreset_ready.v --top reset_unreset_ready --work build/checks/reset_unreset)
	$(call must_fail,slvt_heavy,SLVT share over the limit,$(PYTHON) scripts/vt_mix.py $(CHECKS)/slvt_heavy.def)
	@echo "check_scripts: every check passed its good input and failed its bad one"

clean:
	rm -rf $(SYNTH_DIR) $(PD)

# Equivalence of the placed netlist with the RTL
.PHONY: equiv
equiv: $(PD)/place/diaspore_spmm.odb
	$(EQUIV_CHECK) -netlist $(PD)/place/diaspore_spmm.v -synth $(SYNTH_DIR) -out build/equiv/place
