# Area-reduced derivative of the 1.1 GHz block
# The derivative is the released block's function, so its sources are a copy
# of the frozen tree with the ECO's patch applied, synthesized as ordinary
# logic, and nothing else. It keeps the base's constraints; its floorplan
# settings replace the base's as a grade's do.

COMPACT_SUFFIX := _compact
COMPACT_TOP := build/boomslang$(COMPACT_SUFFIX)
COMPACT_PARTITION := build/search_partition$(COMPACT_SUFFIX)

.PHONY: compact-tree compact-tree-equal

$(eval $(call patched_tree,$(COMPACT_SUFFIX),,,))

compact-tree: $(COMPACT_TOP)/tree.done

# The derivative's copy holds what the ECO's copy holds, whose bench runs in CI
compact-tree-equal: $(COMPACT_TOP)/tree.done $(ECO)/tree.done
	diff -r $(ECO)/tree $(COMPACT_TOP)/tree
	@echo "compact-tree: $(COMPACT_TOP)/tree equals $(ECO)/tree, $$(find $(ECO)/tree -type f | wc -l) files"

# Any target of the base for the derivative, such as compact-layout-partition
compact-%: $(COMPACT_TOP)/tree.done
	$(MAKE) --no-print-directory GRADE=$(COMPACT_SUFFIX) $*

# Floorplan figures of each build held to the other's plan, which must fail
# The partition's floorplan check takes the other build's settings and must
# fail on the outline and utilization, and the base's bump map must fail the
# derivative's die, while each passes on its own (check-floorplan,
# check-feed-map). Run it as compact-floorplan-crossed.
CROSSED_DIR := build/checks$(COMPACT_SUFFIX)/crossed

# $(1): name, $(2): floorplan DEF, $(3): grade whose settings judge it
define crossed_floorplan
	if GRADE=$(3) CHECK_STAGE=floorplan CHECK_DEF=$(2) $(CHECK) -log $(CROSSED_DIR)/$(1).log scripts/check_floorplan.tcl \
		> /dev/null; then echo "floorplan-crossed: FAIL  $(2) passed the plan of grade '$(3)'"; exit 1; fi
	grep -q "^check: FAIL  outline" $(CROSSED_DIR)/$(1).log && grep -q "^check: FAIL  utilization" $(CROSSED_DIR)/$(1).log || \
		{ echo "floorplan-crossed: FAIL  $(2) did not fail on its outline and utilization, see $(CROSSED_DIR)/$(1).log"; exit 1; }
	@echo "floorplan-crossed: $(2) fails the plan of grade '$(3)' as it must:"
	@grep "^check: FAIL  \(outline\|utilization\)" $(CROSSED_DIR)/$(1).log
endef


.PHONY: floorplan-crossed
floorplan-crossed:
	mkdir -p $(CROSSED_DIR)
	$(call crossed_floorplan,compact_on_base,$(COMPACT_PARTITION)/1_floorplan.def,)
	$(call crossed_floorplan,base_on_compact,build/search_partition/1_floorplan.def,$(COMPACT_SUFFIX))
	if scripts/feed_map.py check --map flow/boomslang/feed_map.csv $(FEED_GRID) > $(CROSSED_DIR)/base_map.log; then \
		echo "floorplan-crossed: FAIL  the base's bump map passed the die of $(FEED_MAP)"; exit 1; fi
	@echo "floorplan-crossed: the base's bump map fails this die as it must: $$(tail -n 1 $(CROSSED_DIR)/base_map.log)"

ifeq ($(GRADE),$(COMPACT_SUFFIX))
OWN_CHECKS += floorplan-crossed
endif

# Cost of the derivative against the released block, per level, from the
# whole sign-off runs
COMPACT_COST := build/checks$(COMPACT_SUFFIX)/cost.rst

.PHONY: compact-cost
compact-cost:
	@mkdir -p $(dir $(COMPACT_COST))
	scripts/grade_cost.py --out $(COMPACT_COST) --columns released derivative --caption "released block against derivative" \
		--level search_partition build/signoff/search_partition build/search_partition \
			build/signoff/search_partition$(COMPACT_SUFFIX) $(COMPACT_PARTITION) \
		--level boomslang build/signoff/boomslang build/boomslang build/signoff/boomslang$(COMPACT_SUFFIX) $(COMPACT_TOP)
