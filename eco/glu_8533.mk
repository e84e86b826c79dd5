# Release 2.0: release 1.1's RTL and testbench with the crossings mended

GRADE_SRC     := $(BUILD)/src_8533
GRADE_PATCHES := eco/glu_8533_rtl.patch eco/glu_8533_tb.patch

.PHONY: sources-8533

sources-8533: $(GRADE_SRC)/rtl/files.f

# Copy of 1.1's patched sources with the patches of 2.0 applied
$(BUILD)/src_8533.stamp: $(ECO_SRC)/rtl/files.f FORCE
	$(call write_stamp,$(ECO_SRC)/rtl/files.f $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv) $(GRADE_PATCHES),$(GRADE_SRC))

$(GRADE_SRC)/rtl/files.f: $(BUILD)/src_8533.stamp
	@echo "eco: copy of 1.1's sources with the patches of 2.0 in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	@sed -e 's|^$(ECO_SRC)/rtl/|$(GRADE_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@.tmp && mv $@.tmp $@
