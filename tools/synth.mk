BUILD ?= build
SYNTH_DIR := $(abspath $(BUILD))/synth
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_SDC := constraints/xch_flow.sdc

# design.json as Tcl variables
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2> /dev/null)
define DESIGN_TCL
import json
design = json.load(open("design.json"))
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
print("set top", design["top"])
print("set rtl_files {%s}" % " ".join(design["files"]))
print("set include_dirs {%s}" % " ".join(design.get("inc") or []))
print("set defines {%s}" % " ".join(defines))
endef

.PHONY: synth equiv-synth equiv-place

synth: $(SYNTH_DIR)/xch.v

$(SYNTH_DIR)/xch.v: export DESIGN_TCL := $(DESIGN_TCL)

$(SYNTH_DIR)/xch.v: design.json $(DESIGN_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	python3 -c "$$DESIGN_TCL" > $(SYNTH_DIR)/design.tcl
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/design.tcl $(ASAP7_LIB_DIR) $(SYNTH_SDC) 2> $(SYNTH_DIR)/synth.log
	grep -h "FLOW-04[0-2]\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# equivalence against the RTL
EQCHECK_LIBS := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 OA_$(vt)VT_SS_nldm_211120 SEQ_$(vt)VT_SS_nldm_220123 SIMPLE_$(vt)VT_SS_nldm_211120,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib*))) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(ASAP7_LIB_DIR)/$(macro).lib)
empty :=
comma := ,
EQCHECK_LIBERTY := $(subst $(empty) $(empty),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBS)))
EQCHECK_JOB = sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@CONSTANTS@|$(1)|" tools/eqcheck/xch.yaml.in

equiv-synth: $(SYNTH_DIR)/xch.v
	rm -rf $(BUILD)/eqcheck/synth
	mkdir -p $(BUILD)/eqcheck/synth/in
	cp -r $(SYNTH_DIR)/xch.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(BUILD)/eqcheck/synth/in/
	$(call EQCHECK_JOB,{}) > $(BUILD)/eqcheck/synth/job.yaml
	cd $$(realpath $(BUILD)/eqcheck/synth) && eqcheck --config job.yaml

# The placed netlist has scan: scan_en is held off, and the scan outputs are taken off both designs.
PLACED_NETLIST ?= $(BUILD)/pnr/xch_placed.v

equiv-place: $(SYNTH_DIR)/xch.v $(PLACED_NETLIST)
	rm -rf $(BUILD)/eqcheck/place
	mkdir -p $(BUILD)/eqcheck/place/in
	gatesyn ref --top xch $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(BUILD)/eqcheck/place/in/reference.v $(DESIGN_FILES)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); head = re.search(r'module\s+xch\s*\((.*?)\);', text, re.S); \
		ports = ', '.join(p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out'); \
		text = text[:head.start(1)] + ports + text[head.end(1):]; \
		print(re.sub(r'\boutput(\s*\[15:0\]\s*scan_out\s*;)', r'wire\1', text), end='')" \
		$(PLACED_NETLIST) > $(BUILD)/eqcheck/place/in/xch.v
	cp -r $(SYNTH_DIR)/stages $(BUILD)/eqcheck/place/in/
	$(call EQCHECK_JOB,{scan_en: 0}) > $(BUILD)/eqcheck/place/job.yaml
	cd $$(realpath $(BUILD)/eqcheck/place) && eqcheck --config job.yaml
