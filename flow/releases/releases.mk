# -----------------------------------------------------------------------------
# releases.mk : rebuild of releases 1.1 to 1.3 from their tree
# -----------------------------------------------------------------------------

# Releases 1.1, 1.2 and 1.3 are built from the tree of release 1.3's record,
# whose make signoff rebuilds release 1.1 from its frozen sources, holds it
# and release 1.2 to their database and layer records, and signs off all
# three with their own configurations. The tree is cloned from this
# repository's history into build/releases/1.3, so the clone needs the whole
# history (a shallow checkout fails here). The locked bench lies outside
# that tree, so its lock item reads not applicable there.
RELEASES_COMMIT = 36bfce024126e7b3bd7b3a62034e20e4c193dadf
RELEASES_TREE   = build/releases/1.3

.PHONY: releases-1x

releases-1x:
	git cat-file -e $(RELEASES_COMMIT)^{commit} || { echo "releases-1x: commit $(RELEASES_COMMIT) not in this clone"; exit 1; }
	rm -rf $(RELEASES_TREE)
	mkdir -p $(dir $(RELEASES_TREE))
	git clone -q --no-checkout . $(RELEASES_TREE)
	git -C $(RELEASES_TREE) checkout -q $(RELEASES_COMMIT)
	mkdir -p $(RELEASES_TREE)/build
	start=$$(date +%s); status=0; \
	( cd $(RELEASES_TREE) && $(MAKE) --no-print-directory signoff ) > $(RELEASES_TREE).log 2>&1 || status=$$?; \
	echo "make signoff of $(RELEASES_COMMIT): exit $$status, $$(( ($$(date +%s) - start) / 60 )) min" | tee $(RELEASES_TREE).status; \
	bash flow/releases/verdicts.sh $(RELEASES_TREE) | tee -a $(RELEASES_TREE).status; \
	exit $$status
