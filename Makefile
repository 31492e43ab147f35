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

# Clock trees, routing and fill
$(eval $(call layout_stage,cts,place,$(PNR_HOOKS)))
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
	    --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --lef $(PLATFORM)/lef/$(or $(2),$(X_MACRO)).lef \
	    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeregfile_128x64|$(or $(2),$(X_MACRO))' \
	    --out $(1)/diaspore_spmm.gds > $(1)/merge_gds.log 2>&1 || { tail -20 $(1)/merge_gds.log; exit 1; }
	@tail -1 $(1)/merge_gds.log
endef

$(FINAL)/diaspore_spmm.gds: $(FINAL)/gds_inputs.sha | $(FINAL)/diaspore_spmm.def
	$(call merge_gds,$(FINAL))

finish: $(FINAL)/diaspore_spmm.gds

layout: finish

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

# The patched testbench, for the gate-level runs of the releases after 1.0
$(ECO1_SRC)/tb/diaspore_spmm_tb.sv: $(ECO1_SRC)/applied
	@test -s $@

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

# ECO 2 sources
# The patches of ECO 2 apply on top of those of ECO 1, to a copy under
# build/eco2/src. The RTL and testbench of 1.1 stay as released.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

$(ECO2_SRC)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(ECO1_PATCHES) $(ECO2_PATCHES) FORCE
	$(update_stamp)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo $(ECO1_PATCHES) $(ECO2_PATCHES) > $@

$(ECO2_SRC)/tb/diaspore_spmm_tb.sv: $(ECO2_SRC)/applied
	@test -s $@

.PHONY: eco2_src eco2_synth ci_eco2_function
eco2_src: $(ECO2_SRC)/applied

