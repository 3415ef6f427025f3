BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

.PHONY: ci lint tool-checks fourstate unit-counts check-pins model-test vectors unit-test top-test coverage gate-smoke synth pack planted model figures weights release

ci: check-pins model-test lint unit-test tool-checks fourstate coverage pack planted

RTL_PACKAGES = rtl/common/ofu_pkg.sv rtl/sort/sort_item_pkg.sv
RTL_SOURCES  = $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv))

# PINS
check-pins:
	$(PYTHON) flow/check_pins.py
	$(PYTHON) flow/pin_plan.py --check
	$(PYTHON) tests/cases/pins/test_check_pins.py

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model/tests -t model

weights:
	$(PYTHON) model/train.py --seed 1 --muons 600000 --steps 12000 --tune-steps 4000 --out model/weights/default.json

figures:
	$(PYTHON) model/figures.py --seed 7 --crossings 30000 --weights model/weights/default.json --out runs/model-figures

model:
	bash model/murphi/run.sh

# LINT
# Vendor cells come from the installed Yosys library as black boxes, except the two
# that it only models in its simulation library.
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module ofu_top -Mdir $(BUILD)/lint \
	  flow/lint.vlt $(RTL_PACKAGES) $(RTL_SOURCES) \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v tb/primitives/ifs1p3dx.sv tb/primitives/bb.sv

# UNIT TESTS
unit-test:
	bash tb/units/run.sh all

unit-%:
	bash tb/units/run.sh $*

# CHECKS OF THE FLOW AND ITS TOOLS
tool-checks:
	sh flow/engine/multiplier_check.sh
	sh flow/carry/check.sh
	sh flow/compare/check.sh
	sh flow/link/crc_parts.sh
	sh tb/gate/dp16kd_check.sh
	$(PYTHON) tests/cases/crossings/test_check.py
	$(PYTHON) tests/cases/edge_clocks/test_edge_clocks.py
	sh flow/ebr/half_order.sh
	$(PYTHON) tests/cases/floorplan/test_capacity.py
	$(PYTHON) tests/cases/floorplan/test_replicas.py
	$(PYTHON) tests/cases/small_resets/test_small_resets.py
	$(PYTHON) tests/cases/timing/test_endpoints.py
	$(PYTHON) tests/cases/pairs/test_pairs.py
	sh flow/hold/run.sh

# FOUR-STATE START-UP RUN
fourstate:
	sh tb/fourstate/run.sh

# TOP-LEVEL TESTBENCH
top-test:
	bash tb/top/run.sh ci

top-release:
	bash tb/top/run.sh release

# The CI scenarios on a model built with line coverage, failing below 90% of the RTL's lines.
coverage:
	sh tb/top/coverage.sh

# The traffic scenario on the synthesized netlist (about 50 minutes).
gate-smoke:
	sh tb/gate/run.sh traffic

# SYNTHESIS, PACK, PLACE AND ROUTE
synth:
	sh flow/synth.sh synth

pack: synth
	sh flow/pack.sh synth

release:
	sh flow/release.sh release

unit-counts:
	sh flow/unit_counts.sh counts

# PLANTED BUGS
planted:
	$(PYTHON) tools/planted.py run --work $(BUILD)/planted
