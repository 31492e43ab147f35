# diaspore_spmm: synthesis and layout

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export LANES ?= 1
PYTHON ?= python3

SYNTH_DIR := build/synth
PD := build/pd
NETLIST := $(SYNTH_DIR)/diaspore_spmm.v
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan place check_floorplan check_sdc image cts route finish views signoff clean FORCE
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

# Later stages
cts route finish views signoff:
	@echo "$@: this stage is not in the flow yet"; exit 1

clean:
	rm -rf $(SYNTH_DIR) $(PD)
