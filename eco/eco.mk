# RELEASE 1.1 SOURCES
# Release 1.1 adds the detector's hang time as an ECO on release 1.0. The
# released rtl/ and tb/ stay as they are, and the changes stand as patches in
# eco/rtl and eco/tb, applied here to copies under HANG_SRC.
HANG_SRC       := build/hang_src
HANG_PATCHES   := $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/tb/*.patch))
HANG_RTL_FILES := $(patsubst rtl/%,$(HANG_SRC)/rtl/%,$(RTL_FILES))
HANG_TB_FILES  := $(sort $(shell find tb -type f))

.PHONY: hang-sources
hang-sources: $(HANG_SRC)/sources.done

$(HANG_SRC)/sources.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(HANG_TB_FILES) $(HANG_PATCHES),)

$(HANG_SRC)/sources.done: $(HANG_SRC)/sources.sum
	rm -rf $(HANG_SRC)/rtl $(HANG_SRC)/tb
	cp -r rtl tb $(HANG_SRC)/
	@for patch in $(HANG_PATCHES); do \
	  patch -s -p1 -d $(HANG_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@