ECO2_RTL = $(ECO2_SRC)/rtl/diaspore_pkg.sv $$(ls $(ECO2_SRC)/rtl/*.sv | grep -v /diaspore_pkg.sv)
ECO2_NETLIST := $(ECO2)/synth/diaspore_spmm.v

$(ECO2)/synth/inputs.sha: $(RTL) eco/eco1/rtl.patch eco/eco2/rtl.patch tools/synth.tcl constraints/func.sdc FORCE
	$(update_stamp)

$(ECO2_NETLIST): $(ECO2)/synth/inputs.sha | $(ECO2_SRC)/applied
	SYNTH_DIR=$(ECO2)/synth $(SYNTH) tools/synth.tcl $(ECO2_RTL) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	@cat $(ECO2)/synth/report.txt

eco2_synth: $(ECO2_NETLIST)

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

$(ECO1)/route/inputs.sha: flow/eco1.tcl $(LAYOUT_COMMON) $(PNR_HOOKS) $(ECO1)/cones/inputs.sha FORCE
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

.PHONY: eco1
eco1: $(ECO1_FINAL)/diaspore_spmm.gds

# The cone script must stop when a register changes that the list does not
# expect: here irq is left off the list.
.PHONY: eco1_cones_bad
eco1_cones_bad: $(ECO1)/cones/edits.tsv
	@mkdir -p build/checks
	grep -v 'irq_q' eco/eco1/changed_registers.txt > build/checks/changed_registers_short.txt
	$(call must_fail,eco1_cones_unexpected,does not expect: u_cfg_regs.irq_q,$(PYTHON) flow/eco_cones.py --old $(FINAL)/diaspore_spmm.v --new $(ECO1_NETLIST) $(addprefix --lib ,$(ECO1_CELL_LIBS)) --expect build/checks/changed_registers_short.txt --out build/checks/edits_bad.tsv)

# Spare cells on the final database of ECO 1
# A round plans the groups' sites on the 1.1 layout, places the spares and
# ties, and routes the tie nets in a session of their own with every net
# of 1.1 held. Spares that the router cannot reach, or that sit under one
# of its markers, give up their sites to the next round, and the others
# stay where they are. The routed tie
# nets are then spliced into the placed DEF, and the finish stage fills,
# extracts and writes the final files, the spare map and the frozen table.
SPARES := build/spares
SPARES_FINAL := $(SPARES)/final
SPARE_ROUNDS := $(shell seq 1 32)
SPARE_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/$(X_MACRO).lef
SPARE_PLAN = $(PYTHON) flow/spare_plan.py $(addprefix --lef ,$(SPARE_LEFS)) --avoid $(SPARES)/plan/avoid.txt --out $(SPARES)/plan/spares.tsv

$(SPARES)/route/inputs.sha: flow/spare_plan.py flow/spares.tcl flow/spares_route.tcl flow/splice_def.py $(LAYOUT_COMMON) $(ECO1)/finish/inputs.sha FORCE
	$(update_stamp)

$(SPARES)/route/diaspore_spmm.def: $(SPARES)/route/inputs.sha | $(ECO1)/finish/diaspore_spmm.odb $(ECO1_FINAL)/diaspore_spmm.def
	@mkdir -p $(SPARES)/plan $(SPARES)/place $(SPARES)/route
	@rm -f $@ && : > $(SPARES)/plan/avoid.txt && : > $(SPARES)/route/keepouts.txt
	@routed=no; \
	for round in $(SPARE_ROUNDS); do \
	    $(SPARE_PLAN) --def $(ECO1_FINAL)/diaspore_spmm.def $$(test $$round -gt 1 && echo --keep) \
	        > $(SPARES)/plan/plan_$$round.log 2>&1 || { cat $(SPARES)/plan/plan_$$round.log; exit 1; }; \
	    $(PNR) flow/spares.tcl > $(SPARES)/place/spares.log 2>&1 || { tail -20 $(SPARES)/place/spares.log; exit 1; }; \
	    : > $(SPARES)/route/violations.rpt; \
	    if $(PNR) flow/spares_route.tcl > $(SPARES)/route/spares_route.log 2>&1; then \
	        echo "spares: round $$round routed the tie nets with no violation"; routed=yes; break; \
	    fi; \
	    grep -E '^spares_route: [0-9]+ (router|tie)|DRT-0073' $(SPARES)/route/spares_route.log | tail -2; \
	    $(SPARE_PLAN) --failed $(SPARES)/route/spares_route.log,$(SPARES)/route/violations.rpt || exit 1; \
	done; \
	test $$routed = yes || { echo "spares: tie nets not routed in $(words $(SPARE_ROUNDS)) rounds"; exit 1; }
	@cat $(SPARES)/plan/plan_1.log
	$(PYTHON) flow/splice_def.py --base $(SPARES)/place/diaspore_spmm.def --routed $(SPARES)/route/ties.def --out $@

$(SPARES)/finish/inputs.sha: flow/spares_finish.tcl flow/spare_map.tcl $(LAYOUT_COMMON) $(SPARES)/route/inputs.sha FORCE
	$(update_stamp)

$(SPARES)/finish/diaspore_spmm.odb: $(SPARES)/finish/inputs.sha | $(SPARES)/route/diaspore_spmm.def
	$(PNR) flow/spares_finish.tcl > $(SPARES)/finish/spares_finish.log 2>&1 || { tail -20 $(SPARES)/finish/spares_finish.log; exit 1; }
	@grep -E '^spares_finish' $(SPARES)/finish/spares_finish.log
	@for corner in SS FF; do \
	    CORNER=$$corner $(PNR) flow/spare_map.tcl > $(SPARES)/finish/spare_map_$$corner.log 2>&1 || { tail -20 $(SPARES)/finish/spare_map_$$corner.log; exit 1; }; \
	    grep '^spare_map' $(SPARES)/finish/spare_map_$$corner.log; \
	done

$(addprefix $(SPARES_FINAL)/,diaspore_spmm.def diaspore_spmm.v diaspore_spmm_ss.spef diaspore_spmm_ff.spef spare_map.tsv): $(SPARES)/finish/diaspore_spmm.odb
	@test -s $@

$(SPARES_FINAL)/gds_inputs.sha: flow/merge_gds.py $(SPARES)/finish/inputs.sha FORCE
	$(update_stamp)

$(SPARES_FINAL)/diaspore_spmm.gds: $(SPARES_FINAL)/gds_inputs.sha | $(SPARES_FINAL)/diaspore_spmm.def
	$(call merge_gds,$(SPARES_FINAL))

.PHONY: spares
spares: $(SPARES_FINAL)/diaspore_spmm.gds

# ECO 2, metal only, on the final layout of 1.2
# The plan proves which nets of the 1.2 netlist carry the functions that
# the change needs, picks the spares and writes the connection list, which
# must equal the committed one. The coverage check then runs on the
# candidate list before anything is connected. The route stage applies the
# list and routes the changed nets with every other net held, the splice
# copies their wiring into the 1.2 DEF, and the finish stage writes the
# final files. Cells, fill and places stay those of 1.2.
ECO2_PLAN := $(ECO2)/plan
ECO2_FINAL := $(ECO2)/final

$(ECO2_PLAN)/inputs.sha: flow/eco2_plan.py flow/eco_cones.py eco/eco2/changed_registers.txt $(ECO2)/synth/inputs.sha $(SPARES)/finish/inputs.sha FORCE
	$(update_stamp)

$(ECO2_PLAN)/connections.tsv: $(ECO2_PLAN)/inputs.sha | $(ECO2_NETLIST) $(SPARES_FINAL)/diaspore_spmm.v $(SPARES_FINAL)/spare_map.tsv
	$(PYTHON) flow/eco2_plan.py --old $(SPARES_FINAL)/diaspore_spmm.v --new $(ECO2_NETLIST) --def $(SPARES_FINAL)/diaspore_spmm.def \
	    --map $(SPARES_FINAL)/spare_map.tsv $(addprefix --lib ,$(ECO1_CELL_LIBS)) --expect eco/eco2/changed_registers.txt \
	    --out $(ECO2_PLAN) > $(ECO2_PLAN)/plan.log 2>&1 || { cat $(ECO2_PLAN)/plan.log; exit 1; }
	@cat $(ECO2_PLAN)/plan.log
	@cmp -s $@ eco/eco2/connections.tsv || { echo "eco2: the plan differs from eco/eco2/connections.tsv"; diff $@ eco/eco2/connections.tsv; exit 1; }
	$(PYTHON) scripts/spare_coverage.py --def $(SPARES_FINAL)/diaspore_spmm.def --map $(ECO2_PLAN)/candidate_map.tsv \
	    --connections eco/eco2/connections.tsv --planned

$(ECO2)/route/inputs.sha: flow/eco2_route.tcl flow/eco2_splice.py flow/splice_def.py eco/eco2/connections.tsv $(ECO2_PLAN)/inputs.sha FORCE
	$(update_stamp)

$(ECO2)/route/diaspore_spmm.def: $(ECO2)/route/inputs.sha | $(ECO2_PLAN)/connections.tsv $(SPARES_FINAL)/diaspore_spmm.def
	@mkdir -p $(@D)
	$(PNR) flow/eco2_route.tcl > $(ECO2)/route/eco2_route.log 2>&1 || { grep -E '^eco2_route|Error' $(ECO2)/route/eco2_route.log | tail -20; exit 1; }
	@grep -E '^eco2_route: [0-9]' $(ECO2)/route/eco2_route.log
	$(PYTHON) flow/eco2_splice.py --base $(SPARES_FINAL)/diaspore_spmm.def --routed $(ECO2)/route/routed.def \
	    --changed $(ECO2)/route/changed_nets.txt --out $@

$(ECO2)/finish/inputs.sha: flow/eco2_finish.tcl $(LAYOUT_COMMON) $(ECO2)/route/inputs.sha FORCE
	$(update_stamp)

$(ECO2)/finish/diaspore_spmm.odb: $(ECO2)/finish/inputs.sha | $(ECO2)/route/diaspore_spmm.def
	$(PNR) flow/eco2_finish.tcl > $(ECO2)/finish/eco2_finish.log 2>&1 || { tail -20 $(ECO2)/finish/eco2_finish.log; exit 1; }
	@grep -E '^eco2_finish' $(ECO2)/finish/eco2_finish.log

$(addprefix $(ECO2_FINAL)/diaspore_spmm,.def .v _ss.spef _ff.spef): $(ECO2)/finish/diaspore_spmm.odb
	@test -s $@

# The spare map of 1.3 is that of 1.2 with a row for each used spare.
$(ECO2_FINAL)/spare_map.tsv: $(SPARES_FINAL)/spare_map.tsv eco/eco2/connections.tsv | $(ECO2)/finish/diaspore_spmm.odb
	{ echo '# Spare map of release 1.3: the map of 1.2, whose leaf arrivals come from the 1.2 layout, with the spares that ECO 2 uses'; \
	  echo '# used instance function: a spare of eco/eco2/connections.tsv and what it does in 1.3'; \
	  grep -v '^# Spare map of release' $(SPARES_FINAL)/spare_map.tsv; \
	  awk -F'\t' '$$1 == "use" { print "used\t" $$2 "\t" $$3 }' eco/eco2/connections.tsv; } > $@

# The layers in which the GDS of 1.3 differs from that of 1.2, which are
# the masks that the change needs. Only signal metals and vias may differ.
$(ECO2_FINAL)/masks.tsv: $(ECO2_FINAL)/diaspore_spmm.gds $(SPARES_FINAL)/diaspore_spmm.gds scripts/mask_diff.py
	$(MASK_REAL_DIFF) $(SPARES_FINAL)/diaspore_spmm.gds $(ECO2_FINAL)/diaspore_spmm.gds --list $@

.PHONY: show_masks
show_masks: $(ECO2_FINAL)/masks.tsv
	@cat $<

$(ECO2_FINAL)/gds_inputs.sha: flow/merge_gds.py $(ECO2)/finish/inputs.sha FORCE
	$(update_stamp)

$(ECO2_FINAL)/diaspore_spmm.gds: $(ECO2_FINAL)/gds_inputs.sha | $(ECO2_FINAL)/diaspore_spmm.def
	$(call merge_gds,$(ECO2_FINAL))

.PHONY: eco2
eco2: $(ECO2_FINAL)/diaspore_spmm.gds $(ECO2_FINAL)/spare_map.tsv

# Slack into the rewired flops on the final layouts of 1.2 and 1.3, one
# corner per session
.PHONY: eco2_paths
eco2_paths: $(ECO2)/finish/diaspore_spmm.odb
	@mkdir -p $(ECO2)/checks
	@for release in 1.2 1.3; do for corner in SS FF; do \
	    database=$$(test $$release = 1.2 && echo $(DATABASE_1.2) || echo $(DATABASE_1.3)); \
	    final=$$(test $$release = 1.2 && echo $(FINAL_1.2) || echo $(FINAL_1.3)); \
	    CORNER=$$corner ODB=$$database SPEF=$$final/diaspore_spmm_$$(echo $$corner | tr A-Z a-z).spef \
	        OUT=$(ECO2)/checks/paths_$${release}_$$corner.txt $(PNR) scripts/eco2_paths.tcl \
	        > $(ECO2)/checks/paths_$${release}_$$corner.log 2>&1 || { tail -5 $(ECO2)/checks/paths_$${release}_$$corner.log; exit 1; }; \
	    sed "s/^/$$release /" $(ECO2)/checks/paths_$${release}_$$corner.txt; \
	done; done

# Layout flow of releases 2.0 on
# Every release from 2.0 on runs the stage files of flow/stages/ with the
# settings file of its own folder (flow/grade/settings.tcl and so on). A
# stage that only one release needs would stand in that release's folder.
FLOW_COMMON := flow/stages/setup.tcl $(PNR_HOOKS)

# $(call stage_file,RELEASE_FOLDER,STAGE)
stage_file = $(firstword $(wildcard $(1)/$(2).tcl) flow/stages/$(2).tcl)

# $(call flow_env,RELEASE_FOLDER,BUILD): the environment of a stage
flow_env = FLOW_SETTINGS=$(1)/settings.tcl FLOW_BUILD=$(2)

# $(call settings_files,RELEASE_FOLDER): the release's settings file and
# the one that it sources, if any
settings_files = $(shell sed -n 's/^source \(flow\/[^ ]*\/settings.tcl\)$$/\1/p' $(1)/settings.tcl) $(1)/settings.tcl

# $(call setting,RELEASE_FOLDER,NAME): one word that the release's
# settings set, for the steps outside the layout tool
setting = $(or $(shell sed -n 's/^set $(2) \([^ ]*\)$$/\1/p' $(call settings_files,$(1)) | tail -1),$(error $(1)/settings.tcl sets no $(2)))

# Options of the spare planner by the release's rule
spare_rule = --pitch $(call setting,$(1),spare_pitch) --bound $(call setting,$(1),spare_bound)

# The 1.2 GHz grade (release 2.0)
# The grade is built from RTL with its own settings (flow/grade/), its own
# constraints (constraints/grade/) and synthesis script, so that the files
# that rebuild 1.0 to 1.3 stay as they are. The trial runs the RTL of
# 1.3 unchanged through synthesis and placement at 0.833 ns. The grade's
# RTL is that of 1.3 with the patches in grade/, applied to a copy.
GRADE := build/grade
GRADE_TRIAL := build/grade_trial
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_LAYOUT_COMMON := $(FLOW_COMMON) flow/grade/settings.tcl constraints/grade/func.sdc

$(GRADE_SRC)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(ECO1_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES) FORCE
	$(update_stamp)

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo $(ECO1_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES) > $@

.PHONY: grade_src grade_trial grade_trial_synth
grade_src: $(GRADE_SRC)/applied

# The patched testbench, for the gate-level runs of the grade
$(GRADE_SRC)/tb/diaspore_spmm_tb.sv: $(GRADE_SRC)/applied
	@test -s $@

# $(call grade_synth,BUILD,SOURCE_FOLDER,INPUTS): synthesis at 0.833 ns of
# the RTL in SOURCE_FOLDER into BUILD/synth
define grade_synth
$(1)/synth/inputs.sha: $(3) tools/synth_grade.tcl constraints/grade/func.sdc FORCE
	$$(update_stamp)

$(1)/synth/diaspore_spmm.v: $(1)/synth/inputs.sha | $(2)/applied
	SYNTH_DIR=$(1)/synth $$(SYNTH) tools/synth_grade.tcl $(2)/rtl/diaspore_pkg.sv $$$$(ls $(2)/rtl/*.sv | grep -v /diaspore_pkg.sv) \
	    > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	@cat $(1)/synth/report.txt
endef

$(eval $(call grade_synth,$(GRADE_TRIAL),$(ECO2_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES)))
$(eval $(call grade_synth,$(GRADE),$(GRADE_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES)))

# $(call grade_stage,BUILD,STAGE,PREVIOUS,EXTRA_INPUTS)
define grade_stage
$(1)/pd/$(2)/inputs.sha: $(call stage_file,flow/grade,$(2)) $(GRADE_LAYOUT_COMMON) $(4) $(if $(3),$(1)/pd/$(3)/inputs.sha) FORCE
	$$(update_stamp)

$(1)/pd/$(2)/diaspore_spmm.odb: $(1)/pd/$(2)/inputs.sha | $(if $(3),$(1)/pd/$(3)/diaspore_spmm.odb)
	$(call flow_env,flow/grade,$(1)) FLOW_PREVIOUS=$(3) $$(PNR) $(call stage_file,flow/grade,$(2)) > $(1)/pd/$(2)/$(2).log 2>&1 || { tail -20 $(1)/pd/$(2)/$(2).log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(1)/pd/$(2)/$(2).log; then echo "$(2): a constraint names nothing"; exit 1; fi
	@grep -E '^(floorplan|macros|scan_swap|scan_stitch|place|spares|cts|finish):|^(wns|tns|worst slack) ' $(1)/pd/$(2)/$(2).log || true
endef

# $(call grade_place,BUILD): the stages up to legal placement
define grade_place
$(call grade_stage,$(1),floorplan,,$(1)/synth/diaspore_spmm.v)
$(call grade_stage,$(1),macros,floorplan,flow/pin_order.txt)
$(call grade_stage,$(1),pins,macros,flow/pin_order.txt)
$(call grade_stage,$(1),pdn,pins)
$(call grade_stage,$(1),scan_swap,pdn)
$(call grade_stage,$(1),global_place,scan_swap)
$(call grade_stage,$(1),scan_stitch,global_place)
$(call grade_stage,$(1),place,scan_stitch)
endef

# $(call grade_route,BUILD,BEFORE_CTS): clock trees, routing and fill
define grade_route
$(call grade_stage,$(1),cts,$(2))
$(call grade_stage,$(1),global_route,cts)
$(call grade_stage,$(1),route,global_route)
$(call grade_stage,$(1),finish,route)
endef

$(eval $(call grade_place,$(GRADE_TRIAL)))

# The netlist of 1.3, synthesized for 1.0 ns, placed at 0.833 ns: what the
# trial would have found without a new synthesis
GRADE_TRIAL_1G := build/grade_trial_1g

$(GRADE_TRIAL_1G)/synth/diaspore_spmm.v: $(ECO2_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call grade_place,$(GRADE_TRIAL_1G)))

.PHONY: grade_trial_1g
grade_trial_1g: $(GRADE_TRIAL_1G)/pd/place/diaspore_spmm.odb
	$(call path_classes,$(GRADE_TRIAL_1G),place,placement,ideal)
$(eval $(call grade_route,$(GRADE_TRIAL),place))
$(eval $(call grade_place,$(GRADE)))

# Spare groups of the grade, planned on free sites of the legal placement
# by the planner of 1.2, and placed ahead of the clock trees
GRADE_SPARE_PLAN = $(PYTHON) flow/spare_plan.py $(addprefix --lef ,$(SPARE_LEFS))

$(GRADE)/pd/spares/spares.tsv: $(GRADE)/pd/place/inputs.sha flow/spare_plan.py | $(GRADE)/pd/place/diaspore_spmm.odb
	@mkdir -p $(@D)
	$(GRADE_SPARE_PLAN) $(call spare_rule,flow/grade) --def $(GRADE)/pd/place/diaspore_spmm.def --out $@.new > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	sed -i '1s/.*/# Spare cells of release 2.0, written by flow\/spare_plan.py/' $@.new
	@mv $@.new $@
	@cat $(@D)/plan.log

$(eval $(call grade_stage,$(GRADE),spares,place,$(GRADE)/pd/spares/spares.tsv))
$(eval $(call grade_route,$(GRADE),spares))

GRADE_FINAL := $(GRADE)/final

$(addprefix $(GRADE_FINAL)/diaspore_spmm,.def .v _ss.spef _ff.spef): $(GRADE)/pd/finish/diaspore_spmm.odb
	@test -s $@

# The spare map takes the leaf arrivals of the final layout, at SS and then
# at FF.
$(GRADE_FINAL)/spare_map.tsv: $(GRADE)/pd/finish/inputs.sha flow/stages/spare_map.tcl | $(GRADE)/pd/finish/diaspore_spmm.odb
	@for corner in SS FF; do \
	    $(call flow_env,flow/grade,$(GRADE)) CORNER=$$corner $(PNR) flow/stages/spare_map.tcl > $(GRADE)/pd/finish/spare_map_$$corner.log 2>&1 \
	        || { tail -20 $(GRADE)/pd/finish/spare_map_$$corner.log; exit 1; }; \
	    grep '^spare_map' $(GRADE)/pd/finish/spare_map_$$corner.log; \
	done

$(GRADE_FINAL)/gds_inputs.sha: flow/merge_gds.py $(GRADE)/pd/finish/inputs.sha FORCE
	$(update_stamp)

$(GRADE_FINAL)/diaspore_spmm.gds: $(GRADE_FINAL)/gds_inputs.sha | $(GRADE_FINAL)/diaspore_spmm.def
	$(call merge_gds,$(GRADE_FINAL))

.PHONY: grade grade_place
grade: $(GRADE_FINAL)/diaspore_spmm.gds $(GRADE_FINAL)/spare_map.tsv
grade_place: $(GRADE)/pd/place/diaspore_spmm.odb

grade_trial_synth: $(GRADE_TRIAL)/synth/diaspore_spmm.v
grade_trial: $(GRADE_TRIAL)/pd/place/diaspore_spmm.odb

# Every output port of the grade's RTL, cycle by cycle, against that of
# 1.3 over the bench's own runs. The comparison must fail on a copy of the
# grade's RTL with one register stage added before the result register.
PORT_COMPARE = $(PYTHON) scripts/port_compare.py --tb $(GRADE_SRC)/tb/diaspore_spmm_tb.sv --design grade/design.json --jobs 4

.PHONY: grade_ports grade_ports_bad
grade_ports: | $(ECO2_SRC)/applied $(GRADE_SRC)/applied
	$(PORT_COMPARE) --ref $(ECO2_SRC)/rtl --new $(GRADE_SRC)/rtl --work build/ports/grade

grade_ports_bad: | $(ECO2_SRC)/applied $(GRADE_SRC)/applied
	@mkdir -p build/checks
	rm -rf build/checks/port_added_stage
	$(PYTHON) $(CHECKS)/add_stage.py --rtl $(GRADE_SRC)/rtl --out build/checks/port_added_stage
	$(call must_fail,port_added_stage,01_workload_workload .*first difference at cycle 353: res_data,$(PORT_COMPARE) --ref $(ECO2_SRC)/rtl --new build/checks/port_added_stage --work build/checks/port_added_stage_work)

# Worst setup path of every endpoint, sorted into classes: the placement
# under ideal clocks, and the global routes under the built trees
# $(call path_classes,BUILD,STAGE,PARASITICS,CLOCKS)
define path_classes
	$(call flow_env,flow/grade,$(1)) STAGE=$(2) PARASITICS=$(3) CLOCKS=$(4) OUT=$(1)/classes_$(2).tsv \
	    $(PNR) scripts/path_classes.tcl > $(1)/classes_$(2).log 2>&1 || { tail -5 $(1)/classes_$(2).log; exit 1; }
	@column -t -s "$$(printf '\t')" $(1)/classes_$(2).tsv | cut -c1-150
endef

.PHONY: grade_trial_classes grade_classes grade_trial_picture
grade_trial_classes: $(GRADE_TRIAL)/pd/place/diaspore_spmm.odb
	$(call path_classes,$(GRADE_TRIAL),place,placement,ideal)

grade_classes: $(GRADE_FINAL)/diaspore_spmm_ss.spef
	$(call path_classes,$(GRADE),place,placement,ideal)
	$(call path_classes,$(GRADE),global_route,global_route,propagated)
	$(call path_classes,$(GRADE),finish,$(GRADE_FINAL)/diaspore_spmm_ss.spef,propagated)

grade_trial_picture: $(GRADE_TRIAL)/pd/place/diaspore_spmm.odb
	QT_QPA_PLATFORM=offscreen STAGE=place DEF=$(GRADE_TRIAL)/pd/place/diaspore_spmm.def IMAGE_OUT=doc/images/diaspore_spmm_1200_trial.png \
	    IMAGE_WIDTH=1200 $(VIEWER) flow/image.tcl > $(GRADE_TRIAL)/picture.log 2>&1 || { tail $(GRADE_TRIAL)/picture.log; exit 1; }

# The one-lane derivative (release 3.0)
# The RTL of 1.3 (the locked RTL with both locked patches) elaborated at
# LANES = 1 through the package define, with no source change, laid out at
# 1.0 GHz in an outline of its own with its own settings (flow/lane1/) and
# constraints (constraints/lane1/). Its bench is the 1.3 bench with the
# patches in lane1/, applied to a copy after the two locked patches.
LANE1 := build/lane1
LANE1_TRIAL := build/lane1_trial
LANE1_SRC := $(LANE1)/src
LANE1_PATCHES := $(sort $(wildcard lane1/*.patch))

$(LANE1_SRC)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(ECO1_PATCHES) $(ECO2_PATCHES) $(LANE1_PATCHES) FORCE
	$(update_stamp)

$(LANE1_SRC)/applied: $(LANE1_SRC)/inputs.sha
	rm -rf $(LANE1_SRC)/rtl $(LANE1_SRC)/tb
	cp -r rtl tb $(LANE1_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(LANE1_PATCHES); do patch -s -d $(LANE1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo $(ECO1_PATCHES) $(ECO2_PATCHES) $(LANE1_PATCHES) > $@

# The patched testbench, for the gate-level runs of the derivative
$(LANE1_SRC)/tb/diaspore_spmm_tb.sv: $(LANE1_SRC)/applied
	@test -s $@

.PHONY: lane1_src lane1_synth
lane1_src: $(LANE1_SRC)/applied

# Synthesis of the 1.3 RTL at LANES = 1 and 1.0 ns, with the script and
# constraints of 1.0
$(LANE1)/synth/inputs.sha: $(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) tools/synth.tcl constraints/func.sdc FORCE
	$(update_stamp)

$(LANE1)/synth/diaspore_spmm.v: $(LANE1)/synth/inputs.sha | $(ECO2_SRC)/applied
	LANES=1 SYNTH_DIR=$(LANE1)/synth $(SYNTH) tools/synth.tcl $(ECO2_RTL) > $(LANE1)/synth/synth.log 2>&1 || { tail -20 $(LANE1)/synth/synth.log; exit 1; }
	@cat $(LANE1)/synth/report.txt

lane1_synth: $(LANE1)/synth/diaspore_spmm.v

# Layout stages of the derivative, each with its database and DEF in
# BUILD/pd/STAGE/. The folder holds the settings, and a stage file there
# stands in for the one of flow/stages/.
# $(call lane1_stage,BUILD,FOLDER,STAGE,PREVIOUS,EXTRA_INPUTS)
define lane1_stage
$(1)/pd/$(3)/inputs.sha: $(call stage_file,$(2),$(3)) $(FLOW_COMMON) $(call settings_files,$(2)) constraints/lane1/func.sdc $(5) $(if $(4),$(1)/pd/$(4)/inputs.sha) FORCE
	$$(update_stamp)

$(1)/pd/$(3)/diaspore_spmm.odb: $(1)/pd/$(3)/inputs.sha | $(if $(4),$(1)/pd/$(4)/diaspore_spmm.odb)
	$(call flow_env,$(2),$(1)) FLOW_PREVIOUS=$(4) $$(PNR) $(call stage_file,$(2),$(3)) > $(1)/pd/$(3)/$(3).log 2>&1 || { tail -20 $(1)/pd/$(3)/$(3).log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(1)/pd/$(3)/$(3).log; then echo "$(3): a constraint names nothing"; exit 1; fi
	@grep -E '^(floorplan|macros|scan_swap|scan_stitch|place|spares|cts|finish):|^(wns|tns|worst slack) ' $(1)/pd/$(3)/$(3).log || true
endef

# Spare groups, planned on free sites of the legal placement by the
# planner of 1.2 and placed ahead of the clock trees
LANE1_SPARE_PLAN = $(PYTHON) flow/spare_plan.py $(addprefix --lef ,$(filter-out %/$(X_MACRO).lef,$(SPARE_LEFS)) $(PLATFORM)/lef/fakeram7_256x32.lef)

# $(call lane1_layout,BUILD,NAME,FOLDER): every stage from the floorplan
# to the final files, spare map and GDS of one build at LANES = 1. The
# spares follow the rule of 3.0.
define lane1_layout
$(call lane1_stage,$(1),$(3),floorplan,,$(1)/synth/diaspore_spmm.v)
$(call lane1_stage,$(1),$(3),macros,floorplan,flow/lane1/pin_order.txt)
$(call lane1_stage,$(1),$(3),pins,macros,flow/lane1/pin_order.txt)
$(call lane1_stage,$(1),$(3),pdn,pins)
$(call lane1_stage,$(1),$(3),scan_swap,pdn)
$(call lane1_stage,$(1),$(3),global_place,scan_swap)
$(call lane1_stage,$(1),$(3),scan_stitch,global_place)
$(call lane1_stage,$(1),$(3),place,scan_stitch)

$(1)/pd/spares/spares.tsv: $(1)/pd/place/inputs.sha flow/spare_plan.py | $(1)/pd/place/diaspore_spmm.odb
	@mkdir -p $$(@D)
	$$(LANE1_SPARE_PLAN) $$(call spare_rule,flow/lane1) --def $(1)/pd/place/diaspore_spmm.def --out $$@.new > $$(@D)/plan.log 2>&1 || { cat $$(@D)/plan.log; exit 1; }
	sed -i '1s/.*/# Spare cells of $(2), written by flow\/spare_plan.py/' $$@.new
	@mv $$@.new $$@
	@cat $$(@D)/plan.log

$(call lane1_stage,$(1),$(3),spares,place,$(1)/pd/spares/spares.tsv)
$(call lane1_stage,$(1),$(3),cts,spares)
$(call lane1_stage,$(1),$(3),global_route,cts)
$(call lane1_stage,$(1),$(3),route,global_route)
$(call lane1_stage,$(1),$(3),finish,route)

$(addprefix $(1)/final/diaspore_spmm,.def .v _ss.spef _ff.spef): $(1)/pd/finish/diaspore_spmm.odb
	@test -s $$@

$(1)/final/spare_map.tsv: $(1)/pd/finish/inputs.sha flow/stages/spare_map.tcl | $(1)/pd/finish/diaspore_spmm.odb
	@for corner in SS FF; do \
	    $(call flow_env,$(3),$(1)) CORNER=$$$$corner $$(PNR) flow/stages/spare_map.tcl > $(1)/pd/finish/spare_map_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/pd/finish/spare_map_$$$$corner.log; exit 1; }; \
	    grep '^spare_map' $(1)/pd/finish/spare_map_$$$$corner.log; \
	done

$(1)/final/gds_inputs.sha: flow/merge_gds.py $(1)/pd/finish/inputs.sha FORCE
	$$(update_stamp)

$(1)/final/diaspore_spmm.gds: $(1)/final/gds_inputs.sha | $(1)/final/diaspore_spmm.def
	$$(call merge_gds,$(1)/final,fakeram7_256x32)
endef

$(eval $(call lane1_layout,$(LANE1),release 3.0,flow/lane1))

LANE1_FINAL := $(LANE1)/final

.PHONY: lane1 lane1_place lane1_route lane1_classes lane1_place_classes lane1_trial_picture
lane1: $(LANE1_FINAL)/diaspore_spmm.gds $(LANE1_FINAL)/spare_map.tsv
lane1_place: $(LANE1)/pd/place/diaspore_spmm.odb
lane1_route: $(LANE1)/pd/global_route/diaspore_spmm.odb

# Path classes of the derivative at placement, global route and sign-off's
# corner of the flow's extraction
LANE1_CLASSES = $(call flow_env,flow/lane1,$(LANE1)) STAGE=$(1) PARASITICS=$(2) CLOCKS=$(3) OUT=$(LANE1)/classes_$(1).tsv \
    $(PNR) scripts/path_classes.tcl > $(LANE1)/classes_$(1).log 2>&1 || { tail -5 $(LANE1)/classes_$(1).log; exit 1; }; \
    column -t -s "$$(printf '\t')" $(LANE1)/classes_$(1).tsv | cut -c1-150

lane1_place_classes: $(LANE1)/pd/place/diaspore_spmm.odb
	@$(call LANE1_CLASSES,place,placement,ideal)

lane1_classes: $(LANE1_FINAL)/diaspore_spmm_ss.spef
	@$(call LANE1_CLASSES,place,placement,ideal)
	@$(call LANE1_CLASSES,global_route,global_route,propagated)
	@$(call LANE1_CLASSES,finish,$(LANE1_FINAL)/diaspore_spmm_ss.spef,propagated)

lane1_trial_picture: $(LANE1)/pd/place/diaspore_spmm.odb
	QT_QPA_PLATFORM=offscreen STAGE=place DEF=$(LANE1)/pd/place/diaspore_spmm.def IMAGE_OUT=doc/images/diaspore_spmm_lane1_trial.png \
	    IMAGE_WIDTH=1200 $(VIEWER) flow/image.tcl > $(LANE1)/picture.log 2>&1 || { tail $(LANE1)/picture.log; exit 1; }

# Checks of the derivative's placed design: constraints of both modes,
# floorplan and scan targets held to the outline of the settings file,
# the same check on bad inputs, equivalence with the LANES = 1 RTL, and
# the early sign-off
LANE1_FLOORPLAN_ARGS := --settings flow/lane1/settings.tcl --pin-order flow/lane1/pin_order.txt
LANE1_CHECK_PLACED = $(PYTHON) scripts/check_floorplan.py --floorplan $(LANE1)/pd/floorplan/diaspore_spmm.def $(LANE1_FLOORPLAN_ARGS) --placed

.PHONY: lane1_check_sdc lane1_check_floorplan lane1_check_floorplan_bad lane1_equiv lane1_equiv_bad lane1_early
lane1_check_sdc: $(LANE1)/pd/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    $(call flow_env,flow/lane1,$(LANE1)) MODE=$$mode $(PNR) flow/stages/check_sdc.tcl > $(LANE1)/pd/place/check_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(LANE1)/pd/place/check_sdc_$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(LANE1)/pd/place/check_sdc_$$mode.log; then echo "check_sdc: $$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(LANE1)/pd/place/check_sdc_$$mode.log; \
	done

lane1_check_floorplan: $(LANE1)/pd/place/diaspore_spmm.odb
	$(LANE1_CHECK_PLACED) $(LANE1)/pd/place/diaspore_spmm.def

# The outline check must fail on the die of 1.0 (a copy of the floorplan
# with 1.0's die area), on the 53% target and on two swapped south pins.
LANE1_BAD := build/checks/lane1

lane1_check_floorplan_bad: $(LANE1)/pd/place/diaspore_spmm.odb
	@mkdir -p $(LANE1_BAD)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 215460 110430 ) ;/' $(LANE1)/pd/floorplan/diaspore_spmm.def > $(LANE1_BAD)/die_of_1.0.def
	$(call must_fail,lane1_outline_1.0,the die is 215.460 x 110.430 um$(comma) flow/lane1/settings.tcl fixes it at 165.240 x 85.320 um,$(PYTHON) scripts/check_floorplan.py --floorplan $(LANE1_BAD)/die_of_1.0.def $(LANE1_FLOORPLAN_ARGS) --placed $(LANE1)/pd/place/diaspore_spmm.def)
	$(call must_fail,lane1_floorplan_target,is not within 1 point of 53.0%,$(LANE1_CHECK_PLACED) $(LANE1)/pd/place/diaspore_spmm.def --utilization 0.53)
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/lane1/pin_order.txt > $(LANE1_BAD)/pin_order_swapped.txt
	$(call must_fail,lane1_floorplan_swapped,the pin-order file says,$(PYTHON) scripts/check_floorplan.py --floorplan $(LANE1)/pd/floorplan/diaspore_spmm.def --settings flow/lane1/settings.tcl --pin-order $(LANE1_BAD)/pin_order_swapped.txt --placed $(LANE1)/pd/place/diaspore_spmm.def)

# Equivalence runs against the LANES = 1 elaboration, and must fail on the
# netlist of 1.3, which is synthesized at LANES = 2.
lane1_equiv: $(LANE1)/pd/place/diaspore_spmm.odb | $(LANE1_SRC)/applied
	LANES=1 $(EQUIV_CHECK) -netlist $(LANE1)/pd/place/diaspore_spmm.v -synth $(LANE1)/synth -rtl $(LANE1_SRC)/rtl -out build/equiv/lane1_place

lane1_equiv_bad: $(ECO2_NETLIST) $(LANE1)/synth/diaspore_spmm.v | $(LANE1_SRC)/applied
	@mkdir -p build/checks
	$(call must_fail,lane1_equiv_lanes2,u_xtile.g_copy.0..u_ram.g_one_lane.u_macro of type cell:fakeram7_256x32 has no partner,LANES=1 $(EQUIV_CHECK) -netlist $(ECO2_NETLIST) -synth $(LANE1)/synth -rtl $(LANE1_SRC)/rtl -out build/equiv/lane1_lanes2)

lane1_early: $(LANE1)/pd/place/diaspore_spmm.odb
	signoff run signoff/diaspore_spmm_lane1.toml --early $(LANE1)/pd/place/diaspore_spmm.def --out build/signoff/ci-lane1-early

# Overflow of the placement's first global routes, marked in red on a
# picture of the placement
LANE1_PICTURE_AREA := -2 -2 167.24 87.32

.PHONY: lane1_congestion
lane1_congestion: $(LANE1)/pd/place/diaspore_spmm.odb
	$(call flow_env,flow/lane1,$(LANE1)) $(PNR) flow/stages/congestion.tcl > $(LANE1)/congestion_place.log 2>&1 || { tail -20 $(LANE1)/congestion_place.log; exit 1; }
	@grep -E 'GRT-90(10|38)' $(LANE1)/congestion_place.log
	QT_QPA_PLATFORM=offscreen STAGE=place DEF=$(LANE1)/pd/place/diaspore_spmm.def IMAGE_OUT=doc/images/diaspore_spmm_lane1_congestion.png \
	    IMAGE_AREA="$(LANE1_PICTURE_AREA)" IMAGE_RESOLUTION=0.17 $(VIEWER) flow/image.tcl > $(LANE1)/congestion_picture.log 2>&1 \
	    || { tail $(LANE1)/congestion_picture.log; exit 1; }
	convert doc/images/diaspore_spmm_lane1_congestion.png -fill none -stroke '#ff2020' -strokewidth 2 \
	    -draw "$$($(PYTHON) flow/mark_congestion.py --report $(LANE1)/congestion_place.rpt --area '$(LANE1_PICTURE_AREA)' --resolution 0.17)" \
	    doc/images/diaspore_spmm_lane1_congestion.png

flow/lane1/pin_order.txt: rtl/diaspore_pkg.sv scripts/write_pin_order.py
	$(PYTHON) scripts/write_pin_order.py $@ --design "diaspore_spmm (one-lane derivative)"

# Function of the derivative
# The sign-off command's function checks run the derivative's bench on the
# RTL of 1.3 at LANES = 1 (design.json of lane1). The bench runs below use
# the same RTL copy, at the LANES of their define.
BENCH_RUNS = $(PYTHON) scripts/bench_runs.py --rtl $(LANE1_SRC)/rtl --jobs 4
LANE1_TB := $(LANE1_SRC)/tb/diaspore_spmm_tb.sv
RELEASED_TB := $(ECO2_SRC)/tb/diaspore_spmm_tb.sv

.PHONY: lane1_function lane1_bench lane1_bench_1.3 lane1_bench_match lane1_bench_match_bad lane1_root_2 lane1_rtl_2 lane1_benches
lowpower_function: lowpower_src
	signoff run signoff/diaspore_spmm_low_power.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-lowpower-function

lane1_function: lane1_src
	signoff run signoff/diaspore_spmm_lane1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-lane1-function

lane1_bench: lane1_src
	$(BENCH_RUNS) --tb $(LANE1_TB) --design lane1/design.json --lanes 1 --work $(LANE1)/bench/lane1

# The bench of 1.3 reads every case from tests/cases, so it runs in a folder
# whose tests/cases is the LANES = 1 root. It must fail in exactly the runs
# that check split chunks, and pass the rest.
lane1_bench_1.3: lane1_src eco2_src
	@mkdir -p build/checks
	$(call must_fail,lane1_bench_1.3,FAIL: 5 of 12 runs failed: 05_flags_flags 06_passes_passes 07_random_random_1 08_random_random_2 12_axi_short$$,$(BENCH_RUNS) --tb $(RELEASED_TB) --design lane1/design.json --lanes 1 --case-root tests/cases/lane1 --fixed-root --work build/checks/lane1_bench_1.3_work)
	@if grep 'ERROR' build/checks/lane1_bench_1.3.log | grep -v split; then echo "lane1_bench_1.3: an error above is not about split chunks"; exit 1; fi
	@grep -E '^bench_runs: [0-9]+_.*FAIL|ERROR' build/checks/lane1_bench_1.3.log

# At LANES = 2 and the default root, the derivative's bench must print the
# same lines as the bench of 1.3 and drive the same port values in every
# run. The bad input is a copy that skips the split report where the case
# plans splits, the guard turned the wrong way.
LANE1_MATCH = $(BENCH_RUNS) --ref-tb $(RELEASED_TB) --design eco/eco2/design.json --lanes 2

lane1_bench_match: lane1_src eco2_src
	$(LANE1_MATCH) --tb $(LANE1_TB) --work $(LANE1)/bench/match

lane1_bench_match_bad: lane1_src eco2_src
	@mkdir -p build/checks/lane1_inverted_guard
	sed '/task automatic report_splits/a\    if (n_splits > 0) return;' $(LANE1_TB) > build/checks/lane1_inverted_guard/diaspore_spmm_tb.sv
	$(call must_fail,lane1_inverted_guard,05_flags_flags .*first difference at bench line,$(LANE1_MATCH) --tb build/checks/lane1_inverted_guard/diaspore_spmm_tb.sv --work build/checks/lane1_inverted_guard_work)
	@grep -E '^bench_runs: .*FAIL' build/checks/lane1_inverted_guard.log | cut -c1-240

# The derivative's bench at LANES = 1 given the LANES = 2 root, and on the
# RTL at LANES = 2, must stop at the ID register in every run.
lane1_root_2: lane1_src
	@mkdir -p build/checks
	$(call must_fail,lane1_root_2,ID reports LANES = 1$(comma) case .* was written for LANES = 2,$(BENCH_RUNS) --tb $(LANE1_TB) --design lane1/design.json --lanes 1 --case-root tests/cases --work build/checks/lane1_root_2_work)
	@$(call every_run_at_id,lane1_root_2)

lane1_rtl_2: lane1_src
	@mkdir -p build/checks
	$(call must_fail,lane1_rtl_2,ID reports LANES = 2$(comma) case .* was written for LANES = 1,$(BENCH_RUNS) --tb $(LANE1_TB) --design lane1/design.json --lanes 2 --work build/checks/lane1_rtl_2_work)
	@$(call every_run_at_id,lane1_rtl_2)

# $(call every_run_at_id,NAME): every run failed, each with the ID check as its first error
define every_run_at_id
grep -q 'FAIL: 12 of 12 runs failed' build/checks/$(1).log || { echo "$(1): not every run failed"; exit 1; }; \
test "$$(grep -A1 -E '^bench_runs: [0-9]+_.*FAIL' build/checks/$(1).log | grep -c 'ERROR .*: ID reports LANES')" = 12 \
    || { echo "$(1): a run failed first on something other than the ID check"; exit 1; }; \
grep -m 2 'ERROR' build/checks/$(1).log
endef

lane1_benches: lane1_bench lane1_bench_1.3 lane1_bench_match lane1_bench_match_bad lane1_root_2 lane1_rtl_2
	@echo "lane1_benches: all steps passed"

# The power-recovery release (4.0)
# The RTL of 1.3 with the patches in lowpower/, applied to a copy after the
# two locked patches: a register head in the nonzero FIFO, whose macros
# then take only the overflow, and a clock gate on every macro clock pin.
LOWPOWER := build/lowpower
LOWPOWER_SRC := $(LOWPOWER)/src
LOWPOWER_PATCHES := $(sort $(wildcard lowpower/*.patch))

$(LOWPOWER_SRC)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(ECO1_PATCHES) $(ECO2_PATCHES) $(LOWPOWER_PATCHES) FORCE
	$(update_stamp)

$(LOWPOWER_SRC)/applied: $(LOWPOWER_SRC)/inputs.sha
	rm -rf $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb
	cp -r rtl tb $(LOWPOWER_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(LOWPOWER_PATCHES); do patch -s -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo $(ECO1_PATCHES) $(ECO2_PATCHES) $(LOWPOWER_PATCHES) > $@

$(LOWPOWER_SRC)/tb/diaspore_spmm_tb.sv: $(LOWPOWER_SRC)/applied
	@test -s $@

.PHONY: lowpower_src lowpower_bench lowpower_ports lowpower_ports_bad lowpower_macro_models lowpower_macro_models_bad
lowpower_src: $(LOWPOWER_SRC)/applied

# The bench of 1.3, unchanged, over the runs of 1.3 on the RTL of 4.0
lowpower_bench: lowpower_src eco2_src
	$(PYTHON) scripts/bench_runs.py --rtl $(LOWPOWER_SRC)/rtl --tb $(RELEASED_TB) --design eco/eco2/design.json --lanes 2 \
	    --jobs 4 --work $(LOWPOWER)/bench/released

# Every output port of 4.0's RTL, cycle by cycle, against that of 1.3 over
# the runs of the bench of 1.3. The comparison must fail on a copy of 4.0's
# RTL with one register stage added before the result register.
LOWPOWER_PORTS = $(PYTHON) scripts/port_compare.py --tb $(RELEASED_TB) --design eco/eco2/design.json --jobs 4 --ref $(ECO2_SRC)/rtl

lowpower_ports: lowpower_src eco2_src
	$(LOWPOWER_PORTS) --new $(LOWPOWER_SRC)/rtl --work build/ports/lowpower

lowpower_ports_bad: lowpower_src eco2_src
	@mkdir -p build/checks
	rm -rf build/checks/lowpower_added_stage
	$(PYTHON) $(CHECKS)/add_stage.py --rtl $(LOWPOWER_SRC)/rtl --out build/checks/lowpower_added_stage
	$(call must_fail,lowpower_added_stage,01_workload_workload .*first difference at cycle 353: res_data,$(LOWPOWER_PORTS) --new build/checks/lowpower_added_stage --work build/checks/lowpower_added_stage_work)

# Bench targets of 4.0, each with its failing case
.PHONY: lowpower_benches lowpower_function
lowpower_benches: lowpower_bench lowpower_ports lowpower_ports_bad lowpower_macro_models lowpower_macro_models_bad \
    lowpower_own_bench lowpower_own_bench_bad lowpower_head_cases lowpower_head_cases_bad \
    lowpower_head_mutants lowpower_head_mutants_bad fifo_level_trace fifo_level_trace_bad
	@echo "lowpower_benches: all steps passed"

# The macro models behind their clock gates: a port with no clock edge
# keeps its read word through a stall, and a clocked cycle without a read
# still gives X. The bench must fail on a copy of the wrappers whose gates
# are always open.
MACRO_GATING = $(PYTHON) tests/unit/macro_gating.py --models sim --work

lowpower_macro_models: lowpower_src
	$(MACRO_GATING) $(LOWPOWER)/macro_gating --rtl $(LOWPOWER_SRC)/rtl

lowpower_macro_models_bad: lowpower_src
	@mkdir -p build/checks/gates_open
	for name in fifo_ram x_ram; do \
	    sed 's/\.enable *(\(write_enable\|read_enable\|enable\)),/.enable      (1'"'"'b1),/' $(LOWPOWER_SRC)/rtl/$$name.sv > build/checks/gates_open/$$name.sv; done
	$(call must_fail,lowpower_gates_open,kept word .* is X,$(MACRO_GATING) build/checks/gates_open_work --rtl $(LOWPOWER_SRC)/rtl --wrappers build/checks/gates_open)

# Layout of the power-recovery release
# 4.0 is laid out from its RTL in the outline and pins of 1.0 by its own
# settings (flow/lowpower/) and constraints (constraints/lowpower/), with the
# grade's synthesis script at the period of those constraints. The trial
# runs the RTL of 1.3 unchanged through the same synthesis and flow, to
# the final layout.
LOWPOWER_TRIAL := build/lowpower_trial

# $(call lowpower_synth,BUILD,SOURCE_FOLDER,INPUTS): synthesis at the
# period of constraints/lowpower/func.sdc of the RTL in SOURCE_FOLDER
define lowpower_synth
$(1)/synth/inputs.sha: $(3) tools/synth_grade.tcl constraints/lowpower/func.sdc FORCE
	$$(update_stamp)

$(1)/synth/diaspore_spmm.v: $(1)/synth/inputs.sha | $(2)/applied
	SYNTH_DIR=$(1)/synth SYNTH_SDC=constraints/lowpower/func.sdc $$(SYNTH) tools/synth_grade.tcl \
	    $(2)/rtl/diaspore_pkg.sv $$$$(ls $(2)/rtl/*.sv | grep -v /diaspore_pkg.sv) \
	    > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	@cat $(1)/synth/report.txt
endef

$(eval $(call lowpower_synth,$(LOWPOWER_TRIAL),$(ECO2_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES)))
$(eval $(call lowpower_synth,$(LOWPOWER),$(LOWPOWER_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) lowpower/rtl.patch))

# $(call release_stage,BUILD,STAGE,PREVIOUS,EXTRA_INPUTS,RELEASE_FOLDER)
define release_stage
$(1)/pd/$(2)/inputs.sha: $(call stage_file,$(5),$(2)) $(FLOW_COMMON) $(call settings_files,$(5)) $(call setting,$(5),constraints)/func.sdc $(4) $(if $(3),$(1)/pd/$(3)/inputs.sha) FORCE
	$$(update_stamp)

$(1)/pd/$(2)/diaspore_spmm.odb: $(1)/pd/$(2)/inputs.sha | $(if $(3),$(1)/pd/$(3)/diaspore_spmm.odb)
	$(call flow_env,$(5),$(1)) FLOW_PREVIOUS=$(3) $$(PNR) $(call stage_file,$(5),$(2)) > $(1)/pd/$(2)/$(2).log 2>&1 || { tail -20 $(1)/pd/$(2)/$(2).log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(1)/pd/$(2)/$(2).log; then echo "$(2): a constraint names nothing"; exit 1; fi
	@grep -E '^(floorplan|macros|macro_gates|scan_swap|scan_stitch|place|spares|cts|finish):|^(wns|tns|worst slack) ' $(1)/pd/$(2)/$(2).log || true
endef

# $(call release_layout,BUILD,NAME,RELEASE_FOLDER): every stage from the
# floorplan to the final files, spare map and GDS of one build of 4.0 or
# a later release. The spare groups are planned on free sites of the legal
# placement by the planner of 1.2 and placed ahead of the clock trees.
define release_layout
$(call release_stage,$(1),floorplan,,$(1)/synth/diaspore_spmm.v,$(3))
$(call release_stage,$(1),macros,floorplan,$(call setting,$(3),pin_order),$(3))
$(call release_stage,$(1),pins,macros,$(call setting,$(3),pin_order),$(3))
$(call release_stage,$(1),pdn,pins,,$(3))
$(call release_stage,$(1),macro_gates,pdn,,$(3))
$(call release_stage,$(1),scan_swap,macro_gates,,$(3))
$(call release_stage,$(1),global_place,scan_swap,,$(3))
$(call release_stage,$(1),scan_stitch,global_place,,$(3))
$(call release_stage,$(1),place,scan_stitch,,$(3))

$(1)/pd/spares/spares.tsv: $(1)/pd/place/inputs.sha flow/spare_plan.py | $(1)/pd/place/diaspore_spmm.odb
	@mkdir -p $$(@D)
	$$(GRADE_SPARE_PLAN) $$(call spare_rule,$(3)) --def $(1)/pd/place/diaspore_spmm.def --out $$@.new > $$(@D)/plan.log 2>&1 || { cat $$(@D)/plan.log; exit 1; }
	sed -i '1s/.*/# Spare cells of $(2), written by flow\/spare_plan.py/' $$@.new
	@mv $$@.new $$@
	@cat $$(@D)/plan.log

$(call release_stage,$(1),spares,place,$(1)/pd/spares/spares.tsv,$(3))
$(call release_stage,$(1),cts,spares,,$(3))
$(call release_stage,$(1),global_route,cts,,$(3))
$(call release_stage,$(1),route,global_route,,$(3))
$(call release_stage,$(1),finish,route,,$(3))

$(addprefix $(1)/final/diaspore_spmm,.def .v _ss.spef _ff.spef): $(1)/pd/finish/diaspore_spmm.odb
	@test -s $$@

$(1)/final/spare_map.tsv: $(1)/pd/finish/inputs.sha flow/stages/spare_map.tcl | $(1)/pd/finish/diaspore_spmm.odb
	@for corner in SS FF; do \
	    $(call flow_env,$(3),$(1)) CORNER=$$$$corner $$(PNR) flow/stages/spare_map.tcl > $(1)/pd/finish/spare_map_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/pd/finish/spare_map_$$$$corner.log; exit 1; }; \
	    grep '^spare_map' $(1)/pd/finish/spare_map_$$$$corner.log; \
	done

$(1)/final/gds_inputs.sha: flow/merge_gds.py $(1)/pd/finish/inputs.sha FORCE
	$$(update_stamp)

$(1)/final/diaspore_spmm.gds: $(1)/final/gds_inputs.sha | $(1)/final/diaspore_spmm.def
	$$(call merge_gds,$(1)/final)
endef

$(eval $(call release_layout,$(LOWPOWER_TRIAL),the trial of release 4.0,flow/lowpower))
$(eval $(call release_layout,$(LOWPOWER),release 4.0,flow/lowpower))

.PHONY: lowpower lowpower_synth lowpower_place lowpower_trial lowpower_trial_synth lowpower_trial_place
lowpower: $(LOWPOWER)/final/diaspore_spmm.gds $(LOWPOWER)/final/spare_map.tsv
lowpower_synth: $(LOWPOWER)/synth/diaspore_spmm.v
lowpower_place: $(LOWPOWER)/pd/place/diaspore_spmm.odb
lowpower_trial: $(LOWPOWER_TRIAL)/final/diaspore_spmm.gds $(LOWPOWER_TRIAL)/final/spare_map.tsv
lowpower_trial_synth: $(LOWPOWER_TRIAL)/synth/diaspore_spmm.v
lowpower_trial_place: $(LOWPOWER_TRIAL)/pd/place/diaspore_spmm.odb

# Path classes at placement, global route and sign-off's corner of the
# flow's extraction
LOWPOWER_CLASSES = $(call flow_env,flow/lowpower,$(1)) STAGE=$(2) PARASITICS=$(3) CLOCKS=$(4) OUT=$(1)/classes_$(2).tsv \
    $(PNR) scripts/path_classes.tcl > $(1)/classes_$(2).log 2>&1 || { tail -5 $(1)/classes_$(2).log; exit 1; }; \
    column -t -s "$$(printf '\t')" $(1)/classes_$(2).tsv | cut -c1-150

.PHONY: lowpower_trial_classes lowpower_trial_route_classes lowpower_place_classes lowpower_classes
lowpower_trial_classes: $(LOWPOWER_TRIAL)/pd/place/diaspore_spmm.odb
	@$(call LOWPOWER_CLASSES,$(LOWPOWER_TRIAL),place,placement,ideal)

lowpower_place_classes: $(LOWPOWER)/pd/place/diaspore_spmm.odb
	@$(call LOWPOWER_CLASSES,$(LOWPOWER),place,placement,ideal)

lowpower_trial_route_classes: $(LOWPOWER_TRIAL)/final/diaspore_spmm_ss.spef
	@$(call LOWPOWER_CLASSES,$(LOWPOWER_TRIAL),global_route,global_route,propagated)
	@$(call LOWPOWER_CLASSES,$(LOWPOWER_TRIAL),finish,$(LOWPOWER_TRIAL)/final/diaspore_spmm_ss.spef,propagated)

lowpower_classes: $(LOWPOWER)/final/diaspore_spmm_ss.spef
	@$(call LOWPOWER_CLASSES,$(LOWPOWER),place,placement,ideal)
	@$(call LOWPOWER_CLASSES,$(LOWPOWER),global_route,global_route,propagated)
	@$(call LOWPOWER_CLASSES,$(LOWPOWER),finish,$(LOWPOWER)/final/diaspore_spmm_ss.spef,propagated)

# Power at the workload, by the sign-off's power check, of the routed
# trial and of the layout of 4.0
.PHONY: lowpower_trial_power lowpower_power
lowpower_trial_power: $(LOWPOWER_TRIAL)/final/diaspore_spmm.gds | $(ECO2_SRC)/applied
	signoff run signoff/diaspore_spmm_low_power_trial.toml --only power -j 4 --out build/signoff/lowpower-trial-power

lowpower_power: $(LOWPOWER)/final/diaspore_spmm.gds | $(LOWPOWER_SRC)/applied
	signoff run signoff/diaspore_spmm_low_power.toml --only power -j 4 --out build/signoff/lowpower-power

# Checks of the placed design: constraints of both modes, floorplan and
# scan targets held to the outline of 1.0 in the settings file, the
# same check on bad inputs, equivalence with the RTL, and the early
# sign-off
# The floorplan target is the synthesized cells and macros of 4.0 over the
# fixed core (8,487.6 + 3,651.6 um2 over 22,062.6 um2), and the ceiling of
# placed standard cells is the grade's, 65% of the core left free by the
# macros.
LOWPOWER_UTILIZATION := 0.550
LOWPOWER_CELL_AREA_MAX := 11900
LOWPOWER_FLOORPLAN_ARGS := --settings flow/lowpower/settings.tcl --utilization $(LOWPOWER_UTILIZATION) --max-cell-area $(LOWPOWER_CELL_AREA_MAX)
LOWPOWER_CHECK_PLACED = $(PYTHON) scripts/check_floorplan.py --floorplan $(LOWPOWER)/pd/floorplan/diaspore_spmm.def $(LOWPOWER_FLOORPLAN_ARGS) --placed

.PHONY: lowpower_check_sdc lowpower_check_floorplan lowpower_check_floorplan_bad lowpower_equiv lowpower_early
lowpower_check_sdc: $(LOWPOWER)/pd/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    $(call flow_env,flow/lowpower,$(LOWPOWER)) MODE=$$mode $(PNR) flow/stages/check_sdc.tcl > $(LOWPOWER)/pd/place/check_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(LOWPOWER)/pd/place/check_sdc_$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(LOWPOWER)/pd/place/check_sdc_$$mode.log; then echo "check_sdc: $$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(LOWPOWER)/pd/place/check_sdc_$$mode.log; \
	done

lowpower_check_floorplan: $(LOWPOWER)/pd/place/diaspore_spmm.odb
	$(LOWPOWER_CHECK_PLACED) $(LOWPOWER)/pd/place/diaspore_spmm.def

# The outline check must fail on the die of 3.0 (a copy of the floorplan
# with the derivative's die area), on a target of 60% and on two swapped
# south pins.
LOWPOWER_BAD := build/checks/lowpower

lowpower_check_floorplan_bad: $(LOWPOWER)/pd/place/diaspore_spmm.odb
	@mkdir -p $(LOWPOWER_BAD)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 165240 85320 ) ;/' $(LOWPOWER)/pd/floorplan/diaspore_spmm.def > $(LOWPOWER_BAD)/die_of_3.0.def
	$(call must_fail,lowpower_outline_3.0,the die is 165.240 x 85.320 um$(comma) flow/lowpower/settings.tcl fixes it at 215.460 x 110.430 um,$(PYTHON) scripts/check_floorplan.py --floorplan $(LOWPOWER_BAD)/die_of_3.0.def $(LOWPOWER_FLOORPLAN_ARGS) --placed $(LOWPOWER)/pd/place/diaspore_spmm.def)
	$(call must_fail,lowpower_floorplan_target,is not within 1 point of 60.0%,$(LOWPOWER_CHECK_PLACED) $(LOWPOWER)/pd/place/diaspore_spmm.def --utilization 0.60)
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/pin_order.txt > $(LOWPOWER_BAD)/pin_order_swapped.txt
	$(call must_fail,lowpower_floorplan_swapped,the pin-order file says,$(LOWPOWER_CHECK_PLACED) $(LOWPOWER)/pd/place/diaspore_spmm.def --pin-order $(LOWPOWER_BAD)/pin_order_swapped.txt)

lowpower_equiv: $(LOWPOWER)/pd/place/diaspore_spmm.odb | $(LOWPOWER_SRC)/applied
	$(EQUIV_CHECK) -netlist $(LOWPOWER)/pd/place/diaspore_spmm.v -synth $(LOWPOWER)/synth -rtl $(LOWPOWER_SRC)/rtl -out build/equiv/lowpower_place

lowpower_early: $(LOWPOWER)/pd/place/diaspore_spmm.odb
	signoff run signoff/diaspore_spmm_low_power.toml --early $(LOWPOWER)/pd/place/diaspore_spmm.def --out build/signoff/ci-lowpower-early

# Macro clock gates of the final layout: every macro clock pin on a gate
# that a clock buffer drives, with nothing after the gate but the macro,
# within 5 um of the pin. The check must fail on a copy with one gate
# moved 20 um west and on the trial's layout, whose macros have no gates.
.PHONY: lowpower_macro_gates lowpower_macro_gates_bad
lowpower_macro_gates: $(LOWPOWER)/final/diaspore_spmm.def
	$(PYTHON) scripts/check_macro_gates.py $<

lowpower_macro_gates_bad: $(LOWPOWER)/final/diaspore_spmm.def $(LOWPOWER_TRIAL)/final/diaspore_spmm.def
	@mkdir -p $(LOWPOWER_BAD)
	awk 'index($$0, "u_xtile.g_copy\\[0\\].u_ram.u_gate.u_icg ICG") { $$7 -= 20000 } { print }' \
	    $(LOWPOWER)/final/diaspore_spmm.def > $(LOWPOWER_BAD)/gate_moved.def
	$(call must_fail,lowpower_gate_moved,u_gate.u_icg stands [0-9.]* um from,$(PYTHON) scripts/check_macro_gates.py $(LOWPOWER_BAD)/gate_moved.def)
	$(call must_fail,lowpower_gates_missing,is not driven by a clock gate,$(PYTHON) scripts/check_macro_gates.py $(LOWPOWER_TRIAL)/final/diaspore_spmm.def)

# The tree stage must stop when the macros are clocked late: a copy of
# 4.0's layout from the power grid on, whose macro gates keep the ICGx1 of
# the RTL, too weak for the macro clock pins.
LOWPOWER_WEAK := build/checks/lowpower_weak_gates

.PHONY: lowpower_cts_bad
lowpower_cts_bad: $(LOWPOWER)/pd/pdn/diaspore_spmm.odb
	@rm -rf $(LOWPOWER_WEAK) && mkdir -p $(LOWPOWER_WEAK)/pd/spares build/checks
	cp -r $(LOWPOWER)/pd/pdn $(LOWPOWER_WEAK)/pd/
	@previous=pdn; for stage in macro_gates scan_swap global_place scan_stitch place; do \
	    mkdir -p $(LOWPOWER_WEAK)/pd/$$stage; \
	    MACRO_GATE_CELL=ICGx1_ASAP7_75t_R $(call flow_env,flow/lowpower,$(LOWPOWER_WEAK)) FLOW_PREVIOUS=$$previous \
	        $(PNR) flow/stages/$$stage.tcl \
	        > $(LOWPOWER_WEAK)/pd/$$stage/$$stage.log 2>&1 || { tail -20 $(LOWPOWER_WEAK)/pd/$$stage/$$stage.log; exit 1; }; \
	    previous=$$stage; \
	done
	$(GRADE_SPARE_PLAN) $(call spare_rule,flow/lowpower) --def $(LOWPOWER_WEAK)/pd/place/diaspore_spmm.def --out $(LOWPOWER_WEAK)/pd/spares/spares.tsv \
	    > $(LOWPOWER_WEAK)/pd/spares/plan.log 2>&1 || { cat $(LOWPOWER_WEAK)/pd/spares/plan.log; exit 1; }
	$(call flow_env,flow/lowpower,$(LOWPOWER_WEAK)) $(PNR) flow/stages/spares.tcl > $(LOWPOWER_WEAK)/pd/spares/spares.log 2>&1 \
	    || { tail -20 $(LOWPOWER_WEAK)/pd/spares/spares.log; exit 1; }
	$(call must_fail,lowpower_weak_gates,cts: the macros are clocked at .* less than 15 ps ahead,$(call flow_env,flow/lowpower,$(LOWPOWER_WEAK)) FLOW_PREVIOUS=spares $(PNR) flow/stages/cts.tcl)
	@grep '^cts: ' build/checks/lowpower_weak_gates.log | sed -n '4,5p'

# Layout of the area-recovery release
# 5.0 is the RTL and constraints of 4.0 laid out at 1.0 GHz in an outline
# of its own (flow/compact/settings.tcl), with the pin order of 1.0. Its
# netlist comes from the synthesis of 4.0's RTL by the same script. The
# trial places and globally routes 4.0's netlist in the goal's outline
# with 4.0's macro row (flow/compact_trial/settings.tcl).
COMPACT := build/compact
COMPACT_TRIAL := build/compact_trial

$(eval $(call lowpower_synth,$(COMPACT),$(LOWPOWER_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) lowpower/rtl.patch))

$(COMPACT_TRIAL)/synth/diaspore_spmm.v: $(LOWPOWER)/synth/diaspore_spmm.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(LOWPOWER)/synth/report.txt $(@D)/report.txt

$(eval $(call release_layout,$(COMPACT_TRIAL),the trial of release 5.0,flow/compact_trial))
$(eval $(call release_layout,$(COMPACT),release 5.0,flow/compact))

.PHONY: compact compact_synth compact_place compact_route compact_trial
compact: $(COMPACT)/final/diaspore_spmm.gds $(COMPACT)/final/spare_map.tsv
compact_synth: $(COMPACT)/synth/diaspore_spmm.v
compact_place: $(COMPACT)/pd/place/diaspore_spmm.odb
compact_route: $(COMPACT)/pd/global_route/diaspore_spmm.odb
compact_trial: $(COMPACT_TRIAL)/pd/global_route/diaspore_spmm.odb

# ECO 3: the core state that STATUS reads during a core reset
# The patches in eco/eco3/ apply to copies, after those of the release that
# they mend. Release 5.1 is the RTL and bench of 5.0 with them, and 3.1
# those of 3.0. Both are laid out again from synthesis with the settings,
# constraints and outline of the release that they mend.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_LANE1 := build/eco3_lane1
ECO3_LANE1_SRC := $(ECO3_LANE1)/src
ECO3_PATCHES := $(ECO1_PATCHES) $(ECO2_PATCHES) $(LOWPOWER_PATCHES) eco/eco3/rtl.patch $(wildcard eco/eco3/tb.patch)
ECO3_LANE1_PATCHES := $(ECO1_PATCHES) $(ECO2_PATCHES) $(LANE1_PATCHES) eco/eco3/rtl.patch $(wildcard eco/eco3/lane1/tb.patch)

# $(call patched_copy,FOLDER,PATCHES): the locked RTL and bench with the
# patches applied in order
define patched_copy
$(1)/inputs.sha: $(RTL) tb/diaspore_spmm_tb.sv $(2) FORCE
	$$(update_stamp)

$(1)/applied: $(1)/inputs.sha
	rm -rf $(1)/rtl $(1)/tb
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -d $(1) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	@echo $(2) > $$@

$(1)/tb/diaspore_spmm_tb.sv: $(1)/applied
	@test -s $$@
endef

$(eval $(call patched_copy,$(ECO3_SRC),$(ECO3_PATCHES)))
$(eval $(call patched_copy,$(ECO3_LANE1_SRC),$(ECO3_LANE1_PATCHES)))

.PHONY: eco3_src eco3_lane1_src
eco3_src: $(ECO3_SRC)/applied
eco3_lane1_src: $(ECO3_LANE1_SRC)/applied

# Release 5.1: synthesis as for 4.0 and the layout of 5.0 (flow/eco3/)
$(eval $(call lowpower_synth,$(ECO3),$(ECO3_SRC),$(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) lowpower/rtl.patch eco/eco3/rtl.patch))
$(eval $(call release_layout,$(ECO3),release 5.1,flow/eco3))

# Release 3.1: synthesis as for 3.0, at LANES = 1, and the layout of 3.0
# with stronger FIFO buffers on the macro clock branch (flow/eco3_lane1/)
ECO3_LANE1_RTL = $(ECO3_LANE1_SRC)/rtl/diaspore_pkg.sv $$(ls $(ECO3_LANE1_SRC)/rtl/*.sv | grep -v /diaspore_pkg.sv)

$(ECO3_LANE1)/synth/inputs.sha: $(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) eco/eco3/rtl.patch tools/synth.tcl constraints/func.sdc FORCE
	$(update_stamp)

$(ECO3_LANE1)/synth/diaspore_spmm.v: $(ECO3_LANE1)/synth/inputs.sha | $(ECO3_LANE1_SRC)/applied
	LANES=1 SYNTH_DIR=$(ECO3_LANE1)/synth $(SYNTH) tools/synth.tcl $(ECO3_LANE1_RTL) > $(ECO3_LANE1)/synth/synth.log 2>&1 || { tail -20 $(ECO3_LANE1)/synth/synth.log; exit 1; }
	@cat $(ECO3_LANE1)/synth/report.txt

$(eval $(call lane1_layout,$(ECO3_LANE1),release 3.1,flow/eco3_lane1))

# The bench of each mended release, on the RTL of the release that it
# mends, must fail in the STATUS test of ECO 3, and pass there on its own
# RTL. The sign-off of 5.1 and 3.1 runs their whole benches.
ECO3_BAD := build/checks/eco3
# The test runs at the end of the reset_core run, because a bench may have
# twelve runs at most, and by its own name here.
ECO3_STATUS_RUN = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    d["bench"]["plusargs"] = [p.replace("+test=reset_core", "+test=status_reset") for p in d["bench"]["plusargs"] if "+test=reset_core" in p.split()]; \
    json.dump(d, open(sys.argv[2], "w"), indent=2)'

.PHONY: eco3_status eco3_status_bad
eco3_status: eco3_src eco3_lane1_src
	@mkdir -p $(ECO3_BAD)
	$(ECO3_STATUS_RUN) eco/eco3/design.json $(ECO3_BAD)/status_only.json
	$(ECO3_STATUS_RUN) eco/eco3/lane1/design.json $(ECO3_BAD)/status_only_lane1.json
	$(PYTHON) scripts/bench_runs.py --tb $(ECO3_SRC)/tb/diaspore_spmm_tb.sv --design $(ECO3_BAD)/status_only.json --lanes 2 \
	    --rtl $(ECO3_SRC)/rtl --work $(ECO3)/bench/status
	$(PYTHON) scripts/bench_runs.py --tb $(ECO3_LANE1_SRC)/tb/diaspore_spmm_tb.sv --design $(ECO3_BAD)/status_only_lane1.json --lanes 1 \
	    --rtl $(ECO3_LANE1_SRC)/rtl --work $(ECO3_LANE1)/bench/status

eco3_status_bad: eco3_src eco3_lane1_src lowpower_src lane1_src
	@mkdir -p $(ECO3_BAD)
	$(ECO3_STATUS_RUN) eco/eco3/design.json $(ECO3_BAD)/status_only.json
	$(ECO3_STATUS_RUN) eco/eco3/lane1/design.json $(ECO3_BAD)/status_only_lane1.json
	$(call must_fail,eco3_status_on_5.0,STATUS at a core reset with a pass open and chunks in the FIFO: STATUS 0000[0-9a-f]*c,$(PYTHON) scripts/bench_runs.py --tb $(ECO3_SRC)/tb/diaspore_spmm_tb.sv --design $(ECO3_BAD)/status_only.json --lanes 2 --rtl $(LOWPOWER_SRC)/rtl --work $(ECO3_BAD)/on_5.0)
	$(call must_fail,eco3_status_on_3.0,STATUS at a core reset during a tile load: STATUS 0000000a,$(PYTHON) scripts/bench_runs.py --tb $(ECO3_LANE1_SRC)/tb/diaspore_spmm_tb.sv --design $(ECO3_BAD)/status_only_lane1.json --lanes 1 --rtl $(LANE1_SRC)/rtl --work $(ECO3_BAD)/on_3.0)

# Checks of the placed designs of 5.1 and 3.1: the constraints of both
# modes, floorplan and scan targets, equivalence of the placed netlist
# with the patched RTL, and the early sign-off. The checks on bad inputs
# are those of 5.0 and 3.0, whose scripts and settings these share.
# $(call eco3_placed_checks,NAME,BUILD,FOLDER,SOURCES,CONFIG,FLOORPLAN_ARGS,ENV)
define eco3_placed_checks
.PHONY: $(1)_check_sdc $(1)_check_floorplan $(1)_equiv $(1)_early
$(1)_check_sdc: $(2)/pd/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    $(call flow_env,$(3),$(2)) MODE=$$$$mode $$(PNR) flow/stages/check_sdc.tcl > $(2)/pd/place/check_sdc_$$$$mode.log 2>&1 \
	        || { tail -5 $(2)/pd/place/check_sdc_$$$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(2)/pd/place/check_sdc_$$$$mode.log; then echo "check_sdc: $$$$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(2)/pd/place/check_sdc_$$$$mode.log; \
	done

$(1)_check_floorplan: $(2)/pd/place/diaspore_spmm.odb
	$$(PYTHON) scripts/check_floorplan.py --floorplan $(2)/pd/floorplan/diaspore_spmm.def $(6) --placed $(2)/pd/place/diaspore_spmm.def

$(1)_equiv: $(2)/pd/place/diaspore_spmm.odb | $(4)/applied
	$(7) $$(EQUIV_CHECK) -netlist $(2)/pd/place/diaspore_spmm.v -synth $(2)/synth -rtl $(4)/rtl -out build/equiv/$(1)_place

$(1)_early: $(2)/pd/place/diaspore_spmm.odb
	signoff run $(5) --early $(2)/pd/place/diaspore_spmm.def --out build/signoff/ci-$(1)-early
endef

$(eval $(call eco3_placed_checks,eco3,$(ECO3),flow/eco3,$(ECO3_SRC),signoff/diaspore_spmm_eco3.toml,$$(COMPACT_FLOORPLAN_ARGS),))
$(eval $(call eco3_placed_checks,eco3_lane1,$(ECO3_LANE1),flow/eco3_lane1,$(ECO3_LANE1_SRC),signoff/diaspore_spmm_eco3_lane1.toml,$$(LANE1_FLOORPLAN_ARGS),LANES=1))

# Function checks of the two patched configurations
.PHONY: eco3_function eco3_lane1_function
eco3_function: eco3_src
	signoff run signoff/diaspore_spmm_eco3.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-eco3-function

eco3_lane1_function: eco3_lane1_src
	signoff run signoff/diaspore_spmm_eco3_lane1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-eco3-lane1-function

.PHONY: eco3 eco3_lane1 eco3_place eco3_lane1_place
eco3: $(ECO3)/final/diaspore_spmm.gds $(ECO3)/final/spare_map.tsv
eco3_lane1: $(ECO3_LANE1)/final/diaspore_spmm.gds $(ECO3_LANE1)/final/spare_map.tsv
eco3_place: $(ECO3)/pd/place/diaspore_spmm.odb
eco3_lane1_place: $(ECO3_LANE1)/pd/place/diaspore_spmm.odb

# Path classes at placement, global route and sign-off's corner of the
# flow's extraction
COMPACT_CLASSES = $(call flow_env,$(5),$(1)) STAGE=$(2) PARASITICS=$(3) CLOCKS=$(4) OUT=$(1)/classes_$(2).tsv \
    $(PNR) scripts/path_classes.tcl > $(1)/classes_$(2).log 2>&1 || { tail -5 $(1)/classes_$(2).log; exit 1; }; \
    column -t -s "$$(printf '\t')" $(1)/classes_$(2).tsv | cut -c1-150

# Standard cells by stage of the trial and of 5.0, beside those of 4.0
.PHONY: compact_area
compact_area: $(COMPACT_TRIAL)/pd/global_route/diaspore_spmm.odb $(COMPACT)/final/diaspore_spmm.def
	$(PYTHON) scripts/area_by_stage.py 4.0=$(LOWPOWER) trial=$(COMPACT_TRIAL) 5.0=$(COMPACT)

# Placed density by region of 4.0, the trial and 5.0, in bins of about
# 20 um
.PHONY: compact_density
compact_density: $(LOWPOWER)/pd/place/diaspore_spmm.odb $(COMPACT_TRIAL)/pd/place/diaspore_spmm.odb $(COMPACT)/pd/place/diaspore_spmm.odb
	@for build in $(LOWPOWER) $(COMPACT_TRIAL) $(COMPACT); do \
	    $(PYTHON) scripts/placed_density.py $$build/pd/place/diaspore_spmm.def || exit 1; \
	done

.PHONY: compact_trial_classes compact_place_classes compact_classes
compact_trial_classes: $(COMPACT_TRIAL)/pd/global_route/diaspore_spmm.odb
	@$(call COMPACT_CLASSES,$(COMPACT_TRIAL),place,placement,ideal,flow/compact_trial)
	@$(call COMPACT_CLASSES,$(COMPACT_TRIAL),global_route,global_route,propagated,flow/compact_trial)

compact_place_classes: $(COMPACT)/pd/place/diaspore_spmm.odb
	@$(call COMPACT_CLASSES,$(COMPACT),place,placement,ideal,flow/compact)

compact_classes: $(COMPACT)/final/diaspore_spmm_ss.spef
	@$(call COMPACT_CLASSES,$(COMPACT),place,placement,ideal,flow/compact)
	@$(call COMPACT_CLASSES,$(COMPACT),global_route,global_route,propagated,flow/compact)
	@$(call COMPACT_CLASSES,$(COMPACT),finish,$(COMPACT)/final/diaspore_spmm_ss.spef,propagated,flow/compact)

# Overflow of the placement's first global routes, marked in red on a
# picture of the placement, for the trial and for 5.0
# $(call congestion_picture,BUILD,RELEASE_FOLDER,PICTURE)
COMPACT_PICTURE_AREA := -2 -2 206.12 106.76
define congestion_picture
	$(call flow_env,$(2),$(1)) $(PNR) flow/stages/congestion.tcl > $(1)/congestion_place.log 2>&1 || { tail -20 $(1)/congestion_place.log; exit 1; }
	@test -s $(1)/congestion_place.rpt || { echo "congestion: no report in $(1)"; exit 1; }
	@echo "congestion: $$(grep -c '^violation type' $(1)/congestion_place.rpt) overflowing gcell edges in $(1)/congestion_place.rpt"
	QT_QPA_PLATFORM=offscreen STAGE=place DEF=$(1)/pd/place/diaspore_spmm.def IMAGE_OUT=$(3) \
	    IMAGE_AREA="$(COMPACT_PICTURE_AREA)" IMAGE_RESOLUTION=0.17 $(VIEWER) flow/image.tcl > $(1)/congestion_picture.log 2>&1 \
	    || { tail $(1)/congestion_picture.log; exit 1; }
	convert $(3) -fill none -stroke '#ff2020' -strokewidth 2 \
	    -draw "$$($(PYTHON) flow/mark_congestion.py --report $(1)/congestion_place.rpt --area '$(COMPACT_PICTURE_AREA)' --resolution 0.17)" $(3)
endef

.PHONY: compact_trial_congestion compact_congestion
compact_trial_congestion: $(COMPACT_TRIAL)/pd/place/diaspore_spmm.odb
	$(call congestion_picture,$(COMPACT_TRIAL),flow/compact_trial,doc/images/diaspore_spmm_compact_trial_congestion.png)

compact_congestion: $(COMPACT)/pd/place/diaspore_spmm.odb
	$(call congestion_picture,$(COMPACT),flow/compact,doc/images/diaspore_spmm_compact_congestion.png)

# Checks of the placed design: constraints of both modes, floorplan and
# scan targets held to the outline of the settings file, the same check
# on bad inputs, equivalence with the RTL, and the early sign-off
# The floorplan target is the synthesized cells and macros of 5.0 over
# its core, and the ceiling of placed standard cells comes from the
# trial's placed area and the planned additions (flow/compact/settings.tcl).
COMPACT_UTILIZATION = $(call setting,flow/compact,floorplan_utilization)
COMPACT_CELL_AREA_MAX = $(call setting,flow/compact,placed_area_ceiling)
COMPACT_FLOORPLAN_ARGS = --settings flow/compact/settings.tcl --utilization $(COMPACT_UTILIZATION) --max-cell-area $(COMPACT_CELL_AREA_MAX)
COMPACT_CHECK_PLACED = $(PYTHON) scripts/check_floorplan.py --floorplan $(COMPACT)/pd/floorplan/diaspore_spmm.def $(COMPACT_FLOORPLAN_ARGS) --placed
COMPACT_BAD := build/checks/compact

.PHONY: compact_check_sdc compact_check_floorplan compact_check_floorplan_bad compact_equiv compact_early
compact_check_sdc: $(COMPACT)/pd/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    $(call flow_env,flow/compact,$(COMPACT)) MODE=$$mode $(PNR) flow/stages/check_sdc.tcl > $(COMPACT)/pd/place/check_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(COMPACT)/pd/place/check_sdc_$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(COMPACT)/pd/place/check_sdc_$$mode.log; then echo "check_sdc: $$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(COMPACT)/pd/place/check_sdc_$$mode.log; \
	done

compact_check_floorplan: $(COMPACT)/pd/place/diaspore_spmm.odb
	$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def

# The outline check must fail on the die of 1.0 (a copy of the floorplan
# with 1.0's die area), on a target 5 points off and on two swapped south
# pins, the area ceiling on a figure under the placed cells, and the
# layer check on settings with M8 for signals or no clock layers.
compact_check_floorplan_bad: $(COMPACT)/pd/place/diaspore_spmm.odb $(LOWPOWER)/pd/place/diaspore_spmm.odb
	@mkdir -p $(COMPACT_BAD)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 215460 110430 ) ;/' $(COMPACT)/pd/floorplan/diaspore_spmm.def > $(COMPACT_BAD)/die_of_1.0.def
	$(call must_fail,compact_outline_1.0,the die is 215.460 x 110.430 um$(comma) flow/compact/settings.tcl fixes it at,$(PYTHON) scripts/check_floorplan.py --floorplan $(COMPACT_BAD)/die_of_1.0.def $(COMPACT_FLOORPLAN_ARGS) --placed $(COMPACT)/pd/place/diaspore_spmm.def)
	$(call must_fail,compact_floorplan_target,is not within 1 point of,$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def --utilization $$(awk 'BEGIN { print $(COMPACT_UTILIZATION) + 0.05 }'))
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/pin_order.txt > $(COMPACT_BAD)/pin_order_swapped.txt
	$(call must_fail,compact_floorplan_swapped,the pin-order file says,$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def --pin-order $(COMPACT_BAD)/pin_order_swapped.txt)
	$(call must_fail,compact_cell_area,is not below the ceiling of,$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def --max-cell-area 9000)
	sed 's/^set signal_layers .*/set signal_layers M2-M8/' flow/compact/settings.tcl > $(COMPACT_BAD)/settings_m8.tcl
	$(call must_fail,compact_layers_m8,routing layers M2-M8 go past,$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def --settings $(COMPACT_BAD)/settings_m8.tcl)
	grep -v '^set clock_layers' flow/compact/settings.tcl > $(COMPACT_BAD)/settings_no_clock_layers.tcl
	$(call must_fail,compact_layers_missing,does not set both signal_layers and clock_layers,$(COMPACT_CHECK_PLACED) $(COMPACT)/pd/place/diaspore_spmm.def --settings $(COMPACT_BAD)/settings_no_clock_layers.tcl)

compact_equiv: $(COMPACT)/pd/place/diaspore_spmm.odb | $(LOWPOWER_SRC)/applied
	$(EQUIV_CHECK) -netlist $(COMPACT)/pd/place/diaspore_spmm.v -synth $(COMPACT)/synth -rtl $(LOWPOWER_SRC)/rtl -out build/equiv/compact_place

compact_early: $(COMPACT)/pd/place/diaspore_spmm.odb
	signoff run signoff/diaspore_spmm_compact.toml --early $(COMPACT)/pd/place/diaspore_spmm.def --out build/signoff/ci-compact-early

# Macro clock gates of the final layout, as for 4.0
.PHONY: eco3_macro_gates
eco3_macro_gates: $(ECO3)/final/diaspore_spmm.def
	$(PYTHON) scripts/check_macro_gates.py $<

.PHONY: compact_macro_gates compact_macro_gates_bad
compact_macro_gates: $(COMPACT)/final/diaspore_spmm.def
	$(PYTHON) scripts/check_macro_gates.py $<

compact_macro_gates_bad: $(COMPACT)/final/diaspore_spmm.def
	@mkdir -p $(COMPACT_BAD)
	awk 'index($$0, "u_xtile.g_copy\\[0\\].u_ram.u_gate.u_icg ICG") { $$7 -= 20000 } { print }' \
	    $(COMPACT)/final/diaspore_spmm.def > $(COMPACT_BAD)/gate_moved.def
	$(call must_fail,compact_gate_moved,u_gate.u_icg stands [0-9.]* um from,$(PYTHON) scripts/check_macro_gates.py $(COMPACT_BAD)/gate_moved.def)

# Steps that all run
# A recipe whose steps must all run, even after one of them fails, starts
# with $(clear_failures), ends each step with $(call record,STEP) and
# fails at its last line, $(check_failures), if any step failed. make -n
# runs every line that calls make, so such a line holds the make call
# alone, and the tools of the other steps sit on lines of their own,
# which it only prints. make finds $(MAKE) only in a rule's own text, so
# a make call in a setting of recipe lines starts with +. Under make -n
# every later line of that setting runs as well, so such calls go into
# settings of their own (EXTRA_MAKES).
FAILURES = build/failures/$@
clear_failures = @mkdir -p build/failures && rm -f $(FAILURES)
record = || echo "$(1)" >> $(FAILURES)
check_failures = @if test -e $(FAILURES); then echo "$@: failed: $$(awk '!seen[$$0]++' $(FAILURES) | paste -sd ' ')"; exit 1; fi

# The bench of 4.0 is that of 1.3 with lowpower/tb.patch, which only adds
# stimulus and checks. It must pass on the RTL of 1.3 as on that of 4.0,
# and every output port of 4.0 must equal that of 1.3 over its runs.
LOWPOWER_TB := $(LOWPOWER_SRC)/tb/diaspore_spmm_tb.sv
LOWPOWER_OWN_RUNS = $(PYTHON) scripts/bench_runs.py --tb $(LOWPOWER_TB) --design lowpower/design.json --lanes 2 --jobs 4

.PHONY: lowpower_own_bench lowpower_own_bench_bad lowpower_head_cases lowpower_head_cases_bad
lowpower_own_bench: lowpower_src eco2_src
	$(LOWPOWER_OWN_RUNS) --rtl $(ECO2_SRC)/rtl --work $(LOWPOWER)/bench/own_on_1.3
	$(LOWPOWER_OWN_RUNS) --rtl $(LOWPOWER_SRC)/rtl --work $(LOWPOWER)/bench/own
	$(PYTHON) scripts/port_compare.py --tb $(LOWPOWER_TB) --design lowpower/design.json --jobs 4 --ref $(ECO2_SRC)/rtl \
	    --new $(LOWPOWER_SRC)/rtl --work build/ports/lowpower_own

# Round D of the passes test must fail on 1.3's RTL with a bench copy that
# expects one chunk more in the FIFO, or a sweep longer than the passes of
# the merges case allow.
OWN_BAD := build/checks/lowpower_own_bench

lowpower_own_bench_bad: lowpower_src eco2_src
	@mkdir -p $(OWN_BAD)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "+test=passes" in p.split()]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    lowpower/design.json $(OWN_BAD)/passes_only.json
	sed 's/level = desc_chunks(k - 1) - 1 + waiting\[k\];/level = desc_chunks(k - 1) + waiting[k];/' $(LOWPOWER_TB) > $(OWN_BAD)/level_tb.sv
	sed 's/localparam int TOKEN_WAIT_MAX = 12;/localparam int TOKEN_WAIT_MAX = 16;/' $(LOWPOWER_TB) > $(OWN_BAD)/sweep_tb.sv
	! cmp -s $(OWN_BAD)/level_tb.sv $(LOWPOWER_TB)
	! cmp -s $(OWN_BAD)/sweep_tb.sv $(LOWPOWER_TB)
	$(call must_fail,lowpower_own_level,passes round D: FIFO level [0-9]*$(comma) expected,$(PYTHON) scripts/bench_runs.py --tb $(OWN_BAD)/level_tb.sv --design $(OWN_BAD)/passes_only.json --lanes 2 --rtl $(ECO2_SRC)/rtl --work $(OWN_BAD)/level_work)
	$(call must_fail,lowpower_own_sweep,passes round D: chunks waiting behind a token .* expected 1 to 16,$(PYTHON) scripts/bench_runs.py --tb $(OWN_BAD)/sweep_tb.sv --design $(OWN_BAD)/passes_only.json --lanes 2 --rtl $(ECO2_SRC)/rtl --work $(OWN_BAD)/sweep_work)

# Cases of the register head reached by the runs of 4.0's bench, from
# scripts/head_monitor.sv, which also checks every slot load and capture.
# The count must fail over the runs without that of the passes test, the
# only one with a pass-end token at a FIFO level of FIFO_HEAD, and the slot
# check on a copy of 4.0's RTL whose room test lets one entry too many in.
HEAD_CASES = $(PYTHON) scripts/head_cases.py --lanes 2 --jobs 4
HEAD_ROOM_BAD := build/checks/lowpower_head_room

lowpower_head_cases: lowpower_src
	$(HEAD_CASES) --rtl $(LOWPOWER_SRC)/rtl --tb $(LOWPOWER_TB) --design lowpower/design.json --work $(LOWPOWER)/head_cases

lowpower_head_cases_bad: lowpower_src
	@mkdir -p build/checks
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "+test=passes" not in p.split()]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    lowpower/design.json build/checks/lowpower_head_no_passes.json
	$(call must_fail,lowpower_head_no_passes,not reached: token_at_r,$(HEAD_CASES) --rtl $(LOWPOWER_SRC)/rtl --tb $(LOWPOWER_TB) --design build/checks/lowpower_head_no_passes.json --work build/checks/lowpower_head_no_passes_work)
	rm -rf $(HEAD_ROOM_BAD)
	cp -r $(LOWPOWER_SRC)/rtl $(HEAD_ROOM_BAD)
	sed -i "s/^\( *assign head_room = .*\) < \(PTR_BITS'(FIFO_HEAD);\)/\1 <= \2/" $(HEAD_ROOM_BAD)/nz_fifo.sv
	grep -q "assign head_room = .* <= PTR_BITS'(FIFO_HEAD);" $(HEAD_ROOM_BAD)/nz_fifo.sv
	$(call must_fail,lowpower_head_room,slot [0-9]* reloaded from the .* not yet captured,$(HEAD_CASES) --rtl $(HEAD_ROOM_BAD) --tb $(LOWPOWER_TB) --design lowpower/design.json --work build/checks/lowpower_head_room_work)

