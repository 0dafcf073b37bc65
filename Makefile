SHELL := /bin/bash
PYTHON ?= python3
# the kit tools' Python, which has the klayout module
PYTHON_EXE ?= $(PYTHON)
CORES ?= 8
RESULTS := build/flow/results/asap7/rcs/base
MODELS := $(wildcard model/*.m)

.PHONY: help model formal check-cases bench function coverage place early check-floorplan ci gds views picture xprop scan clocks checks eco-source eco-bench eco eco-signoff eco-xprop eco-scan eco-clocks eco-views eco-checks eco-repeat release-table signoff clean

help:
	@echo "make model            Murphi models (outside CI)"
	@echo "make formal           equivalence proofs of surviving mutants (outside CI)"
	@echo "make bench            design and bench checks on the RTL"
	@echo "make place            flow through placement"
	@echo "make ci               what CI runs"
	@echo "make gds              flow to GDS"
	@echo "make views            hand-off views from the final database"
	@echo "make picture          floorplan picture of the final database"
	@echo "make checks           the project's own checks on the final design"
	@echo "make eco              the sell-only ECO on the routed base database"
	@echo "make eco-checks       the own checks and the views on the ECO's database"
	@echo "make eco-repeat       the ECO again from the same start database, compared with the built one"
	@echo "make signoff          everything from a clean checkout, then signoff and the own checks"

# PROTOCOL MODELS
model: $(MODELS:model/%.m=build/model/%.done)

build/model/%.done: model/%.m
	mkdir -p build/model
	rumur --threads 4 --output build/model/$*.c $<
	cc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	timeout 300 build/model/$* | tee build/model/$*.log
	grep -q "No error found" build/model/$*.log
	touch $@

# MUTANT PROOFS
# Each proof passes, and its broken task, a mutant that is not equivalent,
# must end in FAIL (sby returns 2) and not in an error or a time-out.
PROOFS := $(wildcard formal/*.sby)

formal: $(PROOFS:formal/%.sby=build/formal/%.done)

build/formal/%.done: formal/%.sby $(wildcard formal/*.sv) $(wildcard rtl/*.sv)
	mkdir -p build/formal/$*
	cd formal && timeout 1800 sby -f $*.sby proof -d ../build/formal/$*/proof
	cd formal && timeout 600 sby -f $*.sby broken -d ../build/formal/$*/broken; test $$? -eq 2
	touch $@

# FUNCTION
check-cases:
	$(PYTHON) tests/check_cases.py

bench:
	signoff run signoff/rcs.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/rcs.toml --only lock,design,bench,mutants --out build/signoff/function

# Coverage is judged from the RTL freeze on. It has its own output folder so
# that it runs beside function under make -j.
coverage:
	signoff run signoff/rcs.toml --only lock,design,coverage --out build/signoff/coverage

# FLOW
place:
	$(PYTHON) scripts/flow_stage.py place --cores $(CORES)

early: place
	signoff run signoff/rcs.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.odb

gds:
	$(PYTHON) scripts/flow_stage.py finish --cores $(CORES)

# The read-back opens the layout with KLayout, so it runs in the kit's Python.
views: gds
	$(PYTHON) scripts/views.py $(RESULTS)/6_final.odb --out build/views
	$(PYTHON_EXE) scripts/check_views.py build/views --out build/views/readback

# The README's floorplan picture of the final database
picture: gds
	$(PYTHON_EXE) scripts/floorplan_picture.py $(RESULTS)/6_final.odb build/floorplan.png

# OWN CHECKS
xprop:
	$(PYTHON) scripts/check_xprop.py

scan: gds
	$(PYTHON) scripts/check_scan.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt

clocks: gds
	$(PYTHON) scripts/check_clocks.py $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out build/clock_tables/tables.rst

checks: xprop scan clocks formal

# ECOS
# The frozen RTL and flow build the base. Each ECO's patches apply to a copy
# of the sources, and its eco.tcl changes a routed database: eco/sell_only
# the base's, eco/lane_counters the sell-only ECO's (named in its file
# start). Release 1.1 is the lane-counter ECO's database.
ECO := lane_counters
ECO_DIR := build/eco/$(ECO)
ECO_RESULTS := $(ECO_DIR)/flow/results/asap7/rcs/$(ECO)

eco-source:
	$(PYTHON) scripts/eco_source.py $(ECO) --out $(ECO_DIR)/src

# The ECO's bench on the patched RTL, as CI runs it
eco-bench: eco-source
	signoff run signoff/rcs_$(ECO).toml --only lock,design,bench --out build/signoff/eco_bench

# Builds the sell-only ECO first
eco: gds
	$(PYTHON) scripts/eco_run.py $(ECO) --cores $(CORES)

eco-signoff: eco
	signoff run signoff/rcs_sell_only.toml --out build/signoff/rcs_sell_only; sell_only=$$?; \
	signoff run signoff/rcs_$(ECO).toml --out build/signoff/rcs_$(ECO) && test $$sell_only -eq 0

eco-xprop: eco
	$(PYTHON) scripts/check_xprop.py --rtl $(ECO_DIR)/src/rtl --work $(ECO_DIR)/xprop

eco-scan: eco
	$(PYTHON) scripts/check_scan.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt

eco-clocks: eco
	$(PYTHON) scripts/check_clocks.py $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --work $(ECO_DIR)/clock_tables --out $(ECO_DIR)/clock_tables/tables.rst

eco-views: eco
	$(PYTHON) scripts/views.py $(ECO_RESULTS)/6_final.odb --out $(ECO_DIR)/views
	$(PYTHON_EXE) scripts/check_views.py $(ECO_DIR)/views --out $(ECO_DIR)/views/readback

eco-checks: eco-xprop eco-scan eco-clocks eco-views

# The README's table of targets from a release run, whose make signoff
# output was kept: make signoff 2>&1 | tee build/signoff.log
release-table:
	$(PYTHON) scripts/release_table.py --log build/signoff.log

# The ECO a second time from the same start database, compared byte for byte
# with the built one (about an hour; not part of signoff)
eco-repeat: eco
	$(PYTHON) scripts/eco_repeat.py $(ECO) --cores $(CORES)

# CI
ci: check-cases function coverage early check-floorplan eco-bench

# SIGN-OFF
# The own checks run even when sign-off is open, and a miss in either fails.
# Release 1.1 is the base with both ECOs applied, so the own checks and the
# views are made on the last ECO's database. Every sign-off run and check runs
# even when an earlier one fails, and any miss fails the target.
signoff: gds
	signoff run signoff/rcs.toml --out build/signoff/rcs; base=$$?; \
	$(MAKE) eco-signoff; eco=$$?; \
	$(MAKE) -k eco-checks formal; checks=$$?; \
	test $$base -eq 0 && test $$eco -eq 0 && test $$checks -eq 0

clean:
	rm -rf build/flow build/signoff build/model build/eco
