# Release 1.2 and its metal trial: patched source copies and their function checks

spares_copy_default_goal := $(.DEFAULT_GOAL)

.PHONY: spares-src spares-function spares-mutants metal-src metal-function

# Release 1.2 sources
# The patches of release 1.1 go first, then those of release 1.2.
SPARES_BUILD := build/spares
SPARES_SRC := $(SPARES_BUILD)/src
SPARES_STAMPS ?= $(SPARES_BUILD)/stamps
SPARES_PATCHES := eco/patches eco/spares/patches
SPARES_CONFIG := signoff/timewarp_spares.toml
release_copy_sources = eco/spares/make_copy.py eco/make_copy.py $(shell git ls-files rtl sim tb tests model design.json)
spares_src_inputs = $(release_copy_sources) $(foreach folder,$(SPARES_PATCHES),$(sort $(wildcard $(folder)/*.patch)))
$(SPARES_STAMPS)/src.sha: FORCE
	@$(call stamp,$@,$(spares_src_inputs))
$(SPARES_SRC)/design.json: $(SPARES_STAMPS)/src.sha
	$(PYTHON) eco/spares/make_copy.py --out $(SPARES_SRC) --prefix $(SPARES_SRC) $(SPARES_PATCHES)
spares-src: $(SPARES_SRC)/design.json

# Function checks: the copy's model tests, then sign-off's lock, design and bench checks
SPARES_FUNCTION_OUT ?= build/signoff/spares_function
spares-function: $(SPARES_SRC)/design.json
	cd $(SPARES_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design,bench -j 4 --out $(SPARES_FUNCTION_OUT)

# Mutants of the revision lines, against the bench run that reads ID
SPARES_MUTANTS ?= $(SPARES_BUILD)/mutants
spares-mutants: $(SPARES_SRC)/design.json
	$(PYTHON) $(SPARES_SRC)/tests/revision_mutants.py --copy $(SPARES_SRC) --work $(SPARES_MUTANTS) -j 4

# Metal trial sources
# Release 1.2 with the revision raised to 3 in the RTL, model and bench
METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_STAMPS ?= $(METAL_BUILD)/stamps
METAL_PATCHES := $(SPARES_PATCHES) eco/metal/patches
METAL_CONFIG ?= signoff/timewarp_metal.toml
metal_src_inputs = $(release_copy_sources) $(foreach folder,$(METAL_PATCHES),$(sort $(wildcard $(folder)/*.patch)))
$(METAL_STAMPS)/src.sha: FORCE
	@$(call stamp,$@,$(metal_src_inputs))
$(METAL_SRC)/design.json: $(METAL_STAMPS)/src.sha
	$(PYTHON) eco/spares/make_copy.py --out $(METAL_SRC) --prefix $(METAL_SRC) $(METAL_PATCHES)
metal-src: $(METAL_SRC)/design.json

METAL_FUNCTION_OUT ?= build/signoff/metal_function
metal-function: $(METAL_SRC)/design.json
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench -j 4 --out $(METAL_FUNCTION_OUT)

.DEFAULT_GOAL := $(spares_copy_default_goal)