# Hand-made mutants of the register head and the gated macro clocks, run
# without the RTL's assertions over the runs of 4.0's bench. Each must be
# killed, or survive where the list argues that no output can differ. The
# check must fail on a list that calls an equivalent mutant killed.
HEAD_MUTANTS = $(PYTHON) tests/unit/head_mutants.py --tb $(LOWPOWER_TB) --design lowpower/design.json --jobs 4

.PHONY: lowpower_head_mutants lowpower_head_mutants_bad
lowpower_head_mutants: lowpower_src
	$(HEAD_MUTANTS) --rtl $(LOWPOWER_SRC)/rtl --list tests/unit/head_mutants.tsv --work $(LOWPOWER)/head_mutants

lowpower_head_mutants_bad: lowpower_src
	@mkdir -p build/checks
	awk -F'\t' -v OFS='\t' '$$1 == "slot_source_order" { $$3 = "killed"; print }' tests/unit/head_mutants.tsv > build/checks/head_mutants_wrong.tsv
	test -s build/checks/head_mutants_wrong.tsv
	$(call must_fail,lowpower_head_mutants_wrong,went against the list: slot_source_order,$(HEAD_MUTANTS) --rtl $(LOWPOWER_SRC)/rtl --list build/checks/head_mutants_wrong.tsv --work build/checks/head_mutants_wrong_work)

