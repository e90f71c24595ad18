# halmahera_dmc build: RTL checks, bench, model, flow and sign-off

SHELL := /bin/bash
TOP := halmahera_dmc
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench model signoff ci clean

all: place

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY --top-module $(TOP) \
	  $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

include tb/tb.mk
include model/model.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
