# Third revision: the LOCKN loss filter, wired from the base's spare cells

METAL_DIR := build/metal
METAL_PATCH := eco/lockn_filter.patch
METAL_RTL := $(METAL_DIR)/rtl

# the patched copy of rtl/
$(METAL_DIR)/rtl.hash: FORCE
	$(call hashed,$@,$(wildcard rtl/*) $(METAL_PATCH))
$(METAL_RTL)/.patched: $(METAL_DIR)/rtl.hash
	rm -rf $(METAL_RTL) && mkdir -p $(METAL_RTL)
	cp rtl/* $(METAL_RTL)/
	patch -s -p1 -d $(METAL_DIR) < $(METAL_PATCH)
	touch $@

.PHONY: metal-rtl
metal-rtl: $(METAL_RTL)/.patched