# Releases
# Each release is a final layout with its own views, own checks, IR drop
# and picture. The settings below name its folders and inputs, and the
# rules that follow are made for each release in RELEASES, as views-1.1,
# read_views-1.1, views_match-1.1, final_checks-1.1, crossing_slack-1.1,
# ir_drop-1.1 and picture-1.1.
RELEASES := 1.0 1.1 1.2 1.3 2.0 3.0 4.0 5.0 5.1 3.1

# Release 1.0, built from the RTL
# Its views' stamp leaves out the SDC script, as it did when 1.0 was signed
# off, so that the signed-off views are not rewritten. The SDC rule depends
# on that script directly.
FINAL_1.0 := $(FINAL)
DATABASE_1.0 := $(PD)/finish/diaspore_spmm.odb
VIEWS_1.0 := build/views
VIEW_SCRIPTS_1.0 := flow/views.tcl
CHECKS_1.0 := build/checks
IR_1.0 := build/ir
CHAINS_1.0 := $(PD)/scan_stitch/chains.txt
TESTBENCH_1.0 := tb/diaspore_spmm_tb.sv
SIGNOFF_CONFIG_1.0 := signoff/diaspore_spmm.toml
PICTURE_1.0 := doc/images/diaspore_spmm.png

# Release 1.1, ECO 1 on the routed database of 1.0
FINAL_1.1 := $(ECO1_FINAL)
DATABASE_1.1 := $(ECO1)/finish/diaspore_spmm.odb
VIEWS_1.1 := $(ECO1)/views
VIEW_SCRIPTS_1.1 := flow/views.tcl flow/views_sdc.tcl
CHECKS_1.1 := $(ECO1)/checks
IR_1.1 := $(ECO1)/ir
CHAINS_1.1 := $(ECO1)/chains.txt
TESTBENCH_1.1 := $(ECO1_SRC)/tb/diaspore_spmm_tb.sv
SIGNOFF_CONFIG_1.1 := signoff/diaspore_spmm_eco1.toml
PICTURE_1.1 := doc/images/diaspore_spmm_eco1.png
REFERENCE_1.1 := 1.0
CROSSING_CHECK_1.1 := yes

