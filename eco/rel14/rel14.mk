# RELEASE 1.4
# Release 1.4 is release 1.3 with STATUS[9] as PULSE and REVISION at 0x0104,
# made as a metal-only change of 1.3's layouts. Its sources are a copy of
# 1.3's, with the patches in eco/rel14/rtl and then those in eco/rel14/tb
# applied in order of their names. Releases 1.0 to 1.3 keep their sources.
REL14_PERIOD_NS   := 6.25
REL14_SRC         := build/src_14
REL14_RTL_PATCHES := $(sort $(wildcard eco/rel14/rtl/*.patch))
REL14_TB_PATCHES  := $(sort $(wildcard eco/rel14/tb/*.patch))
REL14_RTL_FILES   := $(patsubst $(REL13_SRC)/rtl/%,$(REL14_SRC)/rtl/%,$(REL13_RTL_FILES))

.PHONY: rel14-sources
rel14-sources: $(REL14_SRC)/sources.done

# Release 1.3's sum stands for the whole of its copy.
$(REL14_SRC)/sources.sum: $(REL13_SRC)/sources.done FORCE
	$(call content_sum,$(REL13_SRC)/sources.sum $(REL14_RTL_PATCHES) $(REL14_TB_PATCHES),)

$(REL14_SRC)/sources.done: $(REL14_SRC)/sources.sum
	rm -rf $(REL14_SRC)/rtl $(REL14_SRC)/tb
	cp -r $(REL13_SRC)/rtl $(REL13_SRC)/tb $(REL14_SRC)/
	@for patch in $(REL14_RTL_PATCHES) $(REL14_TB_PATCHES); do \
	  patch -s -p1 -d $(REL14_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

-include eco/rel14/cases.mk
