# Release 2.0: the 16-tap derivative, as patches (d16/*.patch, for patch -p1)
# on the copy of release 1.2 ($(ECO12_SRC)). The copy is a whole project tree
# with a build folder of its own, in which the release's own targets build
# both levels from synthesis to GDS, and its files are renewed only where
# their content changed.
D16_DIR := $(BUILD)/d16
D16_SRC := $(D16_DIR)/src
D16_BUILD := $(D16_DIR)/build
D16_PATCHES := $(sort $(wildcard d16/*.patch))

.PHONY: d16-src
d16-src: eco12-src
	@rm -rf $(D16_DIR)/stage && mkdir -p $(D16_DIR)/stage $(D16_SRC)
	@cd $(ECO12_SRC) && cp -r $(ECO_TREE) $(abspath $(D16_DIR))/stage/
	@for p in $(D16_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(D16_DIR)/stage < $$p || { echo "d16-src: $$p does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(D16_DIR)/stage/ $(D16_SRC)/
	@rm -rf $(D16_DIR)/stage
	@for design in design.json:design.json designs/spc_chain.json:spc_chain.json; do \
		python3 d16/scripts/design_json.py $(D16_SRC)/$${design%%:*} $(D16_SRC) > $(D16_DIR)/$${design##*:}.new; \
		cmp -s $(D16_DIR)/$${design##*:}.new $(D16_DIR)/$${design##*:} || mv $(D16_DIR)/$${design##*:}.new $(D16_DIR)/$${design##*:}; \
		rm -f $(D16_DIR)/$${design##*:}.new; \
	done
	@echo "d16-src: $(words $(D16_PATCHES)) patches applied in $(D16_SRC)"