# Release 1.2, spare cells on the final database of 1.1
FINAL_1.2 := $(SPARES_FINAL)
DATABASE_1.2 := $(SPARES)/finish/diaspore_spmm.odb
VIEWS_1.2 := $(SPARES)/views
VIEW_SCRIPTS_1.2 := flow/views.tcl flow/views_sdc.tcl
VIEW_COPIES_1.2 := spare_map.tsv
CHECKS_1.2 := $(SPARES)/checks
IR_1.2 := $(SPARES)/ir
CHAINS_1.2 := $(ECO1)/chains.txt
TESTBENCH_1.2 := $(ECO1_SRC)/tb/diaspore_spmm_tb.sv
SIGNOFF_CONFIG_1.2 := signoff/diaspore_spmm_spares.toml
PICTURE_1.2 := doc/images/diaspore_spmm_spares.png
REFERENCE_1.2 := 1.0
CROSSING_CHECK_1.2 := yes
CHECK_ARGS_1.2 := --spare-map $(FINAL_1.2)/spare_map.tsv
EXTRA_MAKES_1.2 = +@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_1.2)/diaspore_spmm.def MAP=$(FINAL_1.2)/spare_map.tsv $(call record,spare_checks_bad)

# Release 1.3, ECO 2 in metal only on the final layout of 1.2
FINAL_1.3 := $(ECO2_FINAL)
DATABASE_1.3 := $(ECO2)/finish/diaspore_spmm.odb
VIEWS_1.3 := $(ECO2)/views
VIEW_SCRIPTS_1.3 := flow/views.tcl flow/views_sdc.tcl
VIEW_COPIES_1.3 := spare_map.tsv masks.tsv
CHECKS_1.3 := $(ECO2)/checks
IR_1.3 := $(ECO2)/ir
CHAINS_1.3 := $(ECO1)/chains.txt
TESTBENCH_1.3 := $(ECO2_SRC)/tb/diaspore_spmm_tb.sv
SIGNOFF_CONFIG_1.3 := signoff/diaspore_spmm_eco2.toml
PICTURE_1.3 := doc/images/diaspore_spmm_eco2.png
REFERENCE_1.3 := 1.0
CROSSING_CHECK_1.3 := yes
CHECK_ARGS_1.3 := --spare-map $(FINAL_1.3)/spare_map.tsv
define EXTRA_CHECKS_1.3
@$(PYTHON) scripts/netlist_diff.py --old $(FINAL_1.2)/diaspore_spmm.v --new $(FINAL_1.3)/diaspore_spmm.v \
    --expect $(ECO2)/route/changed_nets.txt $(call record,netlist_diff)
@$(PYTHON) scripts/spare_coverage.py --def $(FINAL_1.3)/diaspore_spmm.def --map $(FINAL_1.3)/spare_map.tsv \
    --connections eco/eco2/connections.tsv $(call record,spare_coverage)
endef
define EXTRA_MAKES_1.3
+@$(MAKE) --no-print-directory $(FINAL_1.3)/masks.tsv show_masks $(call record,masks)
+@$(MAKE) --no-print-directory mask_checks_bad OLD=$(FINAL_1.2)/diaspore_spmm.gds NEW=$(FINAL_1.3)/diaspore_spmm.gds $(call record,mask_checks_bad)
+@$(MAKE) --no-print-directory eco2_checks_bad $(call record,eco2_checks_bad)
endef

# Release 2.0, the 1.2 GHz grade, laid out from RTL in the outline of 1.0
FINAL_2.0 := $(GRADE_FINAL)
DATABASE_2.0 := $(GRADE)/pd/finish/diaspore_spmm.odb
VIEWS_2.0 := $(GRADE)/views
VIEW_SCRIPTS_2.0 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_2.0 := flow/stages/views_sdc.tcl
VIEW_COPIES_2.0 := spare_map.tsv
SDC_DIR_2.0 := constraints/grade
CHECKS_2.0 := $(GRADE)/checks
IR_2.0 := $(GRADE)/ir
CHAINS_2.0 := $(GRADE)/pd/scan_stitch/chains.txt
TESTBENCH_2.0 := $(GRADE_SRC)/tb/diaspore_spmm_tb.sv
SIGNOFF_CONFIG_2.0 := signoff/diaspore_spmm_1200.toml
PICTURE_2.0 := doc/images/diaspore_spmm_1200.png
REFERENCE_2.0 := 1.0
CROSSING_CHECK_2.0 := yes
FLOORPLAN_2.0 := $(GRADE)/pd/floorplan/diaspore_spmm.def
IR_SIM_ARGS_2.0 := +period_ns=0.833
MACRO_MW_2.0 := fakeregfile_128x64 2.4 fakeram_256x64 4.8
CHECK_ARGS_2.0 := --spare-map $(FINAL_2.0)/spare_map.tsv
FLOORPLAN_ARGS_2.0 = --utilization $(GRADE_UTILIZATION) --max-cell-area $(GRADE_CELL_AREA_MAX) --settings flow/grade/settings.tcl
EXTRA_MAKES_2.0 = +@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_2.0)/diaspore_spmm.def MAP=$(FINAL_2.0)/spare_map.tsv $(call record,spare_checks_bad)

# Release 3.0, the one-lane derivative, laid out from RTL in an outline of
# its own
FINAL_3.0 := $(LANE1_FINAL)
DATABASE_3.0 := $(LANE1)/pd/finish/diaspore_spmm.odb
LANES_3.0 := 1
VIEWS_3.0 := $(LANE1)/views
VIEW_SCRIPTS_3.0 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_3.0 := flow/stages/views_sdc.tcl
VIEW_COPIES_3.0 := spare_map.tsv
PIN_ORDER_3.0 := flow/lane1/pin_order.txt
SDC_DIR_3.0 := constraints/lane1
CHECKS_3.0 := $(LANE1)/checks
IR_3.0 := $(LANE1)/ir
CHAINS_3.0 := $(LANE1)/pd/scan_stitch/chains.txt
TESTBENCH_3.0 := $(LANE1_SRC)/tb/diaspore_spmm_tb.sv
SOURCES_3.0 := $(LANE1_SRC)/applied
SIGNOFF_CONFIG_3.0 := signoff/diaspore_spmm_lane1.toml
PICTURE_3.0 := doc/images/diaspore_spmm_lane1.png
CROSSING_CHECK_3.0 := yes
FLOORPLAN_3.0 := $(LANE1)/pd/floorplan/diaspore_spmm.def
IR_SIM_ARGS_3.0 := +case_root=tests/cases/lane1
MACRO_MW_3.0 := fakeregfile_128x64 2.0 fakeram7_256x32 2.0
CHECK_ARGS_3.0 := --spare-map $(FINAL_3.0)/spare_map.tsv
FLOORPLAN_ARGS_3.0 := $(LANE1_FLOORPLAN_ARGS)
EXTRA_MAKES_3.0 = +@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_3.0)/diaspore_spmm.def MAP=$(FINAL_3.0)/spare_map.tsv $(call record,spare_checks_bad)

