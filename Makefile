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

.PHONY: all synth floorplan place check_floorplan check_sdc image cts route finish layout views signoff clean FORCE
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

$(FINAL)/diaspore_spmm.gds: $(FINAL)/gds_inputs.sha | $(FINAL)/diaspore_spmm.def
	$(PYTHON) flow/merge_gds.py --top diaspore_spmm --def $(FINAL)/diaspore_spmm.def \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --lef $(PLATFORM)/lef/$(X_MACRO).lef \
	    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeregfile_128x64|$(X_MACRO)' \
	    --out $@ > $(FINAL)/merge_gds.log 2>&1 || { tail -20 $(FINAL)/merge_gds.log; exit 1; }
	@tail -1 $(FINAL)/merge_gds.log

finish: $(FINAL)/diaspore_spmm.gds

layout: finish

# Hand-off views
# Liberty is written in one session for each corner, LEF and SDC at ss.
# The models are made from a copy of the constraints without
# set_driving_cell.
VIEWS := build/views

$(VIEWS)/inputs.sha: flow/views.tcl $(LAYOUT_COMMON) $(PD)/finish/inputs.sha FORCE
	$(update_stamp)

$(VIEWS)/model.sdc: $(VIEWS)/inputs.sha
	grep -v '^set_driving_cell' constraints/func.sdc > $@

$(VIEWS)/diaspore_spmm_%.lib: $(VIEWS)/model.sdc | $(FINAL)/diaspore_spmm.gds
	CORNER=$* $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -20 $(VIEWS)/views_$*.log; exit 1; }

$(VIEWS)/diaspore_spmm.lef $(VIEWS)/diaspore_spmm.sdc: $(VIEWS)/diaspore_spmm_ss.lib
	@test -s $@

$(VIEWS)/diaspore_spmm.gds $(VIEWS)/diaspore_spmm.v: $(VIEWS)/diaspore_spmm.%: $(FINAL)/diaspore_spmm.% $(VIEWS)/inputs.sha
	cp $< $@

$(VIEWS)/diaspore_spmm_%.spef: $(FINAL)/diaspore_spmm_%.spef $(VIEWS)/inputs.sha
	cp $< $@

views: $(addprefix $(VIEWS)/diaspore_spmm,.gds .lef .v .sdc _ss.lib _ff.lib _ss.spef _ff.spef)

signoff:
	@echo "$@: this stage is not in the flow yet"; exit 1

clean:
	rm -rf $(SYNTH_DIR) $(PD)

# Equivalence of the placed netlist with the RTL
.PHONY: equiv
equiv: $(PD)/place/diaspore_spmm.odb
	$(EQUIV_CHECK) -netlist $(PD)/place/diaspore_spmm.v -synth $(SYNTH_DIR) -out build/equiv/place
