# Release 1.1: the held-frequency change, as patches (eco/*.patch, for
# patch -p1) on a copy of the released sources in $(ECO_SRC). The copy is a
# whole project tree, so that its own make targets (benches, synthesis) run in
# it with a build folder of their own. Files are renewed only where their
# content changed, so that later stages remake only what a patch touches.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile design.json designs rtl tb model tests tools flow scripts signoff

.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_DIR)/stage && mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_DIR)/stage/
	@for p in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/stage < $$p || { echo "eco-src: $$p does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_DIR)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/stage
	@python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json.new
	@cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json || mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json
	@rm -f $(ECO_DIR)/design.json.new
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