# Release 4.0, the power-recovery release, laid out from RTL in the
# outline of 1.0
FINAL_4.0 := $(LOWPOWER)/final
DATABASE_4.0 := $(LOWPOWER)/pd/finish/diaspore_spmm.odb
VIEWS_4.0 := $(LOWPOWER)/views
VIEW_SCRIPTS_4.0 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_4.0 := flow/stages/views_sdc.tcl
VIEW_COPIES_4.0 := spare_map.tsv
SDC_DIR_4.0 := constraints/lowpower
CHECKS_4.0 := $(LOWPOWER)/checks
IR_4.0 := $(LOWPOWER)/ir
CHAINS_4.0 := $(LOWPOWER)/pd/scan_stitch/chains.txt
TESTBENCH_4.0 := $(LOWPOWER_SRC)/tb/diaspore_spmm_tb.sv
SOURCES_4.0 := $(LOWPOWER_SRC)/applied
SIGNOFF_CONFIG_4.0 := signoff/diaspore_spmm_low_power.toml
PICTURE_4.0 := doc/images/diaspore_spmm_low_power.png
REFERENCE_4.0 := 1.0
CROSSING_CHECK_4.0 := yes
FLOORPLAN_4.0 := $(LOWPOWER)/pd/floorplan/diaspore_spmm.def
CHECK_ARGS_4.0 := --spare-map $(FINAL_4.0)/spare_map.tsv
FLOORPLAN_ARGS_4.0 = $(LOWPOWER_FLOORPLAN_ARGS)
define EXTRA_MAKES_4.0
+@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_4.0)/diaspore_spmm.def MAP=$(FINAL_4.0)/spare_map.tsv $(call record,spare_checks_bad)
+@$(MAKE) --no-print-directory lowpower_macro_gates lowpower_macro_gates_bad $(call record,macro_gates)
endef

# Release 5.0, the area-recovery release, laid out from the RTL of 4.0 in
# an outline of its own, with the pin order of 1.0 and its own LEF
FINAL_5.0 := $(COMPACT)/final
DATABASE_5.0 := $(COMPACT)/pd/finish/diaspore_spmm.odb
VIEWS_5.0 := $(COMPACT)/views
VIEW_SCRIPTS_5.0 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_5.0 := flow/stages/views_sdc.tcl
VIEW_COPIES_5.0 := spare_map.tsv
SDC_DIR_5.0 := constraints/lowpower
CHECKS_5.0 := $(COMPACT)/checks
IR_5.0 := $(COMPACT)/ir
CHAINS_5.0 := $(COMPACT)/pd/scan_stitch/chains.txt
TESTBENCH_5.0 := $(LOWPOWER_SRC)/tb/diaspore_spmm_tb.sv
SOURCES_5.0 := $(LOWPOWER_SRC)/applied
SIGNOFF_CONFIG_5.0 := signoff/diaspore_spmm_compact.toml
PICTURE_5.0 := doc/images/diaspore_spmm_compact.png
REFERENCE_5.0 := 1.0
OWN_LEF_5.0 := yes
CROSSING_CHECK_5.0 := yes
FLOORPLAN_5.0 := $(COMPACT)/pd/floorplan/diaspore_spmm.def
CHECK_ARGS_5.0 := --spare-map $(FINAL_5.0)/spare_map.tsv
FLOORPLAN_ARGS_5.0 = $(COMPACT_FLOORPLAN_ARGS)
define EXTRA_MAKES_5.0
+@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_5.0)/diaspore_spmm.def MAP=$(FINAL_5.0)/spare_map.tsv $(call record,spare_checks_bad)
+@$(MAKE) --no-print-directory compact_macro_gates compact_macro_gates_bad $(call record,macro_gates)
endef

# Release 5.1, the RTL of 5.0 with ECO 3, laid out again with the settings
# of 5.0. Its views keep the LEF, pin order and ports of 5.0.
FINAL_5.1 := $(ECO3)/final
DATABASE_5.1 := $(ECO3)/pd/finish/diaspore_spmm.odb
VIEWS_5.1 := $(ECO3)/views
VIEW_SCRIPTS_5.1 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_5.1 := flow/stages/views_sdc.tcl
VIEW_COPIES_5.1 := spare_map.tsv
SDC_DIR_5.1 := constraints/lowpower
CHECKS_5.1 := $(ECO3)/checks
IR_5.1 := $(ECO3)/ir
CHAINS_5.1 := $(ECO3)/pd/scan_stitch/chains.txt
TESTBENCH_5.1 := $(ECO3_SRC)/tb/diaspore_spmm_tb.sv
SOURCES_5.1 := $(ECO3_SRC)/applied
SIGNOFF_CONFIG_5.1 := signoff/diaspore_spmm_eco3.toml
PICTURE_5.1 := doc/images/diaspore_spmm_eco3.png
REFERENCE_5.1 := 5.0
CROSSING_CHECK_5.1 := yes
FLOORPLAN_5.1 := $(ECO3)/pd/floorplan/diaspore_spmm.def
CHECK_ARGS_5.1 := --spare-map $(FINAL_5.1)/spare_map.tsv
FLOORPLAN_ARGS_5.1 = $(COMPACT_FLOORPLAN_ARGS)
define EXTRA_MAKES_5.1
+@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_5.1)/diaspore_spmm.def MAP=$(FINAL_5.1)/spare_map.tsv $(call record,spare_checks_bad)
+@$(MAKE) --no-print-directory eco3_macro_gates $(call record,macro_gates)
+@$(MAKE) --no-print-directory eco3_status eco3_status_bad $(call record,eco3_status)
endef

# Release 3.1, the RTL of 3.0 with ECO 3, laid out again with the settings
# of 3.0 and stronger FIFO branch buffers. Its views keep the LEF, pin
# order and ports of 3.0.
FINAL_3.1 := $(ECO3_LANE1)/final
DATABASE_3.1 := $(ECO3_LANE1)/pd/finish/diaspore_spmm.odb
LANES_3.1 := 1
VIEWS_3.1 := $(ECO3_LANE1)/views
VIEW_SCRIPTS_3.1 := flow/views.tcl flow/stages/views_sdc.tcl
VIEW_SDC_SCRIPT_3.1 := flow/stages/views_sdc.tcl
VIEW_COPIES_3.1 := spare_map.tsv
PIN_ORDER_3.1 := flow/lane1/pin_order.txt
SDC_DIR_3.1 := constraints/lane1
CHECKS_3.1 := $(ECO3_LANE1)/checks
IR_3.1 := $(ECO3_LANE1)/ir
CHAINS_3.1 := $(ECO3_LANE1)/pd/scan_stitch/chains.txt
TESTBENCH_3.1 := $(ECO3_LANE1_SRC)/tb/diaspore_spmm_tb.sv
SOURCES_3.1 := $(ECO3_LANE1_SRC)/applied
SIGNOFF_CONFIG_3.1 := signoff/diaspore_spmm_eco3_lane1.toml
PICTURE_3.1 := doc/images/diaspore_spmm_eco3_lane1.png
REFERENCE_3.1 := 3.0
CROSSING_CHECK_3.1 := yes
FLOORPLAN_3.1 := $(ECO3_LANE1)/pd/floorplan/diaspore_spmm.def
IR_SIM_ARGS_3.1 := +case_root=tests/cases/lane1
MACRO_MW_3.1 := fakeregfile_128x64 2.0 fakeram7_256x32 2.0
CHECK_ARGS_3.1 := --spare-map $(FINAL_3.1)/spare_map.tsv
FLOORPLAN_ARGS_3.1 := $(LANE1_FLOORPLAN_ARGS)
EXTRA_MAKES_3.1 = +@$(MAKE) --no-print-directory spare_checks_bad DEF=$(FINAL_3.1)/diaspore_spmm.def MAP=$(FINAL_3.1)/spare_map.tsv $(call record,spare_checks_bad)

# The grade's floorplan targets: the synthesized cells and macros of the
# trial over the fixed core (8,410.8 + 3,651.6 um2 over 22,062.6 um2), and
# the ceiling of placed standard cells at 65% of the core left free by the
# macros.
GRADE_UTILIZATION := 0.547
GRADE_CELL_AREA_MAX := 11900

# Settings that a release may leave unset:
#   VIEW_COPIES      files of the final folder handed off with the views
#   REFERENCE        the release whose LEF, pin order and ports the views keep
#   OWN_LEF          the views keep the reference's pin order and ports, and
#                    the LEF is the release's own
#   CROSSING_CHECK   the own checks include the crossing slack
#   CHECK_ARGS       more arguments to the floorplan and scan flush checks
#   EXTRA_CHECKS     more own checks, recipe lines that end in $(call record,NAME)
#   EXTRA_MAKES      more own checks run by make, recipe lines as above that
#                    start with + and hold nothing but the make call
#   SDC_DIR          the folder of the release's constraints (constraints)
#   VIEW_SDC_SCRIPT  the script that writes each mode's SDC (flow/views_sdc.tcl)
#   FLOORPLAN        the floorplan DEF of the floorplan check (that of 1.0)
#   FLOORPLAN_ARGS   more arguments to the floorplan check alone
#   IR_SIM_ARGS      more arguments to the workload runs of the IR check
#   MACRO_MW         the macros' power of the IR check, where the limits change it
#   LANES            the lanes of the release's RTL (2)
#   PIN_ORDER        the release's pin-order file (flow/pin_order.txt)
#   SOURCES          a patched copy that its sign-off reads and no build step makes

# Hand-off views and the workload's activity
# Liberty is written in one session for each corner and the LEF at ss.
# Each mode's SDC is written in a session of its own. The models are made
# from a copy of the constraints without set_driving_cell.
view_env = LAYOUT=$(DATABASE_$(1)) FINAL=$(FINAL_$(1)) VIEWS=$(VIEWS_$(1)) $(if $(LANES_$(1)),LANES=$(LANES_$(1))) $(if $(SDC_DIR_$(1)),SDC_DIR=$(SDC_DIR_$(1)))

# $(call release_files,RELEASE)
define release_files
$(VIEWS_$(1))/inputs.sha: $(VIEW_SCRIPTS_$(1)) $(LAYOUT_COMMON) $(dir $(DATABASE_$(1)))inputs.sha FORCE
	$$(update_stamp)

$(VIEWS_$(1))/model.sdc: $(VIEWS_$(1))/inputs.sha
	grep -v '^set_driving_cell' $(or $(SDC_DIR_$(1)),constraints)/func.sdc > $$@

$(VIEWS_$(1))/diaspore_spmm_%.lib: $(VIEWS_$(1))/model.sdc | $(FINAL_$(1))/diaspore_spmm.gds
	$(call view_env,$(1)) CORNER=$$* $$(PNR) flow/views.tcl > $(VIEWS_$(1))/views_$$*.log 2>&1 || { tail -20 $(VIEWS_$(1))/views_$$*.log; exit 1; }

$(VIEWS_$(1))/diaspore_spmm.lef: $(VIEWS_$(1))/diaspore_spmm_ss.lib
	@test -s $$@

$(VIEWS_$(1))/diaspore_spmm_%.sdc: $(or $(SDC_DIR_$(1)),constraints)/%.sdc $(or $(VIEW_SDC_SCRIPT_$(1)),flow/views_sdc.tcl) $(VIEWS_$(1))/inputs.sha | $(FINAL_$(1))/diaspore_spmm.gds
	$(call view_env,$(1)) MODE=$$* $$(PNR) $(or $(VIEW_SDC_SCRIPT_$(1)),flow/views_sdc.tcl) > $(VIEWS_$(1))/sdc_$$*.log 2>&1 || { tail -20 $(VIEWS_$(1))/sdc_$$*.log; exit 1; }
	@if grep -E 'STA-[0-9]+\] .* not found' $(VIEWS_$(1))/sdc_$$*.log; then echo "views: a constraint names nothing"; exit 1; fi
	@test -s $$@

$(addprefix $(VIEWS_$(1))/,diaspore_spmm.gds diaspore_spmm.v diaspore_spmm_ss.spef diaspore_spmm_ff.spef $(VIEW_COPIES_$(1))): $(VIEWS_$(1))/%: $(FINAL_$(1))/% $(VIEWS_$(1))/inputs.sha
	cp $$< $$@

$(VIEWS_$(1))/pin_order.txt: $(or $(PIN_ORDER_$(1)),flow/pin_order.txt)
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $(addprefix $(VIEWS_$(1))/diaspore_spmm,.gds .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef) $(VIEWS_$(1))/pin_order.txt $(addprefix $(VIEWS_$(1))/,$(VIEW_COPIES_$(1)))

$(IR_$(1))/workload.vcd: $(FINAL_$(1))/diaspore_spmm.v $(TESTBENCH_$(1)) scripts/ir_drop_tb.sv $(wildcard sim/*.v tests/cases/workload/*)
	$$(call workload_vcd,$(1))
endef

# The workload runs twice on the final netlist. The first run finds the
# window of the back-to-back stream, and the second dumps the block over
# that window. The kit models RVT cells only, and the other Vt flavours
# have the same function, so the netlist copy names the RVT cells.
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
ir_sim = $(subst {filelist},$(IR_$(1))/files.f,$(subst {top},ir_drop_tb,$(SIM_GATES))) +test=workload +case=workload $(IR_SIM_ARGS_$(1))

# $(call workload_vcd,RELEASE): the recipe of the release's VCD
define workload_vcd
	@mkdir -p $(IR_$(1))
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(FINAL_$(1))/diaspore_spmm.v > $(IR_$(1))/netlist.v
	printf '%s\n' $(abspath $(CELL_MODELS) $(wildcard sim/*.v) $(IR_$(1))/netlist.v $(TESTBENCH_$(1)) scripts/ir_drop_tb.sv) > $(IR_$(1))/files.f
	$(call ir_sim,$(1)) > $(IR_$(1))/window.log 2>&1 || { tail -5 $(IR_$(1))/window.log; exit 1; }
	@grep -q '^BENCH PASS' $(IR_$(1))/window.log || { echo "ir_drop: the workload run failed"; tail -5 $(IR_$(1))/window.log; exit 1; }
	from=$$(sed -n 's/^FIGURE stream_start_ns //p' $(IR_$(1))/window.log); \
	to=$$(sed -n 's/^FIGURE stream_end_ns //p' $(IR_$(1))/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "ir_drop: no stream window in $(IR_$(1))/window.log"; exit 1; }; \
	$(call ir_sim,$(1)) +vcd=$@ +from_ns=$$from +to_ns=$$to > $(IR_$(1))/dump.log 2>&1 || { tail -5 $(IR_$(1))/dump.log; exit 1; }; \
	grep '^ir_drop_tb: VCD from' $(IR_$(1))/dump.log || { echo "ir_drop: no VCD written"; exit 1; }
endef

$(foreach release,$(RELEASES),$(eval $(call release_files,$(release))))

# Read-back, match, own checks, IR drop and picture of one release
# The release is the stem of each target. A release that is not in
# RELEASES has none of their inputs, so make stops there.
.SECONDEXPANSION:

# The views read back in fresh sessions: the abstract beside the routed
# DEF, then the netlist with both models and each mode's SDC, then the
# models' port timing by interface, and for a release with a reference
# the match with it in a sub-make.
read_views-%: views-% $$(addprefix views-,$$(REFERENCE_$$*))
	@mkdir -p $(VIEWS_$*)/read
	$(clear_failures)
	@for step in abstract func shift; do \
	    STEP=$$step VIEWS=$(VIEWS_$*) DEF=$(FINAL_$*)/diaspore_spmm.def REPORT_DIR=$(VIEWS_$*)/read $(if $(LANES_$*),LANES=$(LANES_$*)) \
	        $(PNR) scripts/read_views.tcl > $(VIEWS_$*)/read/$$step.log 2>&1 $(call record,read_views_$$step); \
	    grep -E '^read_views' $(VIEWS_$*)/read/$$step.log $(call record,read_views_$$step); \
	    ! grep -E 'STA-[0-9]+\] .* not found|ERROR' $(VIEWS_$*)/read/$$step.log $(call record,read_views_$$step); \
	done
	@$(PYTHON) scripts/liberty_table.py --lib ss=$(VIEWS_$*)/diaspore_spmm_ss.lib --lib ff=$(VIEWS_$*)/diaspore_spmm_ff.lib \
	    --sdc $(or $(SDC_DIR_$*),constraints)/func.sdc --config $(SIGNOFF_CONFIG_$*) > $(VIEWS_$*)/read/liberty_table.txt 2>&1 $(call record,liberty_table); \
	cat $(VIEWS_$*)/read/liberty_table.txt
	@$(if $(REFERENCE_$*),$(MAKE) --no-print-directory views_match-$* $(call record,views_match))
	$(check_failures)

# The release's LEF and pin order equal its reference's, and its Liberty
# models have the reference's ports. MATCH_VIEWS names other views to hold
# to the reference, such as damaged copies. The port lists of each corner
# are named after the releases without the dot, as ports_10_ss.txt.
MATCH_VIEWS ?=
LIBERTY_PORTS = sed -n 's/^ *pin *( *"*\([^")]*\)"* *).*/\1/p;s/^ *bus *( *"*\([^")]*\)"* *).*/\1/p' $(1) | sort

views_match-%: HELD_VIEWS = $(or $(MATCH_VIEWS),$(VIEWS_$*))
views_match-%: REFERENCE_VIEWS = $(VIEWS_$(REFERENCE_$*))
views_match-%: HELD_PORTS = $(HELD_VIEWS)/read/ports_$(subst .,,$*)_$$corner.txt
views_match-%: REFERENCE_PORTS = $(HELD_VIEWS)/read/ports_$(subst .,,$(REFERENCE_$*))_$$corner.txt
views_match-%:
	$(if $(REFERENCE_$*),,$(error views_match-$*: release $* has no reference release))
	@status=0; \
	mkdir -p $(HELD_VIEWS)/read; \
	if test -n '$(OWN_LEF_$*)'; then echo "views $*: LEF is the release's own"; \
	elif cmp -s $(REFERENCE_VIEWS)/diaspore_spmm.lef $(HELD_VIEWS)/diaspore_spmm.lef; then echo "views $*: LEF equals $(REFERENCE_$*)'s"; \
	else echo "views $*: FAIL: LEF differs from $(REFERENCE_$*)'s"; status=1; fi; \
	if cmp -s $(REFERENCE_VIEWS)/pin_order.txt $(HELD_VIEWS)/pin_order.txt; then echo "views $*: pin order equals $(REFERENCE_$*)'s"; \
	else echo "views $*: FAIL: pin order differs from $(REFERENCE_$*)'s"; status=1; fi; \
	for corner in ss ff; do \
	    $(call LIBERTY_PORTS,$(REFERENCE_VIEWS)/diaspore_spmm_$$corner.lib) > $(REFERENCE_PORTS); \
	    $(call LIBERTY_PORTS,$(HELD_VIEWS)/diaspore_spmm_$$corner.lib) > $(HELD_PORTS); \
	    if test -s $(HELD_PORTS) && cmp -s $(REFERENCE_PORTS) $(HELD_PORTS); \
	    then echo "views $*: $$corner Liberty has $(REFERENCE_$*)'s $$(wc -l < $(HELD_PORTS)) pins and buses"; \
	    else echo "views $*: FAIL: $$corner Liberty ports differ from $(REFERENCE_$*)'s"; status=1; fi; \
	done; \
	exit $$status

# Own checks of a final layout
# Every check runs even after a failure. The skew and crossing checks take
# the flow's extracted parasitics of each corner.
# $(call crossing_slack_corner,RELEASE): the crossing check at the corner
# and parasitics of the loop around it
define crossing_slack_corner
CORNER=$$corner ODB=$(DATABASE_$(1)) SPEF=$$spef SDC=$(or $(SDC_DIR_$(1)),constraints)/func.sdc $(if $(LANES_$(1)),LANES=$(LANES_$(1))) \
	        $(PNR) scripts/crossing_slack.tcl > $(CHECKS_$(1))/crossing_slack_$$corner.log 2>&1 $(call record,crossing_slack_$$corner); \
	    grep -E '^crossing_slack' $(CHECKS_$(1))/crossing_slack_$$corner.log $(call record,crossing_slack_$$corner);
endef

