# Release 2.1: the power recovery of release 2.0, as patches (d21/*.patch, for
# patch -p1) on the copy of release 2.0 ($(D16_SRC)). The copy is a whole
# project tree with a build folder of its own, in which the release's own
# targets build both levels from synthesis to GDS, and its files are renewed
# only where their content changed.
D21_DIR := $(BUILD)/d21
D21_SRC := $(D21_DIR)/src
D21_BUILD := $(D21_DIR)/build
D21_PATCHES := $(sort $(wildcard d21/*.patch))

.PHONY: d21-src
d21-src: d16-src
	@rm -rf $(D21_DIR)/stage && mkdir -p $(D21_DIR)/stage $(D21_SRC)
	@cd $(D16_SRC) && cp -r $(ECO_TREE) $(abspath $(D21_DIR))/stage/
	@for p in $(D21_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(D21_DIR)/stage < $$p || { echo "d21-src: $$p does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(D21_DIR)/stage/ $(D21_SRC)/
	@rm -rf $(D21_DIR)/stage
	@for design in design.json:design.json designs/spc_chain.json:spc_chain.json; do \
		python3 d16/scripts/design_json.py $(D21_SRC)/$${design%%:*} $(D21_SRC) > $(D21_DIR)/$${design##*:}.new; \
		cmp -s $(D21_DIR)/$${design##*:}.new $(D21_DIR)/$${design##*:} || mv $(D21_DIR)/$${design##*:}.new $(D21_DIR)/$${design##*:}; \
		rm -f $(D21_DIR)/$${design##*:}.new; \
	done
	@echo "d21-src: $(words $(D21_PATCHES)) patches applied in $(D21_SRC)"
