# Reach of every spare pin in the routed bases

# The check reads each level's final DEF, since the open timer cannot read the
# layout tool's database. The bad case draws another net's wire over one
# spare pin of the top and must fail on that pin.
SPARE_ACCESS_DIR ?= build/spare_access$(GRADE)
SPARE_ACCESS_BAD_PIN := spare_8_oa21_0/A2

# $(1): name, $(2): DEF, $(3): macro abstracts
spare_access = SPARE_DEF=$(2) SPARE_OUT=$(SPARE_ACCESS_DIR)/$(1) MACRO_LEFS="$(3)" \
	timeout 1200 openroad -no_splash -exit -threads 3 scripts/check_spare_access.tcl 2>&1 \
	| tee $(SPARE_ACCESS_DIR)/$(1).log | grep -E '^spare-access|ERROR|^Error'

.PHONY: spare-access
spare-access:
	mkdir -p $(SPARE_ACCESS_DIR)
	$(call spare_access,search_partition,$(PARTITION)/final.def,$(MACRO_LEFS))
	$(call spare_access,boomslang,$(TOP)/final.def,$(TOP_VIEWS_DIR)/search_partition.lef)
	@echo "spare-access: drawing a wire over $(SPARE_ACCESS_BAD_PIN) in a copy of the top"
	SPARE_COVER=$(SPARE_ACCESS_BAD_PIN) SPARE_COVER_DEF=$(SPARE_ACCESS_DIR)/covered.def \
		$(call spare_access,cover,$(TOP)/final.def,$(TOP_VIEWS_DIR)/search_partition.lef)
	if $(call spare_access,covered,$(SPARE_ACCESS_DIR)/covered.def,$(TOP_VIEWS_DIR)/search_partition.lef); then \
		echo "spare-access: FAIL the copy with a wire over $(SPARE_ACCESS_BAD_PIN) passed"; exit 1; fi
	grep -q '^spare-access: FAIL $(SPARE_ACCESS_BAD_PIN) at ' $(SPARE_ACCESS_DIR)/covered.log || \
		{ echo "spare-access: FAIL the copy did not fail on $(SPARE_ACCESS_BAD_PIN), see $(SPARE_ACCESS_DIR)/covered.log"; exit 1; }
	@echo "spare-access: the copy fails as it must: $$(grep -c '^spare-access: FAIL spare_' $(SPARE_ACCESS_DIR)/covered.log) pins listed, $(SPARE_ACCESS_BAD_PIN) among them"