final_checks-%: $$(FINAL_$$*)/diaspore_spmm.gds
	@mkdir -p $(CHECKS_$*)
	$(clear_failures)
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(or $(FLOORPLAN_$*),$(PD)/floorplan/diaspore_spmm.def) --placed $(FINAL_$*)/diaspore_spmm.def \
	    $(CHECK_ARGS_$*) $(FLOORPLAN_ARGS_$*) $(call record,check_floorplan)
	@$(PYTHON) scripts/vt_mix.py $(FINAL_$*)/diaspore_spmm.def $(call record,vt_mix)
	@$(PYTHON) scripts/scan_flush.py --netlist $(FINAL_$*)/diaspore_spmm.v --chains $(CHAINS_$*) --work $(CHECKS_$*)/scan_flush $(CHECK_ARGS_$*) $(call record,scan_flush)
	@$(PYTHON) scripts/reset_xcheck.py --netlist $(FINAL_$*)/diaspore_spmm.v --work $(CHECKS_$*)/reset_xcheck $(call record,reset_xcheck)
	@for corner in SS FF; do \
	    spef=$(FINAL_$*)/diaspore_spmm_$$(echo $$corner | tr A-Z a-z).spef; \
	    CORNER=$$corner DEF=$(FINAL_$*)/diaspore_spmm.def SPEF=$$spef SDC=$(or $(SDC_DIR_$*),constraints)/func.sdc \
	        $(VIEWER) scripts/clock_skew.tcl > $(CHECKS_$*)/clock_skew_$$corner.log 2>&1 $(call record,clock_skew_$$corner); \
	    grep -E '^clock_skew' $(CHECKS_$*)/clock_skew_$$corner.log $(call record,clock_skew_$$corner); \
	    $(if $(CROSSING_CHECK_$*),$(call crossing_slack_corner,$*)) \
	done
	$(EXTRA_CHECKS_$*)
	$(EXTRA_MAKES_$*)
	@$(MAKE) --no-print-directory ir_drop-$* $(call record,ir_drop)
	$(check_failures)

# Crossing slack against the pin skew budget of the integration notes,
# one corner per session
crossing_slack-%: $$(FINAL_$$*)/diaspore_spmm.gds
	@mkdir -p $(CHECKS_$*)
	$(clear_failures)
	@for corner in SS FF; do \
	    spef=$(FINAL_$*)/diaspore_spmm_$$(echo $$corner | tr A-Z a-z).spef; \
	    $(call crossing_slack_corner,$*) \
	done
	$(check_failures)

# Static IR drop at the workload's activity
ir_drop-%: $$(IR_$$*)/workload.vcd $$(FINAL_$$*)/diaspore_spmm.def $$(FINAL_$$*)/diaspore_spmm_ss.spef
	@DEF=$(FINAL_$*)/diaspore_spmm.def SPEF=$(FINAL_$*)/diaspore_spmm_ss.spef VCD=$(IR_$*)/workload.vcd OUT=$(IR_$*) \
	    SDC=$(or $(SDC_DIR_$*),constraints)/func.sdc $(if $(MACRO_MW_$*),MACRO_MW="$(MACRO_MW_$*)") \
	    $(VIEWER) scripts/ir_drop.tcl > $(IR_$*)/ir_drop.log 2>&1; status=$$?; \
	grep '^ir_drop' $(IR_$*)/ir_drop.log; \
	test $$status -eq 0 && grep -q '^ir_drop: PASS' $(IR_$*)/ir_drop.log

# The README's pictures of the final layouts
# The picture of 1.2 has a red box around each spare group, drawn over a
# picture of the die and its margin at 0.34 um a pixel, and so has that of
# 2.0. That of 1.3 shows
# the west part at 0.14 um a pixel, with the used spares in yellow and the
# changed wires in cyan.
PICTURE_AREA := -2 -2 217.46 112.43
PICTURE_RESOLUTION := 0.34
PICTURE_AREA_1.2 := $(PICTURE_AREA)
PICTURE_RESOLUTION_1.2 := $(PICTURE_RESOLUTION)
PICTURE_MARKS_1.2 = -fill none -stroke '\#ff2020' -strokewidth 2 \
    -draw "$$($(PYTHON) flow/mark_spares.py --map $(FINAL_1.2)/spare_map.tsv --area '$(PICTURE_AREA_1.2)' --resolution $(PICTURE_RESOLUTION_1.2))"
PICTURE_AREA_1.3 := -2 -2 70 112.43
PICTURE_RESOLUTION_1.3 := 0.14
PICTURE_MARKS_1.3 = -draw "$$($(PYTHON) flow/mark_eco2.py --def $(FINAL_1.3)/diaspore_spmm.def --map $(FINAL_1.3)/spare_map.tsv \
    --changed $(ECO2)/route/changed_nets.txt --area '$(PICTURE_AREA_1.3)' --resolution $(PICTURE_RESOLUTION_1.3))"

PICTURE_AREA_2.0 := $(PICTURE_AREA)
PICTURE_RESOLUTION_2.0 := $(PICTURE_RESOLUTION)
PICTURE_MARKS_2.0 = -fill none -stroke '\#ff2020' -strokewidth 2 \
    -draw "$$($(PYTHON) flow/mark_spares.py --map $(FINAL_2.0)/spare_map.tsv --area '$(PICTURE_AREA_2.0)' --resolution $(PICTURE_RESOLUTION_2.0))"

PICTURE_AREA_4.0 := $(PICTURE_AREA)
PICTURE_RESOLUTION_4.0 := $(PICTURE_RESOLUTION)
PICTURE_MARKS_4.0 = -fill none -stroke '\#ff2020' -strokewidth 2 \
    -draw "$$($(PYTHON) flow/mark_spares.py --map $(FINAL_4.0)/spare_map.tsv --area '$(PICTURE_AREA_4.0)' --resolution $(PICTURE_RESOLUTION_4.0))"

PICTURE_AREA_3.0 := $(LANE1_PICTURE_AREA)
PICTURE_RESOLUTION_3.0 := 0.17
PICTURE_MARKS_3.0 = -fill none -stroke '\#ff2020' -strokewidth 2 \
    -draw "$$($(PYTHON) flow/mark_spares.py --map $(FINAL_3.0)/spare_map.tsv --area '$(PICTURE_AREA_3.0)' --resolution $(PICTURE_RESOLUTION_3.0))"

PICTURE_AREA_3.1 := $(LANE1_PICTURE_AREA)
PICTURE_RESOLUTION_3.1 := 0.17
PICTURE_MARKS_3.1 = -fill none -stroke '\#ff2020' -strokewidth 2 \
    -draw "$$($(PYTHON) flow/mark_spares.py --map $(FINAL_3.1)/spare_map.tsv --area '$(PICTURE_AREA_3.1)' --resolution $(PICTURE_RESOLUTION_3.1))"

picture-%: $$(FINAL_$$*)/diaspore_spmm.def
	QT_QPA_PLATFORM=offscreen STAGE=final DEF=$< IMAGE_OUT=$(PICTURE_$*) \
	    $(if $(PICTURE_AREA_$*),IMAGE_AREA="$(PICTURE_AREA_$*)" IMAGE_RESOLUTION=$(PICTURE_RESOLUTION_$*),IMAGE_WIDTH=640) \
	    $(VIEWER) flow/image.tcl > $(FINAL_$*)/picture.log 2>&1 || { tail $(FINAL_$*)/picture.log; exit 1; }
	$(if $(PICTURE_MARKS_$*),convert $(PICTURE_$*) $(PICTURE_MARKS_$*) $(PICTURE_$*))

# Earlier names of the 1.0 and 1.1 targets
.PHONY: final_checks ir_drop picture eco1_views eco1_read_views eco1_views_match eco1_final_checks
views: views-1.0
read_views: read_views-1.0
final_checks: final_checks-1.0
crossing_slack: crossing_slack-1.0
ir_drop: ir_drop-1.0
picture: picture-1.0
eco1_views: views-1.1
eco1_read_views: read_views-1.1
eco1_views_match: views_match-1.1
eco1_final_checks: final_checks-1.1

# Sign-off
# Each release in turn gets the whole run of its configuration, the
# read-back of its views and its own checks, which cover what the run does
# not measure. Then the proofs of the loop adder's mutant and of the three
# FIFO head mutants run, and the checks that moved with later releases.
# Every step runs even after a failure.
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

signoff: $(foreach release,$(RELEASES),$(FINAL_$(release))/diaspore_spmm.gds views-$(release) $(SOURCES_$(release)))
	$(clear_failures)
	@$(foreach release,$(RELEASES),$(MAKE) --no-print-directory signoff-$(release) $(call record,signoff-$(release));)
	@$(MAKE) --no-print-directory loop_add_proof loop_add_proof_bad $(call record,loop_add_proof)
	@$(MAKE) --no-print-directory -j 4 -O head_proofs head_proofs_bad $(call record,head_proofs)
	@$(MAKE) --no-print-directory moved_checks $(call record,moved_checks)
	$(check_failures)

# The sign-off steps of one release: the whole run of its configuration,
# the read-back of its views and its own checks. SOURCES names the patched
# copy of the RTL and bench that its design description reads, where make
# builds it for no other step.
signoff-%: $$(FINAL_$$*)/diaspore_spmm.gds views-% $$(SOURCES_$$*)
	$(clear_failures)
	@signoff run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_ARGS) $(call record,signoff_run)
	@$(MAKE) --no-print-directory read_views-$* $(call record,read_views-$*)
	@$(MAKE) --no-print-directory final_checks-$* $(call record,final_checks-$*)
	$(check_failures)

# Dry run of the sign-off
# make -n signoff must print the tools' commands and run none of them.
# The check puts a stub of each tool that a sign-off step calls first on
# PATH, which only logs its call, and fails if make -n of any goal below
# calls a stub or reports an error. The read-back of 1.1 and the own
# checks of 1.3 run as goals of their own too, because the sub-makes read
# ./Makefile and a copy given by DRY_RUN_MAKEFILE is held to this only in
# the goals' own recipes. On the Makefile of 994df5b, whose recipes ran
# the sign-off command and the own checks on the lines of their sub-makes,
# the check fails (dry_run_check_bad).
DRY_RUN ?= build/dry_run
DRY_RUN_MAKEFILE ?= Makefile
DRY_RUN_GOALS := signoff signoff-3.0 read_views-1.1 final_checks-1.3
DRY_RUN_STUBS := $(sort signoff yosys sby klayout convert \
    $(foreach tool,SYNTH PNR SIM EQUIV STA VIEWER EQUIV_CHECK SIM_GATES PYTHON,$(notdir $(firstword $($(tool))))))
DRY_RUN_PATH = PATH=$(abspath $(DRY_RUN))/stubs:$$PATH

.PHONY: dry_run_check dry_run_check_bad
dry_run_check:
	$(clear_failures)
	@rm -rf $(DRY_RUN) && mkdir -p $(DRY_RUN)/stubs
	@for command in $(DRY_RUN_STUBS); do \
	    printf '#!/bin/sh\necho "%s $$*" >> %s\n' $$command $(abspath $(DRY_RUN))/calls.log > $(DRY_RUN)/stubs/$$command || exit 1; \
	    chmod +x $(DRY_RUN)/stubs/$$command || exit 1; \
	done
	@test -x $(DRY_RUN)/stubs/signoff && for goal in $(DRY_RUN_GOALS); do \
	    $(DRY_RUN_PATH) $(MAKE) -n -f $(DRY_RUN_MAKEFILE) $$goal SIGNOFF_ARGS=--release > $(DRY_RUN)/$$goal.txt 2>&1 $(call record,make_n_$$goal); \
	done
	@! grep -H '\*\*\*' $(addprefix $(DRY_RUN)/,$(addsuffix .txt,$(DRY_RUN_GOALS))) $(call record,make_error)
	@if test -e $(DRY_RUN)/calls.log; then \
	    echo "dry_run_check: make -n called tools, $$(wc -l < $(DRY_RUN)/calls.log) times in all:"; sort $(DRY_RUN)/calls.log | uniq -c | head -20; \
	    echo tool_calls >> $(FAILURES); \
	fi
	$(check_failures)
	@for goal in $(DRY_RUN_GOALS); do echo "dry_run_check: make -n $$goal printed $$(wc -l < $(DRY_RUN)/$$goal.txt) lines"; done
	@echo "dry_run_check: none of $(DRY_RUN_STUBS) was called"

DRY_RUN_BAD := build/checks/dry_run_bad

dry_run_check_bad:
	@mkdir -p $(DRY_RUN_BAD)
	git show 994df5b:Makefile > $(DRY_RUN_BAD)/Makefile
	$(call must_fail,dry_run_old_makefile,make -n called tools,$(MAKE) --no-print-directory dry_run_check DRY_RUN=$(DRY_RUN_BAD)/run DRY_RUN_MAKEFILE=$(DRY_RUN_BAD)/Makefile)

# Views on bad inputs
# The read-back of damaged copies of the 1.0 views, each of which must fail
read_views_bad: views-1.0
	@mkdir -p build/checks/views_bad
	$(PYTHON) scripts/damage_views.py --views $(VIEWS_1.0) --out build/checks/views_bad
	$(call must_fail,views_swapped_pins,do not follow the pin-order file,STEP=abstract VIEWS=build/checks/views_bad REPORT_DIR=build/checks/views_bad/read $(PNR) scripts/read_views.tcl)
	$(call must_fail,views_stray_port,name a missing object,STEP=func SDC=build/checks/views_bad/diaspore_spmm_func.sdc $(PNR) scripts/read_views.tcl)
	$(call must_fail,views_lost_arc,has no timing arc,$(PYTHON) scripts/liberty_table.py --lib ss=build/checks/views_bad/diaspore_spmm_ss.lib --sdc constraints/func.sdc --config $(SIGNOFF_CONFIG_1.0))

# The match of damaged copies of the 1.1 views with 1.0, each of which
# must fail
ECO1_BAD := build/checks/eco1_views_bad

.PHONY: eco1_views_match_bad
eco1_views_match_bad: views-1.1 views-1.0
	@rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)/lef $(ECO1_BAD)/order $(ECO1_BAD)/lib
	@for dir in lef order lib; do cp $(VIEWS_1.1)/diaspore_spmm.lef $(VIEWS_1.1)/pin_order.txt $(VIEWS_1.1)/diaspore_spmm_ss.lib $(VIEWS_1.1)/diaspore_spmm_ff.lib $(ECO1_BAD)/$$dir/; done
	@sed -i '0,/^ *PIN /s//  PIN extra_pin\n  END extra_pin\n&/' $(ECO1_BAD)/lef/diaspore_spmm.lef
	@awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' $(VIEWS_1.1)/pin_order.txt > $(ECO1_BAD)/order/pin_order.txt
	@sed -i '0,/^ *pin *(/s//    pin (extra_port) { direction : input; }\n&/' $(ECO1_BAD)/lib/diaspore_spmm_ss.lib
	$(call must_fail,eco1_views_lef,LEF differs,$(MAKE) --no-print-directory views_match-1.1 MATCH_VIEWS=$(ECO1_BAD)/lef)
	$(call must_fail,eco1_views_order,pin order differs,$(MAKE) --no-print-directory views_match-1.1 MATCH_VIEWS=$(ECO1_BAD)/order)
	$(call must_fail,eco1_views_port,ss Liberty ports differ,$(MAKE) --no-print-directory views_match-1.1 MATCH_VIEWS=$(ECO1_BAD)/lib)

# Continuous integration
# Function checks of the RTL of 1.3 and of the current two-lane and
# one-lane releases (5.1 and 3.1), the bench targets of 3.0 and 4.0, the
# STATUS test of 5.1 and 3.1 with its failing case, the flow of 5.1 through
# placement with its own checks, equivalence of its placed netlist, and the
# early sign-off on its placed DEF. Each own check is also run on a bad
# input and must fail there.
ci: model_tests check_scripts check_mask_diff ci_functions lane1_benches lowpower_benches eco3_status eco3_status_bad \
    eco3_place eco3_check_sdc eco3_check_floorplan eco3_equiv eco3_early
	@echo "ci: all steps passed"

# The function checks of the three configurations run side by side, five
# each.
FUNCTION_JOBS ?= 8

.PHONY: ci_functions
ci_functions: eco2_src eco3_src eco3_lane1_src
	+$(MAKE) --no-print-directory -j 3 ci_eco2_function eco3_function eco3_lane1_function FUNCTION_JOBS=5

# Checks that left CI for make signoff as newer releases came in: the
# grade's per-cycle port comparison with its failing case, its placed
# constraints, floorplan check on bad inputs and equivalence, the
# derivative's placed constraints, floorplan check on bad inputs and
# equivalence with its failing case, the same placed checks of 4.0 and
# 5.0 with their early sign-off, and those of 3.1. The function checks of
# 3.0 and 4.0 that left CI are part of their whole sign-off runs.
.PHONY: moved_checks
moved_checks: grade_ports grade_ports_bad grade_check_sdc grade_check_floorplan_bad grade_equiv \
    lane1_check_sdc lane1_check_floorplan_bad lane1_equiv lane1_equiv_bad \
    lowpower_check_sdc lowpower_check_floorplan lowpower_check_floorplan_bad lowpower_equiv lowpower_early \
    compact_check_sdc compact_check_floorplan compact_check_floorplan_bad compact_equiv compact_early \
    eco3_lane1_check_sdc eco3_lane1_check_floorplan eco3_lane1_equiv eco3_lane1_early

model_tests:
	$(PYTHON) model/test_model.py

ci_function:
	signoff run signoff/diaspore_spmm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# The patched RTL and testbench of ECO 1, of ECO 2 and of the grade
# CI runs those of the grade only, and the grade's flow through placement
# in place of that of 1.0, to stay near 20 minutes. The RTL and benches of
# 1.1 and 1.3 are released and their patches locked, and they run with the
# layout of 1.0 in the whole sign-offs of make signoff.
ci_eco1_function: eco1_src
	signoff run signoff/diaspore_spmm_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-eco1-function

ci_eco2_function: eco2_src
	signoff run signoff/diaspore_spmm_eco2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-eco2-function

ci_grade_function: grade_src
	signoff run signoff/diaspore_spmm_1200.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-grade-function

# The grade's placed design: constraints of both modes, floorplan and
# scan targets with the grade's own utilization and area ceiling, the
# floorplan check on bad inputs, and the early sign-off
GRADE_CHECK_PLACED = $(PYTHON) scripts/check_floorplan.py --floorplan $(GRADE)/pd/floorplan/diaspore_spmm.def \
    --utilization $(GRADE_UTILIZATION) --max-cell-area $(GRADE_CELL_AREA_MAX) --settings flow/grade/settings.tcl --placed

.PHONY: ci_grade_function grade_check_sdc grade_check_floorplan grade_check_floorplan_bad ci_grade_early
grade_check_sdc: $(GRADE)/pd/place/diaspore_spmm.odb
	@for mode in func shift; do \
	    $(call flow_env,flow/grade,$(GRADE)) MODE=$$mode $(PNR) flow/stages/check_sdc.tcl > $(GRADE)/pd/place/check_sdc_$$mode.log 2>&1 \
	        || { tail -5 $(GRADE)/pd/place/check_sdc_$$mode.log; exit 1; }; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(GRADE)/pd/place/check_sdc_$$mode.log; then echo "check_sdc: $$mode names nothing"; exit 1; fi; \
	    grep '^check_sdc:' $(GRADE)/pd/place/check_sdc_$$mode.log; \
	done

grade_check_floorplan: $(GRADE)/pd/place/diaspore_spmm.odb
	$(GRADE_CHECK_PLACED) $(GRADE)/pd/place/diaspore_spmm.def

# The grade's check must fail on a utilization target that is not its
# own (that of 1.0 less a point) and on an area ceiling under the placed
# cells.
grade_check_floorplan_bad: $(GRADE)/pd/place/diaspore_spmm.odb
	@mkdir -p build/checks
	$(call must_fail,grade_floorplan_target,is not within 1 point of 53.0%,$(PYTHON) scripts/check_floorplan.py --floorplan $(GRADE)/pd/floorplan/diaspore_spmm.def --utilization 0.53 --settings flow/grade/settings.tcl --placed $(GRADE)/pd/place/diaspore_spmm.def)
	$(call must_fail,grade_cell_area,is not below the ceiling of 9000.0 um2,$(PYTHON) scripts/check_floorplan.py --floorplan $(GRADE)/pd/floorplan/diaspore_spmm.def --utilization $(GRADE_UTILIZATION) --max-cell-area 9000 --settings flow/grade/settings.tcl --placed $(GRADE)/pd/place/diaspore_spmm.def)
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/pin_order.txt > build/checks/pin_order_swapped.txt
	$(call must_fail,grade_floorplan_swapped,the pin-order file says,$(GRADE_CHECK_PLACED) $(GRADE)/pd/place/diaspore_spmm.def --pin-order build/checks/pin_order_swapped.txt)

ci_grade_early: $(GRADE)/pd/place/diaspore_spmm.odb
	signoff run signoff/diaspore_spmm_1200.toml --early $(GRADE)/pd/place/diaspore_spmm.def --out build/signoff/ci-grade-early

