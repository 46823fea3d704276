PYTHON ?= python3
SEEDS ?= 1 2 3 4
IMAGES := ship upgrade
LAYERS_ship := 1
LAYERS_upgrade := 2
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: test model-test flash-test unit-tb-test tb-test lint synth pack pnr explore release scenarios ooc units crossings crossings-synth mutants formal results flash rates clean

# TEST COMMAND
test: model-test flash-test unit-tb-test tb-test

model-test:
	$(PYTHON) -m pytest -q tests/model

flash-test:
	$(PYTHON) -m pytest -q tests/flash

unit-tb-test:
	$(PYTHON) scripts/run_unit_tb.py

tb-test:
	$(PYTHON) scripts/run_tb.py --main

# LINT
lint:
	$(foreach i,$(IMAGES),verilator --lint-only -Wall --quiet -GLAYERS=$(LAYERS_$(i)) --top-module cambric_top \
	  flow/lint.vlt rtl/cambric_pkg.sv $(filter-out rtl/cambric_pkg.sv,$(filter %_pkg.sv,$(RTL))) \
	  $(filter-out %_pkg.sv,$(RTL)) flow/ecp5_stubs.sv &&) true

# SYNTHESIS AND PACKING
synth: $(addprefix synth-,$(IMAGES))

synth-%:
	mkdir -p build/synth/$*
	LAYERS=$(LAYERS_$*) OUT=build/synth/$* STAGE_LAYERS=$(LAYERS_$*) $(PYTHON) scripts/stage.py \
	  --stamp build/synth/$*/.stamp --inputs 'rtl/*.sv' flow/synth.tcl flow/ecp5_io_bb.v flow/legalise_order.py \
	  tb/gate/primitive_stubs.py \
	  --outputs build/synth/$*/cambric.json -- \
	  sh -c 'LAYERS=$(LAYERS_$*) OUT=build/synth/$* yosys -q -l build/synth/$*/yosys.log -c flow/synth.tcl \
	    && $(PYTHON) flow/legalise_order.py build/synth/$*/cambric.json'

pack: $(addprefix pack-,$(IMAGES))

pack-%: synth-%
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth/$*/cambric.json \
	  --lpf constraints/cambric.lpf --pack-only --quiet --log build/synth/$*/pack.log
	$(PYTHON) scripts/check_pins.py --lpf constraints/cambric.lpf

# PLACE AND ROUTE (full size, outside CI)
pnr: $(foreach i,$(IMAGES),$(foreach s,$(SEEDS),pnr-$(i)-$(s)))

pnr-ship-%: synth-ship
	flow/pnr.sh ship $*

pnr-upgrade-%: synth-upgrade
	flow/pnr.sh upgrade $*

explore-%: synth-%
	flow/pnr.sh $* 1 explore

# The release packs the committed seed. The summary passes an image when all its seeds are
# reported, and the committed seed and at least one other meet every clock, hold included.
RELEASE_SEED ?= 1

release: lint test pack
	flow/release.sh $(MAKE) $(PYTHON) $(RELEASE_SEED)

# CONFIGURATION FLASH, BOTH IMAGES FROM THE COMMITTED SEED
FLASH_PNR ?= build/pnr
FLASH_OUT ?= build/flash

flash:
	$(PYTHON) scripts/make_flash.py --out $(FLASH_OUT) \
	  --ship $(FLASH_PNR)/ship/seed$(RELEASE_SEED)/cambric.config \
	  --upgrade $(FLASH_PNR)/upgrade/seed$(RELEASE_SEED)/cambric.config
	$(PYTHON) scripts/check_flash.py $(FLASH_OUT)/cambric_factory.bin \
	  --primary $(FLASH_OUT)/cambric_ship.bit --golden $(FLASH_OUT)/cambric_ship.bit
	$(PYTHON) scripts/check_flash.py $(FLASH_OUT)/cambric_upgraded.bin \
	  --primary $(FLASH_OUT)/cambric_upgrade.bit --golden $(FLASH_OUT)/cambric_ship.bit

# MODEL SCENARIOS (full length, outside CI)
scenarios:
	$(PYTHON) scripts/run_scenarios.py
	cd model && $(PYTHON) -m cambric.band_scenario

# STATED RATES FROM FULL-LENGTH FRAMES (outside CI, about 15 minutes a case)
RATE_CASES := rates_frame252_768_1l rates_frame252_816_1l rates_frame252_768_2l rates_frame252_816_2l

rates:
	$(PYTHON) scripts/run_tb.py --jobs 4 --timeout 3600 --build build/rates $(RATE_CASES)
	$(PYTHON) scripts/measure_rates.py --build build/rates $(RATE_CASES)

# OUT-OF-CONTEXT TIMING OF EACH UNIT
ooc:
	$(PYTHON) scripts/run_ooc.py

# RESOURCES OF EVERY UNIT, BOTH IMAGES
units:
	$(PYTHON) scripts/unit_resources.py

# CLOCK CROSSINGS OF THE ROUTED RUNS
crossings:
	$(PYTHON) scripts/crossings.py build/pnr

crossings-synth: synth
	$(PYTHON) scripts/crossings.py build/synth/ship/cambric.json build/synth/upgrade/cambric.json

# PLANTED FAULTS
mutants:
	$(PYTHON) scripts/mutate.py run

# PROOFS OF THE CAPTURE STATE MACHINE (EQUIVALENCE, RECOVERY) AND OF THE SNAPSHOT WRITER
# (EQUIVALENCE AT ONE AND TWO LAYERS), EACH WITH ITS PLANTED FAULT
formal:
	$(PYTHON) scripts/run_formal.py --job equiv
	$(PYTHON) scripts/run_formal.py --job equiv --mutant
	$(PYTHON) scripts/run_formal.py --job recover
	$(PYTHON) scripts/run_formal.py --job recover --mutant
	$(PYTHON) scripts/run_formal.py --job writer1
	$(PYTHON) scripts/run_formal.py --job writer1 --mutant
	$(PYTHON) scripts/run_formal.py --job writer2
	$(PYTHON) scripts/run_formal.py --job writer2 --mutant

# EVERY RESULT FROM COMMITTED FILES
results: release scenarios ooc units mutants formal rates

clean:
	rm -rf build/*
