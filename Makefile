# halmahera_dmc build: RTL checks, bench, model, flow and sign-off

SHELL := /bin/bash
TOP := halmahera_dmc
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench signoff-function early ci clean signoff picture picture-placed release-manifest

all: place

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timing --timescale 1ns/1ps --top-module $(TOP) \
	  scripts/lint.vlt $(RTL_FILES) $(KIT_MODELS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)/place/place.odb --out $(BUILD)/signoff/early

ci:
	scripts/ci.sh

include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/sdc_check.mk
include flow/chain_view.mk
include flow/checks.mk
include flow/ir.mk
include flow/backend.mk
include flow/views.mk
include tests/formal/formal.mk

clean:
	rm -rf $(BUILD)/*

# release manifest: commit, SHA-256 of every hand-off file and tool versions,
# after the release run of sign-off
release-manifest:
	@mkdir -p $(BUILD)/$(TOP)/release
	scripts/release_manifest.sh $(BUILD)/$(TOP) views > $(BUILD)/$(TOP)/release/manifest.txt

# layout picture of the final design, committed as doc/layout.png
picture: finish
	PICTURE_DB=$(BUILD)/$(TOP)/final/final.odb PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/routed_picture.tcl

# layout picture of the placed design, committed as doc/layout_placed.png
picture-placed: place
	PICTURE_DB=$(BUILD)/$(TOP)/place/place.odb PICTURE_PNG=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/placed_picture.tcl

# Every stage to GDS and the hand-off views, then the full sign-off and the
# project's own checks side by side. Sign-off's lines go to
# $(BUILD)/signoff_run.log and are printed once both have ended. The own
# checks run whatever the sign-off verdict, and the target fails if either
# fails. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the main figures.
OWN_CHECKS := backend-checks xcheck scan-shift ir check-floorplan check-sdc-modes check-views

SIGNOFF_ARGS ?=

signoff: finish views chain-view ir-maps
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff_run.log; \
	exit $$status