# The floorplan check must fail when two south pins trade places. Spare
# groups added to copies of the placed DEF pass with their map, and fail
# without it or with a spare flop on the clock.
PLACED_SPARES := build/checks/placed_spares
CHECK_PLACED = $(PYTHON) scripts/check_floorplan.py --floorplan $(PD)/floorplan/diaspore_spmm.def --placed

check_floorplan_bad: $(PD)/place/diaspore_spmm.odb
	@mkdir -p build/checks
	awk '!/^#/ && ++n == 1 { first = $$0; next } !/^#/ && n == 2 { print; print first; next } { print }' flow/pin_order.txt > build/checks/pin_order_swapped.txt
	$(call must_fail,floorplan_swapped,the pin-order file says,$(CHECK_PLACED) $(PD)/place/diaspore_spmm.def --pin-order build/checks/pin_order_swapped.txt)
	$(PYTHON) $(CHECKS)/spare_layout.py --into $(PD)/place/diaspore_spmm.def --out $(PLACED_SPARES)/tied
	$(PYTHON) $(CHECKS)/spare_layout.py --into $(PD)/place/diaspore_spmm.def --out $(PLACED_SPARES)/clocked --clock-net core_clk
	$(CHECK_PLACED) $(PLACED_SPARES)/tied/spare_layout.def --spare-map $(PLACED_SPARES)/tied/spare_map.tsv
	$(call must_fail,floorplan_spares_unmapped,scan flops are in no chain,$(CHECK_PLACED) $(PLACED_SPARES)/tied/spare_layout.def)
	$(call must_fail,floorplan_spare_clocked,CLK is on clock net,$(CHECK_PLACED) $(PLACED_SPARES)/clocked/spare_layout.def --spare-map $(PLACED_SPARES)/clocked/spare_map.tsv)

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
SCAN_SPARE = $(PYTHON) scripts/scan_flush.py --chains $(CHECKS)/scan_pair.chains --top scan_pair --count 2 --spare-map $(CHECKS)/scan_spare_map.tsv

check_scripts:
	@mkdir -p build/checks
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECKS)/scan_pair.v --chains $(CHECKS)/scan_pair.chains --top scan_pair --count 2 --work build/checks/scan_good
	$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS)/reset_clean.v --top reset_clean --work build/checks/reset_clean
	$(call must_fail,scan_broken,chain 1,$(PYTHON) scripts/scan_flush.py --netlist $(CHECKS)/scan_pair_broken.v --chains $(CHECKS)/scan_pair.chains --top scan_pair --count 2 --work build/checks/scan_broken)
	$(call must_fail,reset_unreset,fill_ready is x,$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS)/reset_unreset_ready.v --top reset_unreset_ready --work build/checks/reset_unreset)
	$(call must_fail,slvt_heavy,SLVT share over the limit,$(PYTHON) scripts/vt_mix.py $(CHECKS)/slvt_heavy.def)
	$(SCAN_SPARE) --netlist $(CHECKS)/scan_spare.v --unscanned $(CHECKS)/scan_spare.unscanned --work build/checks/scan_spare
	printf 'eco_flop0\n' > build/checks/unscanned_bare.txt
	$(call must_fail,scan_spare_clocked,CLK is on clock net,$(SCAN_SPARE) --netlist $(CHECKS)/scan_spare_clocked.v --unscanned $(CHECKS)/scan_spare.unscanned --work build/checks/scan_spare_clocked)
	$(call must_fail,scan_spare_unlisted,scan flops are on no chain,$(SCAN_SPARE) --netlist $(CHECKS)/scan_spare.v --work build/checks/scan_spare_unlisted)
	$(call must_fail,scan_spare_no_reason,listed with no reason,$(SCAN_SPARE) --netlist $(CHECKS)/scan_spare.v --unscanned build/checks/unscanned_bare.txt --work build/checks/scan_spare_no_reason)
	$(PYTHON) $(CHECKS)/spare_layout.py --out build/checks/spares
	@$(MAKE) --no-print-directory spare_checks_bad DEF=build/checks/spares/spare_layout.def MAP=build/checks/spares/spare_map.tsv
	@echo "check_scripts: every check passed its good input and failed its bad one"

# Mask comparison of a metal-only change
# On a small layout of kit cells, a copy with a wire added on M2 must pass,
# and copies with a cell moved, a spare swapped to SLVT, a filler swapped,
# a wire on M8, an unknown layer, an empty top cell or no file must fail
# for the reason named.
MASK_DIFF = $(PYTHON) scripts/mask_diff.py
MASK_LAYOUT = $(PYTHON) $(CHECKS)/mask_layout.py
MASK_SMALL := build/checks/mask_small
comma := ,

.PHONY: check_mask_diff
check_mask_diff:
	@mkdir -p $(MASK_SMALL) build/checks
	$(MASK_LAYOUT) --out $(MASK_SMALL)/base.gds
	$(MASK_LAYOUT) --out $(MASK_SMALL)/wire.gds --add-wire M2 --near spare_0_nand2_0
	$(MASK_LAYOUT) --out $(MASK_SMALL)/moved.gds --move spare_0_inv0
	$(MASK_LAYOUT) --out $(MASK_SMALL)/slvt.gds --swap-vt spare_0_inv0 SL
	$(MASK_LAYOUT) --out $(MASK_SMALL)/fill.gds --swap-cell FILLER_2_0 TAPCELL_ASAP7_75t_R
	$(MASK_LAYOUT) --out $(MASK_SMALL)/power.gds --add-wire M8
	$(MASK_LAYOUT) --out $(MASK_SMALL)/marker.gds --add-shape 31/0
	$(MASK_LAYOUT) --out $(MASK_SMALL)/empty.gds --empty
	$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/base.gds
	$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/wire.gds --list $(MASK_SMALL)/wire.tsv
	@awk -F'\t' '$$1 == "M2 drawing" && $$2 == "20/0" && $$3 == "metal" { found = 1 } END { exit !found }' $(MASK_SMALL)/wire.tsv || { echo "mask_wire: M2 is not in the list"; exit 1; }
	$(call must_fail,mask_moved,base layers differ: .*BOUNDARY drawing 100/0,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/moved.gds)
	$(call must_fail,mask_slvt,base layers differ: SLVT drawing 97/0$(comma) LVT drawing 98/0$$,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/slvt.gds)
	$(call must_fail,mask_fill,base layers differ: .*Active drawing 11/0,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/fill.gds)
	$(call must_fail,mask_power,base layers differ: M8 drawing 80/0$$,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/power.gds)
	$(call must_fail,mask_marker,not in the layer map: 31/0,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/marker.gds)
	$(call must_fail,mask_empty,top cell mask_small of .* is empty,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/empty.gds)
	$(call must_fail,mask_missing,no such file,$(MASK_DIFF) $(MASK_SMALL)/base.gds $(MASK_SMALL)/absent.gds)
	@echo "check_mask_diff: the metal-only copy passed and every other copy failed"

# Copies of a real metal-only GDS (NEW=) held against its start (OLD=):
# one with a spare moved and one with it swapped to SLVT, compared side by
# side, must both fail. The GDS merge writes the DEF's placement blockages
# on 31/0, a number that the DEF reader picks and the kit's layer map does
# not have, so it is named here and compared as a base layer.
MASK_REAL := build/checks/mask_real
MASK_SPARE ?= spare_40_inv0
MASK_REAL_DIFF = $(MASK_DIFF) --layer PLACEMENT_BLK=31/0

.PHONY: mask_checks_bad
mask_checks_bad:
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "mask_checks_bad: give OLD= and NEW="; exit 1; }
	@mkdir -p $(MASK_REAL) build/checks
	$(MASK_LAYOUT) --from $(NEW) --out $(MASK_REAL)/moved.gds --move $(MASK_SPARE)
	$(MASK_LAYOUT) --from $(NEW) --out $(MASK_REAL)/slvt.gds --swap-vt $(MASK_SPARE) SL
	@$(MAKE) --no-print-directory -j 2 mask_real_moved mask_real_slvt OLD=$(OLD)

.PHONY: mask_real_moved mask_real_slvt
mask_real_moved:
	$(call must_fail,mask_real_moved,base layers differ: .*BOUNDARY drawing 100/0,$(MASK_REAL_DIFF) $(OLD) $(MASK_REAL)/moved.gds)

mask_real_slvt:
	$(call must_fail,mask_real_slvt,base layers differ: SLVT drawing 97/0$(comma) LVT drawing 98/0$$,$(MASK_REAL_DIFF) $(OLD) $(MASK_REAL)/slvt.gds)

# Spare coverage of a layout DEF and its spare map (DEF=, MAP=), then of
# copies without an interior group and without one kind of a group, which
# must fail
SPARE_BAD = $(dir $(MAP))spares_bad
SPARE_COVERAGE = $(PYTHON) scripts/spare_coverage.py --def $(1)/$(notdir $(DEF)) --map $(1)/$(notdir $(MAP))

.PHONY: spare_checks_bad
spare_checks_bad:
	@test -n "$(DEF)" -a -n "$(MAP)" || { echo "spare_checks_bad: give DEF= and MAP="; exit 1; }
	@mkdir -p $(SPARE_BAD) build/checks
	$(PYTHON) scripts/spare_coverage.py --def $(DEF) --map $(MAP)
	$(PYTHON) scripts/damage_spares.py --def $(DEF) --map $(MAP) --out $(SPARE_BAD)/group --drop-group interior
	$(PYTHON) scripts/damage_spares.py --def $(DEF) --map $(MAP) --out $(SPARE_BAD)/kind --drop-kind interior:NAND2x1
	$(call must_fail,spares_no_group,has no spare group,$(call SPARE_COVERAGE,$(SPARE_BAD)/group))
	$(call must_fail,spares_no_nand2,has no NAND2x1 within,$(call SPARE_COVERAGE,$(SPARE_BAD)/kind))

# The checks of 1.3 on bad inputs: the list held against the 1.2 layout,
# in which nothing is connected yet, a west-column OR2x2 taken as well,
# which leaves the west edge beyond reach of an unused one, and the
# netlist of 1.2 in place of that of 1.3
ECO2_BAD := build/checks/eco2_bad

.PHONY: eco2_checks_bad
eco2_checks_bad: $(FINAL_1.3)/spare_map.tsv $(FINAL_1.3)/diaspore_spmm.v
	@mkdir -p $(ECO2_BAD)
	cp $(FINAL_1.3)/spare_map.tsv $(ECO2_BAD)/spare_map.tsv
	cp eco/eco2/connections.tsv $(ECO2_BAD)/connections.tsv
	printf 'used\tspare_44_or2_0\ttaken by a bad input\n' >> $(ECO2_BAD)/spare_map.tsv
	printf 'use\tspare_44_or2_0\ttaken by a bad input\n' >> $(ECO2_BAD)/connections.tsv
	$(call must_fail,eco2_unconnected,the list says,$(PYTHON) scripts/spare_coverage.py --def $(FINAL_1.2)/diaspore_spmm.def --map $(FINAL_1.3)/spare_map.tsv --connections eco/eco2/connections.tsv)
	$(call must_fail,eco2_west_or2,from the nearest OR2x2,$(PYTHON) scripts/spare_coverage.py --def $(FINAL_1.3)/diaspore_spmm.def --map $(ECO2_BAD)/spare_map.tsv --connections $(ECO2_BAD)/connections.tsv --planned)
	$(call must_fail,eco2_netlist_unchanged,0 nets differ,$(PYTHON) scripts/netlist_diff.py --old $(FINAL_1.2)/diaspore_spmm.v --new $(FINAL_1.2)/diaspore_spmm.v --expect $(ECO2)/route/changed_nets.txt)

# The loop adder's flush bound, the survivor of the third mutant draw
# (exp_result < 0), proved equal at the accumulator's outputs. A bound of
# 2 also flushes results with exponent 1, which changes the sums.
.PHONY: loop_add_proof loop_add_proof_bad
loop_add_proof: eco1_src
	tests/formal/loop_add_proof.sh --rtl build/eco1/src/rtl --work build/formal/loop_add

loop_add_proof_bad: eco1_src
	@mkdir -p build/checks
	$(call must_fail,loop_add_bound_2,relation is not kept,tests/formal/loop_add_proof.sh --rtl build/eco1/src/rtl --bound 2 --work build/formal/loop_add_bad)

# The three mutants of 4.0's FIFO head that the bench cannot kill, each
# proved equal to 4.0's nz_fifo at its outputs (tests/formal/head_proof.sh).
# The proof runs at a FIFO depth of HEAD_PROOF_DEPTH entries, with the head
# of three registers and the 192-bit entries as released. A mutant that the
# bench kills must fail the same proof.
HEAD_PROOF_MUTANTS := slot_source_order macro_takes_every_write fifo_read_gate_open
HEAD_PROOF_DEPTH ?= 8
HEAD_PROOF = tests/formal/head_proof.sh --rtl $(LOWPOWER_SRC)/rtl --depth $(HEAD_PROOF_DEPTH)

.PHONY: head_proofs head_proofs_bad $(addprefix head_proof-,$(HEAD_PROOF_MUTANTS))
head_proofs: $(addprefix head_proof-,$(HEAD_PROOF_MUTANTS))

$(addprefix head_proof-,$(HEAD_PROOF_MUTANTS)): head_proof-%: lowpower_src
	$(HEAD_PROOF) --mutant $* --work build/formal/head_$*

head_proofs_bad: lowpower_src
	@mkdir -p build/checks
	$(call must_fail,head_proof_killed,the relation is not inductive,$(HEAD_PROOF) --mutant head_end_misses_refill --work build/formal/head_killed)

clean:
	rm -rf $(SYNTH_DIR) $(PD)

# Equivalence of the placed netlist with the RTL
.PHONY: equiv
equiv: $(PD)/place/diaspore_spmm.odb
	$(EQUIV_CHECK) -netlist $(PD)/place/diaspore_spmm.v -synth $(SYNTH_DIR) -out build/equiv/place

# Equivalence of the grade's placed netlist with its RTL
.PHONY: grade_equiv
grade_equiv: $(GRADE)/pd/place/diaspore_spmm.odb | $(GRADE_SRC)/applied
	$(EQUIV_CHECK) -netlist $(GRADE)/pd/place/diaspore_spmm.v -synth $(GRADE)/synth -rtl $(GRADE_SRC)/rtl -out build/equiv/grade_place

# Power by window and the nonzero FIFO's level
# The level trace binds scripts/fifo_level_trace.sv into the bench of 1.3
# and runs all twelve runs on the patched RTL. It must fail on a bench
# that prints no window.
FIFO_TRACE = $(PYTHON) scripts/fifo_level_trace.py --design eco/eco2/design.json --jobs 4

.PHONY: fifo_level_trace fifo_level_trace_bad
fifo_level_trace: | $(ECO2_SRC)/applied
	$(FIFO_TRACE) --rtl $(ECO2_SRC)/rtl --tb $(ECO2_SRC)/tb/diaspore_spmm_tb.sv --work build/fifo_level/1.3

fifo_level_trace_bad: | $(ECO2_SRC)/applied
	@mkdir -p build/checks/fifo_no_window
	grep -v 'FIGURE stream_' $(ECO2_SRC)/tb/diaspore_spmm_tb.sv > build/checks/fifo_no_window/diaspore_spmm_tb.sv
	$(call must_fail,fifo_no_window,01_workload_workload .*printed no FIGURE stream_start_ns,$(FIFO_TRACE) --rtl $(ECO2_SRC)/rtl --tb build/checks/fifo_no_window/diaspore_spmm_tb.sv --work build/checks/fifo_no_window_work)

# The table of a release's sign-off run by group and unit, for example
# power_table-1.3 from build/signoff/diaspore_spmm_eco2
power_table-%:
	@mkdir -p build/power
	$(PYTHON) scripts/power_table.py --run build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_$*))) --config $(SIGNOFF_CONFIG_$*) \
	    --title "Release $*, workload window of its sign-off" --out build/power/workload-$*.txt

# The table must fail on a line that it cannot read and on a run without
# its report.
POWER_TABLE_BAD := build/checks/power_table_bad
POWER_TABLE_RUN ?= build/signoff/diaspore_spmm_eco2

.PHONY: power_table_bad
power_table_bad:
	@rm -rf $(POWER_TABLE_BAD) && mkdir -p $(POWER_TABLE_BAD)/line/power $(POWER_TABLE_BAD)/report/power
	awk -F '\t' -v OFS='\t' 'NR == 500 { $$6 = "n/a" } { print }' $(POWER_TABLE_RUN)/power/instances.tsv > $(POWER_TABLE_BAD)/line/power/instances.tsv
	cp $(POWER_TABLE_RUN)/report.json $(POWER_TABLE_BAD)/line/
	cp $(POWER_TABLE_RUN)/power/instances.tsv $(POWER_TABLE_BAD)/report/power/
	$(call must_fail,power_table_line,instances.tsv line 500 cannot be read,$(PYTHON) scripts/power_table.py --run $(POWER_TABLE_BAD)/line --config $(SIGNOFF_CONFIG_1.3))
	$(call must_fail,power_table_report,report.json: No such file,$(PYTHON) scripts/power_table.py --run $(POWER_TABLE_BAD)/report --config $(SIGNOFF_CONFIG_1.3))

# Power records: the power check alone, on a release's final layout, over
# another run or window of its bench, with the table of each run. They
# judge nothing. The layout must exist, and make builds only the patched
# sources that the design description names.
# The bench of the records of 4.0 and 5.0 is that of 4.0 with
# power/stalls_window.patch, which has the stalls run print its whole
# stream as the window, as the workload run prints its own
# (power/design.json).
POWER_SRC := build/power/src

$(POWER_SRC)/inputs.sha: $(LOWPOWER_SRC)/inputs.sha power/stalls_window.patch FORCE
	$(update_stamp)

$(POWER_SRC)/applied: $(POWER_SRC)/inputs.sha | $(LOWPOWER_SRC)/applied
	rm -rf $(POWER_SRC)/tb
	cp -r $(LOWPOWER_SRC)/tb $(POWER_SRC)/
	patch -s -d $(POWER_SRC) -p1 --no-backup-if-mismatch < power/stalls_window.patch
	@echo power/stalls_window.patch > $@

# The records of 1.3 take its own bench with the same patch
# (power/eco2_design.json).
POWER_ECO2_SRC := build/power/eco2_src

$(POWER_ECO2_SRC)/inputs.sha: $(ECO2_SRC)/inputs.sha power/stalls_window.patch FORCE
	$(update_stamp)

$(POWER_ECO2_SRC)/applied: $(POWER_ECO2_SRC)/inputs.sha | $(ECO2_SRC)/applied
	rm -rf $(POWER_ECO2_SRC)/tb
	cp -r $(ECO2_SRC)/tb $(POWER_ECO2_SRC)/
	patch -s -d $(POWER_ECO2_SRC) -p1 --no-backup-if-mismatch < power/stalls_window.patch
	@echo power/stalls_window.patch > $@

POWER_RELEASES := 1.3 4.0 5.0
POWER_CONFIG_stalls-1.3 := signoff/diaspore_spmm_eco2_stalls.toml
POWER_CONFIG_idle-1.3 := signoff/diaspore_spmm_eco2_idle.toml
POWER_SOURCES_1.3 := $(ECO2_SRC)/applied $(POWER_ECO2_SRC)/applied
POWER_CONFIG_stalls-4.0 := signoff/diaspore_spmm_low_power_stalls.toml
POWER_CONFIG_idle-4.0 := signoff/diaspore_spmm_low_power_idle.toml
POWER_SOURCES_4.0 := $(LOWPOWER_SRC)/applied $(ECO2_SRC)/applied $(POWER_SRC)/applied
POWER_CONFIG_stalls-5.0 := signoff/diaspore_spmm_compact_stalls.toml
POWER_CONFIG_idle-5.0 := signoff/diaspore_spmm_compact_idle.toml
POWER_SOURCES_5.0 := $(LOWPOWER_SRC)/applied $(ECO2_SRC)/applied $(POWER_SRC)/applied
POWER_JOBS ?= 4
POWER_RECORDS := $(foreach release,$(POWER_RELEASES),power_stalls-$(release) power_idle-$(release))

.PHONY: $(POWER_RECORDS)
$(POWER_RECORDS): power_%: $$(POWER_SOURCES_$$(lastword $$(subst -, ,$$*)))
	@test -n '$(POWER_CONFIG_$*)' || { echo 'power_$*: POWER_CONFIG_$* is not set'; exit 1; }
	@mkdir -p build/power
	signoff run $(POWER_CONFIG_$*) --only power -j $(POWER_JOBS) --out $(abspath build/power/$*) > build/power/$*.log 2>&1 \
	    || { tail -20 build/power/$*.log; exit 1; }
	@tail -2 build/power/$*.log
	$(PYTHON) scripts/power_table.py --run build/power/$* --config $(POWER_CONFIG_$*) --title "$*" --out build/power/$*.txt
