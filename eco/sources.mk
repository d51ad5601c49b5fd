# Revision 1 sources: the frozen RTL, model and bench, copied and patched

$(if $(value stamp),,$(error eco/sources.mk needs the stamp macro, so include it after the macro's definition))

REV1_SOURCE_DIR = $(BUILD)/rev1/src
# Revision 1's patches, then the fix that refuses a counter access taken by the core in reset, with its test
REV1_PATCHES = eco/rev1_rtl.patch eco/rev1_model.patch eco/rev1_bench.patch eco/rev1_counter_reset_rtl.patch \
               eco/rev1_counter_reset_bench.patch
REV1_INPUTS := $(sort $(shell find rtl model tb -type f)) $(REV1_PATCHES) eco/sources.mk

.PHONY: rev1-sources

$(eval $(call stamp,rev1_sources,$(REV1_INPUTS)))

rev1-sources: $(REV1_SOURCE_DIR)/complete

# The copy counts as made only once every patch has applied, so a failed patch fails make and
# leaves no copy that a later call would take as complete.
$(REV1_SOURCE_DIR)/complete: $(STAMP_DIR)/rev1_sources.sha
	rm -rf $(REV1_SOURCE_DIR)
	mkdir -p $(REV1_SOURCE_DIR)
	cp -r rtl model tb $(REV1_SOURCE_DIR)/
	for patch in $(REV1_PATCHES); do \
	  patch -d $(REV1_SOURCE_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
