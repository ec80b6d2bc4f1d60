BUILD ?= build
SIGNOFF_CONFIG := signoff/xch.toml
PNR_SDC := $(abspath constraints/xch_flow.sdc)

.PHONY: all ci signoff-ci early check-floorplan signoff cases

all: place

# tool recipes: synthesis, place and route, simulation, equivalence
include tools/tools.mk

# protocol models, outside CI
include model/murphi/model.mk

PLACED_DEF := $(BUILD)/pnr/xch_placed.def

ci: signoff-ci place equiv-place early check-floorplan

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j 8

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(BUILD)/pnr/xch_scan_chains.txt

cases:
	python3 model/gen_cases.py --check
