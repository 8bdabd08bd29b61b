# 1.25 GHz grade of both levels
# The grade is release 1.2's function, so its sources are a copy of the frozen
# tree with the ECO's patch applied, and then the grade's own patches, if any.
# The ECO's copy never sees the grade's patches.

GRADE_SUFFIX := _1250mhz
GRADE_PERIOD_NS := 0.800
GRADE_TOP := build/boomslang$(GRADE_SUFFIX)
GRADE_PARTITION := build/search_partition$(GRADE_SUFFIX)
GRADE_COPY := $(GRADE_TOP)/tree
GRADE_PATCHES := $(sort $(wildcard grades/1250mhz/*.patch))
GRADE_SOURCES := design.json $(sort $(wildcard rtl/*.sv)) tb/boomslang_model.sv tb/boomslang_tb.sv
GRADE_SDCS := $(foreach level,search_partition boomslang,$(foreach mode,func shift,constraints/$(level)$(GRADE_SUFFIX)_$(mode).sdc))

.PHONY: grade-tree drop-in

# Copy the sources, patch them, and write both levels' design descriptions
# $(1): suffix of the build, $(2): patches after the ECO's, $(3): core period
# in ns and $(4): constraints of both levels, both left out to keep the base's
define patched_tree
build/boomslang$(1)/tree.inputs: FORCE
	@mkdir -p build/boomslang$(1) build/search_partition$(1)
	@scripts/stamp_inputs.sh $$@ $$(ECO_PATCH) $(2) $$(GRADE_SOURCES) designs/search_partition.json \
		scripts/eco_design.py $(4)

build/boomslang$(1)/tree.done: build/boomslang$(1)/tree.inputs
	@echo "$(if $(3),grade,derivative): applying $$(ECO_PATCH) $(2) to a copy of the sources"
	rm -rf build/boomslang$(1)/tree
	mkdir -p build/boomslang$(1)/tree/tb
	cp -R rtl design.json build/boomslang$(1)/tree/
	cp tb/boomslang_model.sv tb/boomslang_tb.sv build/boomslang$(1)/tree/tb/
	for patch in $$(ECO_PATCH) $(2); do \
		patch -p1 --no-backup-if-mismatch --batch -d build/boomslang$(1)/tree < $$$$patch; \
	done
	scripts/eco_design.py build/boomslang$(1)/tree/design.json build/boomslang$(1)/tree $(if $(3),--period $(3)) \
		$(if $(4),--sdc $(filter constraints/boomslang%_func.sdc,$(4))) > build/boomslang$(1)/design.json
	scripts/eco_design.py designs/search_partition.json build/boomslang$(1)/tree $(if $(3),--period $(3)) \
		$(if $(4),--sdc $(filter constraints/search_partition%_func.sdc,$(4))) > build/search_partition$(1)/design.json
	cp $$< $$@
endef
$(eval $(call patched_tree,$(GRADE_SUFFIX),$(GRADE_PATCHES),$(GRADE_PERIOD_NS),$(GRADE_SDCS)))

grade-tree: $(GRADE_TOP)/tree.done

# Any target of the base for the grade, such as grade-layout-partition
# The copy is made first, since the grade's make reads its file list.
grade-%: $(GRADE_TOP)/tree.done
	$(MAKE) --no-print-directory GRADE=$(GRADE_SUFFIX) $*

# Outline, ports, pin shapes and supply bumps of the grade's top against the
# base's, which must match; a copy with one moved pin must fail
DROP_IN_BASE := build/boomslang/final.def
DROP_IN_GRADE := $(GRADE_TOP)/final.def
DROP_IN_DIR := build/checks$(GRADE_SUFFIX)/drop_in

drop-in:
	mkdir -p $(DROP_IN_DIR)
	scripts/check_drop_in.py $(DROP_IN_BASE) $(DROP_IN_GRADE) | tee $(DROP_IN_DIR)/check.log
	awk '/^ *- recon_valid /{pin=1} pin && /FIXED/{sub(/FIXED \( [0-9]+/, "FIXED ( " $$4 + 144); pin=0} {print}' \
		$(DROP_IN_GRADE) > $(DROP_IN_DIR)/moved_pin.def
	if scripts/check_drop_in.py $(DROP_IN_BASE) $(DROP_IN_DIR)/moved_pin.def > $(DROP_IN_DIR)/moved_pin.log; then \
		echo "drop-in: FAIL  the copy with recon_valid moved passed, see $(DROP_IN_DIR)/moved_pin.log"; exit 1; fi
	grep -q "^drop-in: pin recon_valid: 1 of 1 shapes moved" $(DROP_IN_DIR)/moved_pin.log || \
		{ echo "drop-in: FAIL  the copy did not fail on recon_valid, see $(DROP_IN_DIR)/moved_pin.log"; exit 1; }
	@echo "drop-in: the copy with recon_valid moved by 0.144 um fails as it must"

# The grade's own checks are the base's and the drop-in comparison
ifeq ($(GRADE),$(GRADE_SUFFIX))
OWN_CHECKS += drop-in
endif

# Cost of the grade against the base, per level, from the whole sign-off runs
GRADE_COST := build/checks$(GRADE_SUFFIX)/cost.rst

.PHONY: grade-cost
grade-cost:
	@mkdir -p $(dir $(GRADE_COST))
	scripts/grade_cost.py --out $(GRADE_COST) \
		--level search_partition build/signoff/search_partition build/search_partition \
			build/signoff/search_partition$(GRADE_SUFFIX) $(GRADE_PARTITION) \
		--level boomslang build/signoff/boomslang build/boomslang build/signoff/boomslang$(GRADE_SUFFIX) $(GRADE_TOP)
