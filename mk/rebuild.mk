# -----------------------------------------------------------------------------
# rebuild.mk  Releases 1.0 to 1.2 rebuilt from a clean checkout and compared
# -----------------------------------------------------------------------------
# Run after each commit that changes a script, make file or other path that
# releases 1.0 to 1.2 share with a later part (every file under mk/ and eco/
# among them). A clone of the checkout's last commit, under build/rebuild,
# builds release 1.0's final layout, release 1.1's ECO, release 1.2's layout
# and the three releases' hand-off views from its committed files alone;
# their hashes must equal runs/release_views.sha256, which view_hashes.py
# wrote from the builds of the signed-off releases. REBUILD_BREAK=1 compares
# against a reference with one hash changed, and the check must then fail.

REBUILD_DIR    = build/rebuild
REBUILD_CLONE  = $(REBUILD_DIR)/clone
REBUILD_REF    = runs/release_views.sha256
REBUILD_BREAK ?= 0
REBUILD_VIEWS  = phlox_iq.gds phlox_iq.lef phlox_iq.v func.sdc shift.sdc scan_chains.txt \
	$(foreach corner,slow typical fast,phlox_iq.$(corner).lib phlox_iq.$(corner).spef)
REBUILD_FILES  = flow/final/phlox_iq.def throttle/flow/final/phlox_iq.def \
	$(addprefix handoff_1.0/,$(REBUILD_VIEWS)) $(addprefix handoff/,$(REBUILD_VIEWS)) \
	grade_1g25/flow/final/phlox_iq.def $(addprefix grade_1g25/handoff_1.0/,$(REBUILD_VIEWS))

.PHONY: release-rebuild-check release-rebuild-compare release-hashes

# The hashes of this checkout's own builds, as the reference was written
release-hashes:
	@python3 scripts/view_hashes.py --root build $(REBUILD_FILES)

release-rebuild-check:
	rm -rf $(REBUILD_CLONE)
	mkdir -p $(REBUILD_DIR)
	git clone -q . $(REBUILD_CLONE)
	git -C $(REBUILD_CLONE) log --oneline -1 | tee $(REBUILD_DIR)/commit.txt
	$(MAKE) --no-print-directory -C $(REBUILD_CLONE) final throttle-final grade-final > $(REBUILD_DIR)/layout.log 2>&1 \
		|| { tail -30 $(REBUILD_DIR)/layout.log; exit 1; }
	$(MAKE) --no-print-directory -C $(REBUILD_CLONE) handoff HANDOFF_RELEASE=1.0 > $(REBUILD_DIR)/views.log 2>&1 \
		&& $(MAKE) --no-print-directory -C $(REBUILD_CLONE) handoff >> $(REBUILD_DIR)/views.log 2>&1 \
		&& $(MAKE) --no-print-directory -C $(REBUILD_CLONE) grade-handoff >> $(REBUILD_DIR)/views.log 2>&1 \
		|| { tail -30 $(REBUILD_DIR)/views.log; exit 1; }
	python3 scripts/view_hashes.py --root $(REBUILD_CLONE)/build $(REBUILD_FILES) > $(REBUILD_DIR)/hashes.sha256
	@$(MAKE) --no-print-directory release-rebuild-compare

# The comparison alone, on the hashes of the last rebuild
release-rebuild-compare:
	@test -s $(REBUILD_DIR)/hashes.sha256 || { echo "release rebuild: FAIL, no hashes of a rebuild"; exit 1; }
	@grep -v '^#' $(REBUILD_REF) > $(REBUILD_DIR)/reference.sha256
	@if [ "$(REBUILD_BREAK)" = 1 ]; then sed -i '1s/^./x/' $(REBUILD_DIR)/reference.sha256; fi
	@if diff $(REBUILD_DIR)/reference.sha256 $(REBUILD_DIR)/hashes.sha256 > $(REBUILD_DIR)/diff.txt; then \
		echo "release rebuild: PASS, $$(wc -l < $(REBUILD_DIR)/hashes.sha256) files equal to $(REBUILD_REF)"; \
	else cat $(REBUILD_DIR)/diff.txt; echo "release rebuild: FAIL"; exit 1; fi
